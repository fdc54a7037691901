# Roscoff-ISL

Roscoff-ISL is the baseband of a Ka-band inter-satellite ranging and data
modem, one per crosslink terminal of a navigation satellite. It takes 10-bit I
and Q samples from the crosslink converter's ADC at 50 Msps, tracks carrier and
ranging code, searches the code phase with a bank of 30 correlators, decodes the
K=7 rate-1/2 data channel with a Viterbi decoder, time-tags code epochs, and
sends a coherent M/N turnaround carrier with ranging code and data to the DAC.
It is one flat chip in IHP SG13G2 at 100 MHz with seven SRAMs and 73 pads,
controlled over SPI.

![Routed design](runs/signoff-6.png)

The picture shows the routed chip of release 1.1 in run `signoff-6` (the
flow's final image of the ECO's database at commit b84ffaf), with the SRAMs,
the supply mesh and the pad ring. `runs/eco1-cells.png` shows the ECO's
1,019 cells along the SRAMs' pin edges.

## Status

This is release 1.1: release 1.0 with ECO 1, which makes the logic on both
sides of the seven SRAMs testable by scan (`doc/eco1.rst`). While
`test_mode` is high each SRAM wrapper's read register now captures a bypass
of its macro's address, data and enable pins instead of the macro's
undefined output, so no flip-flop is masked at unload and every one of the
697 pins is observed by a capture. With `test_mode` low the function is that
of release 1.0. The ECO is a patch to a copy of the frozen RTL
(`eco/read_select.patch`) and a stage on release 1.0's final database
(`eco/eco1.tcl`), signed off by `signoff/roscoff_eco1.toml` under the same
locked limits. Release 1.0's RTL, constraints and flow scripts are
unchanged, and `make signoff` still builds its database and checks it with
`signoff/roscoff.toml`.

The latest `make signoff` is run `signoff-6` (commit b84ffaf,
`runs/signoff-6.rst`). In a clean clone of commit 4e496a3, `make gds` first
rebuilt release 1.0, with a final database and netlist byte-identical to
those of run `signoff-5`. The checkout was then moved to commit b84ffaf,
which changes none of the release's RTL, constraints or flow scripts, so the
flow's stages stood, and `make signoff` ran both branches. The commits after
b84ffaf change documents, run records, the count of `eco1_scan_cut` and the
new `make eco1_overflow` step, both of which were run on that build by hand.
Verdicts:

| Configuration | Verdict | Open |
|---|---|---|
| `roscoff` (release 1.0) | SIGNOFF OPEN, 27 checks passed, every figure as in `signoff-5` | `routing:top_layer` (`tool:` row) |
| `roscoff_eco1` (release 1.1) | SIGNOFF OPEN, 28 checks passed, `frozen` among them | `routing:top_layer` (`tool:` row) |

Every other sign-off check passed in both. Of the project checks in
`build/signoff/summary.txt`, all passed but `eco1_scan_cut`: the scan
simulation did fail on the cut pin alone, as it must, but the step's own
count matched the summary line as well as the pin's line. The count was
fixed in commit 604c4a3, and the step, run again on the same build, passed.
So the run did not reach a clean
`summary.txt` at one commit, and that stands open as the row
`eco1_clean_signoff` of `signoff/pending` until the next `make signoff`. Only SIGNOFF PASS is signed off, so the `routing:top_layer`
item, a fault of the command that stands as a `tool:` row of
`signoff/pending` for both configurations, keeps the chip short of it.

The figures below come from the `roscoff_eco1` half of run `signoff-6`
unless the run column says otherwise; `runs/signoff.csv` holds the figures
that both halves recorded. `runs/signoff-6.rst` compares them with release
1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | nearest 32,000 | 33,392 (release 1.0: 32,349) | signoff-6 |
| Correlators | 24 to 40 | 30 | synth-sizing |
| SRAMs, pads | 7, 73 | 7, 73 | signoff-6 |
| Utilization after scan, before the tree | 52% at RTL freeze | 52.1% (release 1.0; the ECO adds 1,019 cells after it) | signoff-5 |
| Die area | 6,382,300 to 6,383,500 um2 | 6,382,886.4 um2 | signoff-6 |
| Scan chains | 4, balanced within one flip-flop | 1,430, 1,429, 1,429, 1,429, shifted and captured | signoff-6 |
| Flip-flops masked at unload | 0 (release 1.0: 256), no X or Z, three random starts | 0; no X or Z in a four-state run; captures equal from seeds 1, 2, 3 and the four-state run | signoff-6 `eco1_scan_sim` |
| SRAM address, data and enable pins observed by a capture | every pin of the seven SRAMs, and fails with one cut | 697 of 697; with ACQ0 `A_DIN[3]` cut, 696 and that pin named | signoff-6 `eco1_scan_sim`, `eco1_scan_cut` (run again) |
| Function with `test_mode` low | equal to release 1.0 by proof | `rtl` 7 of 7 against the release 1.0 RTL with `test_mode` and `scan_en` at 0; 112 of 18,328 points rest on 20,000 random cycles, as in release 1.0 | signoff-6 |
| ECO netlist against the patched RTL | proved | `equiv` 6 of 6 against its synthesis, `test_mode` free | signoff-6 |
| Bench, BIST and workload on the ECO netlist | pass | `gatesim` 22 of 22 on the patched synthesis and the final netlist, four starts each | signoff-6 |
| Decoder cycles per bit | at most 4 | 4 | signoff-6 bench workload |
| Correlator cycles per sample | at most 2 | 2 | signoff-6 bench acquisition |
| Full search of 2,046 phases | ceil(2046 / 30) = 69 dwells | 69 | signoff-6 bench workload |
| Turnaround latency | at most 11 cycles, same after every reset | 10 in every run | signoff-6 bench |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | signoff-6 |
| Line and branch coverage | 90% | 99.4%, 98.9% | signoff-6 |
| Crossings | every one listed | 12 of 12 | signoff-6 |
| Unchanged since release 1.0 | ports, pins, pin order, outline, clock tree, placement | no change; 1,010 cells added, 0 removed, resized or moved, 2,303 nets rerouted (the stage counts 1,019 with its 9 antenna diodes) | signoff-6 `frozen` |
| Timing in every mode at both corners | no negative slack | setup +0.165 ns (fast; +0.175 ns at the slow corner), hold +0.062 ns (fast, shift; +0.102 ns at the slow corner, RXFB0 `A_DIN[5]`, estimate) | signoff-6 |
| Clock insertion delay, skew | 3.5 ns, 0.7 ns | 1.892 ns, 0.514 ns at the slow corner; 0.902 ns, 0.276 ns at the fast corner (project's script) | signoff-6 |
| Clock pin slew, typical corner | 150 ps | 131 ps | signoff-6 |
| SRAM and pad pin loads and slews | Liberty limits | pass | signoff-6 |
| Power in the workload window | | 64.5 mW (estimate: SRAMs from Liberty) | signoff-6 |
| Static IR drop per rail | 1.6% at the virus power | 0.35% VDD, 0.33% VSS (estimate) | signoff-6 |
| DRC | clean | clean (the kit deck) | signoff-6 |
| LVS | clean | clean | signoff-6 |
| Global-route overflow | 0 | 0 | signoff-6 `make eco1_overflow` |

The IR maps of release 1.1 are `runs/ir-signoff-6.png` on a scale up to the
limit and `runs/ir-signoff-6-hotspot.png` on the 5.3 mV scale of the release
1.0 maps (`runs/ir-signoff-5.png`, `runs/ir-signoff-5-hotspot.png`).

Flat timing across levels does not apply: the chip is one flat level, and
`signoff` times it whole. The sign-off item `routing:top_layer` counts the
bond-pad port pins on TopMetal2 as nets above Metal5; it stands as a `tool:`
row in `signoff/pending` for both configurations, and `tests/check_layers.tcl`
(`make check_layers`, `make eco1_check_layers`) checks in its stead that no
signal wire or via lies above Metal5.

Other open items: `A_MEN` and `A_BIST_MEN` are 0 throughout test mode, so
the bypass observes their pin nets but not the enable requests behind the
`test_mode` gate (design review E1). The memory BIST tests the request
behind `A_BIST_MEN`, while the functional request behind `A_MEN` is reached
by no production test and is exercised only by the testbench in simulation;
a wrapper's pins are observed only by patterns that load its
`read_pending_q` with 1; the worst clock pin slew (130 ps at a correlator
tap flip-flop, limit 150 ps) comes from a leaf of the release 1.0 tree that
reaches around SRAM ACQ0, 1,145 um of wire where the straight line is 450
um, and stays as built because the ECO keeps the tree frozen
(`runs/signoff-6.rst`); the north band and the range counter have no
placement region, since a region over the band acted as a fence in trial
`fp1` (`runs/trial-fp1.rst`); hold at the SRAMs' data inputs rests on the
SRAMs' Liberty hold times, so its margin is an estimate; the shift-mode
tester windows of `doc/integration.rst` were measured on run `signoff-3`.

## Release 1.0

Release 1.0 is run `signoff-5` (commit 781e413, `runs/signoff-5.rst`). `make
gds` builds its final database and sealed GDS under `build/orfs` and
`build/gds`, and the `roscoff` rows of `build/signoff/summary.txt` (`make
signoff_release` alone) check it as before. Run `signoff-6` rebuilt it from a
clean clone of commit 4e496a3 with the same database, netlist and verdict.

## Hand-off

`make signoff` builds the hand-off views of release 1.1 into `build/views`
(`make views`): the GDS that `signoff` judged, a LEF abstract with its pins
on the bond pads, the Verilog netlist with and without supply pins, Liberty
and SPEF at the slow, typical and fast corners, and one SDC per mode. `make
views_check` loads each SDC and Liberty in plain STA sessions with the
netlist and SPEF. In run `signoff-6` both passed (13 views), from the ECO's database. The pad table is
`doc/pinout.rst` (generated by `make pinout`, unchanged by the ECO), and
`doc/integration.rst` holds the integration notes, whose pad timing windows
`make port_windows` computes from a finished build of release 1.0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roscoff_chip`, core `roscoff_core` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated test inputs (`cases/`), the floorplan check, the scan shift and four-state simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `eco/` | ECO 1: the RTL patch, the cone list script, the ECO stage and its picture script |
| `signoff/` | Sign-off configurations of releases 1.0 and 1.1 and the specification's locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Table of runs, run records and the layout picture |

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`); Verilator; Icarus Verilog; KLayout; GNU patch; Python 3 with NumPy; and the
IHP SG13G2 kit under `$PDK_ROOT`.

## Building and testing

The test command is `make test`. It runs two halves side by side. One runs the
model's self-test and `signoff run signoff/roscoff.toml --only
lock,design,bench,coverage,mutants`. The other runs the flow through placement, then
`tests/check_floorplan.tcl` on the placed database (utilization, macro places
and orientations, halos, pad sides and order, routing layers, chains, supplies
and legal placement) and `signoff run --early` on it. The function half also applies the ECO's
patch to a copy of the RTL and runs `eco1_read_test`, which compares each
SRAM wrapper's test-mode read data with the table of specification 8.1 on
random pin values, and `eco1_read_test_bad`, which must see that test fail
with two taps swapped. A clean clone takes about 15 minutes.

Other targets are `make place` (the placed database under `build/`),
`make place_image`, `make scan_sim` (shift and capture through the four chains
on the placed netlist) and `make xcheck` (a four-state simulation in which no
control output is unknown after reset).

`make signoff` builds everything from the checkout. First release 1.0: the
flow to the final database (with the timing ECO after detailed routing) and
`make gds` (seal ring, the kit's TopMetal fill and the project's Activ,
GatPoly and Metal1-5 fill). Then two branches run side by side. The release
1.0 branch runs the project's checks (`check_floorplan`, `check_layers`, the
scan simulation on the final netlist, `clock_report` for insertion delay and
skew in every mode at the slow and fast corners, `xcheck`), `signoff run
signoff/roscoff.toml` and `make ir_map`. The ECO branch builds ECO 1 (`make
eco1`: the patched RTL, its synthesis, the ECO stage on the release's
database, the final report and the sealed and filled GDS), then
`eco1_check_layers`, the global-route overflow of the final placement
(`eco1_overflow`) and the same check seen to fail on the router's overflow
with 80% of every layer's capacity taken away (`eco1_overflow_bad`), the scan simulation with no flip-flop masked and every
SRAM pin observed (`eco1_scan_sim`), the same check seen to fail with one
pin cut (`eco1_scan_cut`), `eco1_clock_report`, `eco1_xcheck` on the patched
RTL, `signoff run signoff/roscoff_eco1.toml`, the pad and tester windows
on the ECO's database with that run's extraction (`eco1_port_windows`,
`PORT_WINDOWS_RUN` names the run in its tables), `eco1_ir_map`, `eco1_image`,
`make views` and `make views_check`. It lists each step's result in
`build/signoff/summary.txt` and fails if any step failed. Run `signoff-6`
took 173 minutes on 15 cores after the release 1.0 flow, 76 of them in the ECO's `signoff run`. With `SIGNOFF_FLAGS=--record` both sign-off
runs write their figures to `runs/signoff.csv`.
