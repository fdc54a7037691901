# Roscoff-ISL

Roscoff-ISL is the baseband of a Ka-band inter-satellite ranging and data
modem, one per crosslink terminal of a navigation satellite. It takes 10-bit I
and Q samples from the crosslink converter's ADC at 50 Msps, tracks carrier and
ranging code, searches the code phase with a bank of 30 correlators, decodes the
K=7 rate-1/2 data channel with a Viterbi decoder, time-tags code epochs, and
sends a coherent M/N turnaround carrier with ranging code and data to the DAC.
It is one flat chip in IHP SG13G2 at 100 MHz with seven SRAMs and 73 pads,
controlled over SPI.

![Routed design](runs/signoff-2.png)

The picture shows the routed chip of run `signoff-2` (the flow's final
image at commit 8e41a1f), with the SRAMs, the supply mesh and the pad ring.
`runs/place.png` shows the placement of the freeze.

## Status

The RTL is frozen (RTL freeze at commit 43de0fd): from here on an RTL change
needs a reason from a report, a review or a failing test. The outline was
computed at the freeze for 52% utilization of the frozen netlist: die 2,312.64
x 2,760 um (6.383 mm2), core 1,552.80 x 2,003.40 um.

`make signoff` ran from a clean checkout to the sign-off verdict in run
`signoff-2` (commit 8e41a1f, metal fill of 464ae86): SIGNOFF FAIL, and the
design is not signed off. Timing in every mode and corner, the supply grid,
IR drop, clock pin slew, routing opens and shorts, LVS and every function
check pass. Four items are open, each listed in `signoff/pending`:

- two RXFB1 output pins load 119.7 fF and 82.75 fF (limit 64 fF) and two of
  its BIST inputs see 0.714 ns of slew (limit 0.595 ns), on routes around TB;
- the global GatPoly density is under 15% (GFil.g); the fill tile has a
  second GatPoly bar since this run, and the GDS of `signoff-2` filled with
  it reads 16.48% in the kit's density deck and passes the kit's fill rules,
  but has not been through a sign-off run;
- the project's clock skew is 0.705 ns at the slow corner (limit 0.7 ns);
  with the SRAM taps aimed at the flip-flops' mean, trial `route-3` gives
  0.594 ns after routing, not yet with a sign-off run;
- `routing:top_layer` counts the bond-pad port pins as nets above Metal5, a
  `tool:` row (see below).

The commit after `signoff-2` also adds a timing ECO stage after detailed
routing (`flow/eco.tcl`), tried in `route-3`. The figures below come from
run `signoff-2` unless the run column says otherwise; the testbench figures
from the sign-off run of the same commit. The runs are recorded in `runs/`,
and `runs/signoff.csv` holds the figures that `signoff-2` recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | nearest 32,000 | 32,349 | signoff-1 |
| Correlators | 24 to 40 | 30 | synth-sizing |
| SRAMs, pads | 7, 73 | 7, 73 | signoff-2 |
| Utilization after scan, before the tree | 52% at RTL freeze | 52.0% | signoff-2 |
| Scan chains | 4, balanced within one flip-flop | 1,430, 1,429, 1,429, 1,429, shifted and captured | signoff-2 |
| Decoder cycles per bit | at most 4 | 4 | bench workload |
| Correlator cycles per sample | at most 2 | 2 | bench acquisition |
| Full search of 2,046 phases | ceil(2046 / 30) = 69 dwells | 69 | bench workload |
| Turnaround latency | at most 11 cycles, same after every reset | 10 in every run | bench |
| Workload length | under 50,000 cycles | 47,218 | bench workload |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% lines and branches | pass, pass | signoff-2 |
| Netlist against RTL, equivalence | proved | `rtl` 7 of 7, `equiv` 6 of 6 | signoff-2 |
| Crossings | every one listed | 12 of 12 | signoff-2 |
| Timing in every mode at both corners | no negative slack | setup +0.120 ns, hold +0.084 ns | signoff-2 |
| Clock insertion delay, skew | 3.5 ns, 0.7 ns | 1.875 ns, 0.705 ns at the slow corner, project's script (route-3: 1.869 ns, 0.594 ns) | signoff-2, route-3 |
| Clock pin slew, typical corner | 150 ps | 108 ps | signoff-2 |
| Power in the workload window | | 66.1 mW (estimate: SRAMs from Liberty) | signoff-2 |
| Static IR drop per rail | 1.6% at the virus power | 0.32% VDD, 0.44% VSS (estimate) | signoff-2 |
| DRC, LVS | clean | GFil.g (GatPoly density); LVS clean | signoff-2 |

The IR map of `signoff-2` is `runs/ir-signoff-2.png`.

Flat timing across levels does not apply: the chip is one flat level, and
`signoff` times it whole. The sign-off item `routing:top_layer` counts the
bond-pad port pins on TopMetal2 as nets above Metal5; it stands as a `tool:`
row in `signoff/pending`, and `tests/check_layers.tcl` (`make check_layers`)
checks in its stead that no signal wire or via lies above Metal5.

Other open items: survivors 103, 104 and the `CODE_SLEW` bit 8 of the mutant
draws are test holes (`runs/bench-mutants.rst`); the floorplan regions for
the SPI logic and the range counter are not fenced; the flip-flops that an
SRAM output reaches are not used as scan observation points.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roscoff_chip`, core `roscoff_core` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated test inputs (`cases/`), the floorplan check, the scan shift and four-state simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Table of runs, run records and the layout picture |

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`); Verilator; Icarus Verilog; KLayout; Python 3 with NumPy; and the
IHP SG13G2 kit under `$PDK_ROOT`.

## Building and testing

The test command is `make test`. It runs two halves side by side. One runs the
model's self-test and `signoff run signoff/roscoff.toml --only
lock,design,bench,coverage,mutants`. The other runs the flow through placement, then
`tests/check_floorplan.tcl` on the placed database (utilization, macro places
and orientations, halos, pad sides and order, routing layers, chains, supplies
and legal placement) and `signoff run --early` on it. A clean clone takes about
15 minutes.

Other targets are `make place` (the placed database under `build/`),
`make place_image`, `make scan_sim` (shift and capture through the four chains
on the placed netlist) and `make xcheck` (a four-state simulation in which no
control output is unknown after reset).

`make signoff` builds everything from the checkout: the flow to the final
database (with the timing ECO after detailed routing), `make gds` (seal ring, the kit's TopMetal fill and the project's
Activ, GatPoly and Metal1-5 fill), then the project's checks
(`check_floorplan`, `check_layers`, the scan simulation on the final netlist,
`clock_report` for insertion delay and skew in every mode at the slow and
fast corners, `xcheck`), `signoff run signoff/roscoff.toml` in every mode at
every corner, and `make ir_map`. It lists each step's result in
`build/signoff/summary.txt` and fails if any step failed. It takes about
three hours on 8 cores, 70 minutes of it in `signoff run`. With
`SIGNOFF_FLAGS=--record` the sign-off run writes its figures to
`runs/signoff.csv`.
