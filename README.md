# Roscoff-ISL

Roscoff-ISL is the baseband of a Ka-band inter-satellite ranging and data
modem, one per crosslink terminal of a navigation satellite. It takes 10-bit I
and Q samples from the crosslink converter's ADC at 50 Msps, tracks carrier and
ranging code, searches the code phase with a bank of 30 correlators, decodes the
K=7 rate-1/2 data channel with a Viterbi decoder, time-tags code epochs, and
sends a coherent M/N turnaround carrier with ranging code and data to the DAC.
It is one flat chip in IHP SG13G2 at 100 MHz with seven SRAMs and 73 pads,
controlled over SPI.

![Routed design](runs/signoff-3.png)

The picture shows the routed chip of run `signoff-3` (the flow's final
image at commit 480add6), with the SRAMs, the supply mesh and the pad ring.

## Status

The RTL is frozen (RTL freeze at commit 43de0fd): from here on an RTL change
needs a reason from a report, a review or a failing test. The outline was
computed at the freeze for 52% utilization of the frozen netlist: die 2,312.64
x 2,760 um (6.383 mm2), core 1,552.80 x 2,003.40 um.

The design is not signed off. The latest `make signoff` from a clean checkout
is run `signoff-3` (commit 480add6, `runs/signoff-3.rst`): SIGNOFF FAIL.
It is the first run of the reworked north band (TB moved south and west,
RXFB1 at the east end of the band, a buffer at every SRAM signal pin), the
Metal4 hot-spot straps and the clock estimate fitted to extraction. Timing
in mode `shift` and hold in every mode, the RXFB1 pin loads and slews, the
supply grid, IR drop, clock pin slew, the project's clock skew, the GatPoly density of the fill
and every function check pass. These items are open, each listed in
`signoff/pending` with its figure:

- setup -0.506 ns at the slow corner in `func` and `bist` on 62 paths of the
  ACS array, and 2.93 ns of slew on one of its nets: the open channel above
  TB took most of the ACS flip-flops, away from the rest of their loop;
- 19,401 minimum-area and 3 spacing markers on Metal2 to Metal4: the timing
  ECO's extraction in the router's session dropped the router's patches;
- one VDD-to-VSS short on Metal4 (routing and LVS): a hot-spot strap was
  laid beside a pad strap taken for a mesh stripe;
- 68 Metal4 off-grid markers where hot-spot straps ended at an edge taken
  from the unlegalized placement;
- `routing:top_layer` counts the bond-pad port pins as nets above Metal5, a
  `tool:` row (see below).

The commits after `signoff-3` fix the first four at their cause: the
channel above TB is kept for routing except the rows under the RXFB pins
(6e34521), the ECO extracts in its own session at the sign-off corners'
scaling (4dee200), the strap script takes only stripes that cross the core
(4dee200) and snaps its box edges to the rows (4fa5f03). These fixes have no sign-off run yet; trial `fp2`
(`runs/trial-fp2.rst`) shows the first two at the flow's own extraction.
The testbench's directed tests for the three mutant survivors (836499a) came
after `signoff-3` as well; their figures are from the function run of that
commit.

The figures below come from run `signoff-3` unless the run column says
otherwise; `runs/signoff.csv` holds the figures that it recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | nearest 32,000 | 32,349 | signoff-3 |
| Correlators | 24 to 40 | 30 | synth-sizing |
| SRAMs, pads | 7, 73 | 7, 73 | signoff-3 |
| Utilization after scan, before the tree | 52% at RTL freeze | 52.1% | signoff-3 |
| Die area | 6,382,300 to 6,383,500 um2 | 6,382,886.4 um2 | signoff-3 |
| Scan chains | 4, balanced within one flip-flop | 1,430, 1,429, 1,429, 1,429, shifted and captured | signoff-3 |
| Decoder cycles per bit | at most 4 | 4 | signoff-3 bench workload |
| Correlator cycles per sample | at most 2 | 2 | signoff-3 bench acquisition |
| Full search of 2,046 phases | ceil(2046 / 30) = 69 dwells | 69 | signoff-3 bench workload |
| Turnaround latency | at most 11 cycles, same after every reset | 10 in every run | signoff-3 bench |
| Workload length | under 50,000 cycles | 47,218 | signoff-3 bench workload |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | function run of 836499a |
| Line and branch coverage | 90% | 99.4%, 98.9% | signoff-3 |
| Netlist against RTL, equivalence | proved | `rtl` 7 of 7, `equiv` 6 of 6 | signoff-3 |
| Crossings | every one listed | 12 of 12 | signoff-3 |
| Memory BIST on the final netlist | March C- passes on all seven | passes from four start states | signoff-3 `gatesim` |
| Timing in every mode at both corners | no negative slack | setup -0.506 ns (ACS array, slow, `func` and `bist`), hold +0.044 ns | signoff-3 |
| Clock insertion delay, skew | 3.5 ns, 0.7 ns | 1.931 ns, 0.615 ns at the slow corner; 0.903 ns, 0.319 ns at the fast corner (project's script) | signoff-3 |
| Clock pin slew, typical corner | 150 ps | 65 ps | signoff-3 |
| SRAM pin loads and slews | Liberty limits | pass; 2.93 ns of slew on one ACS net (limit 2.507 ns) | signoff-3 |
| Power in the workload window | | 65.6 mW (estimate: SRAMs from Liberty) | signoff-3 |
| Static IR drop per rail | 1.6% at the virus power | 0.32% VDD, 0.31% VSS (estimate) | signoff-3 |
| DRC | clean | 40,053 markers: minimum area on Metal2 to Metal4 and 7 Metal2 width and space (patches dropped), 68 Metal4 off grid; GatPoly density passes | signoff-3 |
| LVS | clean | one VDD-to-VSS short | signoff-3 |
| Global-route overflow | 0 | 0 | signoff-3 |

The IR maps before and after the hot-spot straps are `runs/ir-signoff-2.png`
and `runs/ir-signoff-3.png` on a scale up to the limit, and
`runs/ir-signoff-2-hotspot.png` and `runs/ir-signoff-3-hotspot.png` on a
scale up to 5.3 mV; `runs/signoff-3.rst` holds the table of worst pins.

Flat timing across levels does not apply: the chip is one flat level, and
`signoff` times it whole. The sign-off item `routing:top_layer` counts the
bond-pad port pins on TopMetal2 as nets above Metal5; it stands as a `tool:`
row in `signoff/pending`, and `tests/check_layers.tcl` (`make check_layers`)
checks in its stead that no signal wire or via lies above Metal5.

Other open items: the flip-flops that an SRAM output reaches are not used as
scan observation points; the directed tests of 836499a have not been run on
the gate-level netlists; the north band and the range counter have no
placement region, since a region over the band acted as a fence in trial
`fp1` (`runs/trial-fp1.rst`), and the floorplan script says so.

## Hand-off

`make signoff` also builds the hand-off views into `build/views` (`make
views`): the GDS that `signoff` judged, a LEF abstract with its pins on the
bond pads, the Verilog netlist with and without supply pins, Liberty and
SPEF at the slow, typical and fast corners, and one SDC per mode. `make
views_check` loads each SDC and Liberty in plain STA sessions with the
netlist and SPEF. In run `signoff-3` both passed (13 views). The pad table
is `doc/pinout.rst` (generated by `make pinout`), and `doc/integration.rst`
holds the integration notes.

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
failed. It took 184 minutes on 8 cores in run `signoff-3`, 81 of them in
`signoff run`. With
`SIGNOFF_FLAGS=--record` the sign-off run writes its figures to
`runs/signoff.csv`.
