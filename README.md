# Roscoff-ISL

Roscoff-ISL is the baseband of a Ka-band inter-satellite ranging and data
modem, one per crosslink terminal of a navigation satellite. It takes 10-bit I
and Q samples from the crosslink converter's ADC at 50 Msps, tracks carrier and
ranging code, searches the code phase with a bank of 30 correlators, decodes the
K=7 rate-1/2 data channel with a Viterbi decoder, time-tags code epochs, and
sends a coherent M/N turnaround carrier with ranging code and data to the DAC.
It is one flat chip in IHP SG13G2 at 100 MHz with seven SRAMs and 73 pads,
controlled over SPI.

![Routed design](runs/signoff-5.png)

The picture shows the routed chip of run `signoff-5` (the flow's final
image at commit 781e413), with the SRAMs, the supply mesh and the pad ring.

## Status

The RTL is frozen (RTL freeze at commit 43de0fd): from here on an RTL change
needs a reason from a report, a review or a failing test. The outline was
computed at the freeze for 52% utilization of the frozen netlist: die 2,312.64
x 2,760 um (6.383 mm2), core 1,552.80 x 2,003.40 um.

The latest `make signoff` from a clean checkout is run `signoff-5`
(commit 781e413, `runs/signoff-5.rst`), release 1.0: SIGNOFF OPEN. Every
sign-off check passed (27) except `routing:top_layer`, which stands as the
one `tool:` row of `signoff/pending` (see below), and every project check
in `build/signoff/summary.txt` passed. Only SIGNOFF PASS is signed off, so
that one item keeps the chip short of it. Timing in every mode at every
corner, routing rules, DRC, LVS, the supply grid, IR drop, clock tree,
electrical limits, power and every function check pass. The run closed the
misses of `signoff-3` (ACS setup and slew, minimum area, the strap short,
Metal4 off grid) and of `signoff-4` (an ECO pin swap, hold at the SRAM data
inputs, the slew of `test_mode`'s pad), each at its cause
(`doc/design_review.rst` sections 6 and 7).

The figures below come from run `signoff-5` unless the run column says
otherwise; `runs/signoff.csv` holds the figures that it recorded. The
commits after 781e413 change documents, run records and the `make
port_windows` target only, so they build the same results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | nearest 32,000 | 32,349 | signoff-5 |
| Correlators | 24 to 40 | 30 | synth-sizing |
| SRAMs, pads | 7, 73 | 7, 73 | signoff-5 |
| Utilization after scan, before the tree | 52% at RTL freeze | 52.1% | signoff-5 |
| Die area | 6,382,300 to 6,383,500 um2 | 6,382,886.4 um2 | signoff-5 |
| Scan chains | 4, balanced within one flip-flop | 1,430, 1,429, 1,429, 1,429, shifted and captured | signoff-5 |
| Decoder cycles per bit | at most 4 | 4 | signoff-5 bench workload |
| Correlator cycles per sample | at most 2 | 2 | signoff-5 bench acquisition |
| Full search of 2,046 phases | ceil(2046 / 30) = 69 dwells | 69 | signoff-5 bench workload |
| Turnaround latency | at most 11 cycles, same after every reset | 10 in every run | signoff-5 bench |
| Workload length | under 50,000 cycles | 47,218 | signoff-5 bench workload |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | signoff-5 |
| Line and branch coverage | 90% | 99.4%, 98.9% | signoff-5 |
| Netlist against RTL, equivalence | proved | `rtl` 7 of 7, `equiv` 6 of 6 | signoff-5 |
| Crossings | every one listed | 12 of 12 | signoff-5 |
| Memory BIST on the final netlist | March C- passes on all seven | passes from four start states | signoff-5 `gatesim` |
| Timing in every mode at both corners | no negative slack | setup +0.164 ns (fast, `adc_strobe`; +0.176 ns at the slow corner), hold +0.046 ns (slow, RXFB0 `A_DIN[5]`, estimate) | signoff-5 |
| Clock insertion delay, skew | 3.5 ns, 0.7 ns | 1.875 ns, 0.497 ns at the slow corner; 0.898 ns, 0.272 ns at the fast corner (project's script) | signoff-5 |
| Clock pin slew, typical corner | 150 ps | 130 ps | signoff-5 |
| SRAM and pad pin loads and slews | Liberty limits | pass | signoff-5 |
| Power in the workload window | | 64.5 mW (estimate: SRAMs from Liberty) | signoff-5 |
| Static IR drop per rail | 1.6% at the virus power | 0.34% VDD, 0.33% VSS (estimate) | signoff-5 |
| DRC | clean | clean (the kit deck; 906 markers where bond pads meet their I/O cells, inside black boxes, not counted); GatPoly density passes | signoff-5 |
| LVS | clean | clean | signoff-5 |
| Global-route overflow | 0 | 0 | signoff-5 |

The IR maps before and after the hot-spot straps are `runs/ir-signoff-2.png`
and `runs/ir-signoff-5.png` on a scale up to the limit, and
`runs/ir-signoff-2-hotspot.png` and `runs/ir-signoff-5-hotspot.png` on a
scale up to 5.3 mV; `runs/signoff-5.rst` holds the table of worst pins.

Flat timing across levels does not apply: the chip is one flat level, and
`signoff` times it whole. The sign-off item `routing:top_layer` counts the
bond-pad port pins on TopMetal2 as nets above Metal5; it stands as a `tool:`
row in `signoff/pending` (tried again with `signoff` 1.6d, with the same
result), and `tests/check_layers.tcl` (`make check_layers`) checks in its
stead that no signal wire or via lies above Metal5.

Other open items: the flip-flops that an SRAM output reaches are not used as
scan observation points; the north band and the range counter have no
placement region, since a region over the band acted as a fence in trial
`fp1` (`runs/trial-fp1.rst`), and the floorplan script says so; hold at the
SRAMs' data inputs rests on the SRAMs' Liberty hold times, so its margin is
an estimate.

## Hand-off

`make signoff` also builds the hand-off views into `build/views` (`make
views`): the GDS that `signoff` judged, a LEF abstract with its pins on the
bond pads, the Verilog netlist with and without supply pins, Liberty and
SPEF at the slow, typical and fast corners, and one SDC per mode. `make
views_check` loads each SDC and Liberty in plain STA sessions with the
netlist and SPEF. In run `signoff-5` both passed (13 views). The pad table
is `doc/pinout.rst` (generated by `make pinout`), and `doc/integration.rst`
holds the integration notes, whose pad timing windows `make port_windows`
computes from a finished build.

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
every corner, `make ir_map`, `make views` and `make views_check`. It lists
each step's result in `build/signoff/summary.txt` and fails if any step
failed. It took 170 minutes on 8 cores in run `signoff-5`, 61 of them in
`signoff run`. With
`SIGNOFF_FLAGS=--record` the sign-off run writes its figures to
`runs/signoff.csv`.
