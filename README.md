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

The picture shows the routed chip of release 1.1, the flow's final image of
the ECO's database, with the SRAMs, the supply mesh and the pad ring. Run
`signoff-7` (commit 0a7867d) drew it byte for byte as run `signoff-6` did,
under whose name it is kept. `runs/eco1-cells.png` shows the ECO's 1,019
cells along the SRAMs' pin edges. The release 2.0 layout of run `signoff-12`
is `runs/signoff-12.png`, with its clock nets in `runs/signoff-12-clocks.png`.

## Status

The main line is release 2.0 in progress: a base-layer respin that puts the
SRAM test bypass of ECO 1 into the RTL, adds spare cells and rebuilds the
clock leaves (specification 8.1, 10.2, 12.2 and 12.3; design review section
9). Since run `signoff-8` it also holds four corrections (design review D1
to D4): a held `epoch_in` level is no longer taken as an edge when a reset
ends, the decoder's assertion no longer stops on a pair that specification
5.2 drops, a datapath reset clears `dac_i`, `dac_q` and `epoch_out` on a
sample-phase edge only, and clock insertion and skew are measured on the
sign-off run's extraction of each corner. Since commit 91d47b7, from the
edge at which `dp_rst_n` falls no event from the datapath sets its
`IRQ_PENDING` bit (interface 5, design review D7), and the layout is new
with that RTL. Since commit f43de8f the supply
grids lay no vias inside the pad ring's cells (design review D6): pdngen had
laid its own via arrays over the supply bond pads and the supply bands of
every pad, on top of the cells' drawn vias, which broke the kit's Via4,
TopVia1 and TopVia2 width and space rules there. The sign-off check reads
those cells as black boxes and does not look inside them, so
`tests/pad_ring_drc.py` (`make pad_ring_drc`) runs the kit's main and
maximal decks on the pad ring in its stead (`runs/pad-ring-drc.rst`).
Releases 1.0 and 1.1 were built with the same grid scripts, so their GDS
are expected to carry the same vias and faults; they were not rebuilt or
run through the decks here. Release 1.1 stays the hand-off with this fault
open on it (`signoff/pending`, `pad_vias_release_1_1`).

Its latest release run is `signoff-12`, `make signoff` of commit 21bfda4
from a clean clone (`runs/signoff-12.rst`). It gave SIGNOFF OPEN, with the
`routing:top_layer` tool row open and every other sign-off check passed,
and 20 of its 22 project steps passed, `pad_ring_drc` and the proof
against release 1.0 among them. Since commit 21bfda4 the flow's timing
ECO puts a buffer beside a driver whose output slew shows a long net on a
path below the setup margin (`runs/runs.rst` note 10). The clock skew at the slow
corner, 0.989 ns on sign-off's extraction against the 0.7 ns limit (0.842
ns on the layout of `signoff-11`), is a
miss of the project's own check, and the clock pads' own outputs are over
the slew limit at the slow corner. Release 2.0 is therefore not signed off,
the hand-off stays release 1.1, and the targets table further down holds
release 1.1's figures, from run `signoff-7` of commit 0a7867d. Release 1.1
is built from that commit (`git checkout 0a7867d && make signoff`), which
holds its ECO stage and configuration. The scripts, patch and sign-off
configuration of ECO 1, which release 2.0 no longer needs, are kept in
`eco/`, outside the build and CI, and run at that commit.

The commits after 21bfda4 change only documents, run records and
`signoff/pending`. The state of release 2.0, with figures from run
`signoff-12` unless the row names another run:

| Item | State | Figure |
|---|---|---|
| Sign-off | open | SIGNOFF OPEN; `routing:top_layer` is a `tool:` row, and `tests/check_layers.tcl` passes in its stead; sign-off's `drc` does not look inside the pads, bond pads, corners, I/O fillers and SRAMs, and `pad_ring_drc` runs the kit's decks inside the pad ring in its stead (not inside the SRAMs) |
| Setup and hold | below release 1.1 | +0.131 ns (slow) and +0.035 ns (fast), against +0.165 and +0.062 ns; the timing ECO after routing took setup from -1.340 to +0.131 ns on its own extraction, with a buffer beside an `sg13g2_o21ai_1` that drove 1,130 um of wire round TB |
| Clock skew and insertion, sign-off's extraction | skew over its limit at the slow corner | slow 1.291 to 2.280 ns, skew 0.989 ns (limit 0.7, design target 0.5); fast 0.543 to 0.989 ns, skew 0.446 ns; every mode alike. Earliest the correlator bank's common gate copies, latest the taps of correlators 11 to 20, behind a gate copy's leaf and four wire repeaters. Run `signoff-11` read 0.842 ns between the same groups on the layout before the RTL change, `signoff-9` 1.068 ns. Release 1.1's 0.514 ns was read on the nominal extraction |
| Clock slew at every tree pin, every corner and mode | open at the slow corner on the clock pads' outputs | `pad_spi_sclk/p2c` and `pad_clk/p2c` read 188.9 and 188.8 ps at the slow corner (the kit's input pad falls in no less than 208 ps into its smallest table load); every other tree pin at most 141.7 ps; typical at most 119.8 ps, fast 76.7 ps; sign-off's clock pin slew at the typical corner 83.6 ps |
| `epoch_in` held across a reset | done | bench run `range`: 0x0000100C after a soft reset and 0x0000115C after `rst_n` as due, 3 counts less with the earlier RTL; a real edge after the release still clears the counter |
| Decoder pair in a running step | done | bench run `decoder`: pairs 1, 2 and 3 cycles after an accepted pair dropped, no stop; `dropped_pair_keeps_step` fails on a copy that restarts the step |
| DAC and `epoch_out` through a datapath reset | done | every bench run checks the ports on the sample phase; runs `spi`, `bist` and `range` time the clear to W + 3 or W + 4 and the full `epoch_out` pulse; the earlier RTL fails them |
| Datapath events at the edge at which `dp_rst_n` falls | done | bench run `range`: a soft reset at W = S(e') with every interrupt enabled leaves `status_irq` low and `IRQ_PENDING` and the range tags at 0; the RTL before commit 91d47b7 fails it (`status_irq` rose, `IRQ_PENDING` 0x100) |
| Function with `test_mode` low against release 1.0 | differs at exactly the listed entries | `release_equiv`: 14,241 of 14,276 points proved, the other 35 at the eight listed entries (the `epoch_in` synchronizer and edge history, `dac_i`, `dac_q`, `epoch_out`, the new `sample_phase_q`, and `irq_events`, the set terms of `IRQ_PENDING`); `release_equiv_bad` and `release_equiv_list_bad` fail as required |
| Test bypass in the RTL, parity on the requests and the gated pins | done | `make read_select_test`: 3,248 vectors match the table; the copy without the request tap fails on exactly bit 15 (31 on TB) of each wrapper |
| Bypass taps on the macro pin nets | done | `scan_sim_final`: no flip-flop masked, 697 of 697 SRAM pins and 14 of 14 enable requests observed; `scan_cut` and `scan_cut_request` each name their one cut |
| Spare cells, utilization | done | 65 groups, 845 cells; utilization 52.94% at placement (52.51% without spares, bound 53%) |
| Antenna | done | no net over its ratio; the flow's antenna stage added 2 diodes after routing |
| Mutants, coverage | at the bar | 26 of 30 caught (bar 26), 17 of 20 in control; 99.42% of lines and 99.03% of branches; survivors 1, 11, 13, 28, 92, 101 and 104 as in `runs/bench-mutants.rst` section 7 (32 in place of 13 in the run on commit 30083c4); 1, 11 and 92 are proved from reset by the scripts of commit a3b9a59, 28 is caught by `read_select_test`, 13 was proved equivalent by the tool in one run and not in the other, 32, 101 and 104 are argued, not proved; 104, `tag_pulse` never reset, survives since the events are masked through a datapath reset |
| IR drop, power | done (estimates) | VDD 0.31%, VSS 0.28%; 65.65 mW in the workload window |
| The kit's decks inside the pad ring, which sign-off reads as black boxes | done | `pad_ring_drc`: no marker of the project's shapes in the pad ring on the kit's main and maximal decks; the ring's cells give Pad.fR (922), Pad.d1R (135) and Pad.kR (10,656) by themselves, listed and not counted; the GDS of commit 1430f3a gave 487,700 on the main deck (run `t31-old`, first V4.a at (73.583, 1215.582) um); `pad_ring_drc_bad` fails on a Via4 array over one bond pad |

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | 781e413 | `signoff-5` | first tape-out |
| 1.1 | 0a7867d | `signoff-7` | release 1.0 with ECO 1 (SRAM read bypass in test mode) |
| 2.0 | main, in progress | `signoff-12` (21bfda4): SIGNOFF OPEN, clock skew over its limit | bypass in the RTL, spare cells, clock leaves rebuilt, reset, DAC and interrupt corrections, no grid vias inside the pad ring's cells |

Release 1.1 is release 1.0 with ECO 1, which made the logic on both sides
of the seven SRAMs testable by scan (`doc/eco1.rst`): while `test_mode` is
high each SRAM wrapper's read register captures a bypass of its macro's
address, data and enable pins instead of the macro's undefined output. The
ECO was a patch to a copy of the frozen RTL and a stage on release 1.0's
final database, signed off by its own configuration under the same locked
limits. Both are in commit 0a7867d and have left the main line.

The last `make signoff` of release 1.1 is run `signoff-7` (commit
0a7867d, `runs/signoff-7.rst`), from a clean clone with the thread count
pinned. It rebuilt release 1.0 byte-identical to runs `signoff-5` and
`signoff-6`, then ran both branches, and every one of its 21 project steps
passed. Verdicts:

| Configuration | Verdict | Open |
|---|---|---|
| `roscoff` (release 1.0) | SIGNOFF OPEN, 28 checks passed, `lock` among them, every figure as in `signoff-5` | `routing:top_layer` (`tool:` row) |
| `roscoff_eco1` (release 1.1) | SIGNOFF OPEN, 29 checks passed, `lock` and `frozen` among them | `routing:top_layer` (`tool:` row) |

Every other sign-off check passed in both. Only SIGNOFF PASS is signed off,
so the `routing:top_layer` item, a fault of the command that stands as a
`tool:` row of `signoff/pending` for both configurations, keeps the chip
short of it. The command (version 1.6d) judged it again in this run with the
same result.

The figures below come from the `roscoff_eco1` half of run `signoff-7`
unless the run column says otherwise. `runs/signoff.csv` now holds the
figures that run `signoff-12` recorded for release 2.0; release 1.1's are in
that file at commit 0a7867d.
`runs/signoff-6.rst` compares them with release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | nearest 32,000 | 33,392 (release 1.0: 32,349) | signoff-7 |
| Correlators | 24 to 40 | 30 | synth-sizing |
| SRAMs, pads | 7, 73 | 7, 73 | signoff-7 |
| Utilization after scan, before the tree | 52% at RTL freeze | 52.1% (release 1.0; the ECO adds 1,019 cells after it) | signoff-5 |
| Die area | 6,382,300 to 6,383,500 um2 | 6,382,886.4 um2 | signoff-7 |
| Scan chains | 4, balanced within one flip-flop | 1,430, 1,429, 1,429, 1,429, shifted and captured | signoff-7 |
| Flip-flops masked at unload | 0 (release 1.0: 256), no X or Z, three random starts | 0; no X or Z in a four-state run; captures equal from seeds 1, 2, 3 and the four-state run | signoff-7 `eco1_scan_sim` |
| SRAM address, data and enable pins observed by a capture | every pin of the seven SRAMs, and fails with one cut | 697 of 697; with ACQ0 `A_DIN[3]` cut, 696 and that pin named | signoff-7 `eco1_scan_sim`, `eco1_scan_cut` |
| Function with `test_mode` low | equal to release 1.0 by proof | `rtl` 7 of 7 against the release 1.0 RTL with `test_mode` and `scan_en` at 0; 112 of 18,328 points rest on 20,000 random cycles, as in release 1.0 | signoff-7 |
| ECO netlist against the patched RTL | proved | `equiv` 6 of 6 against its synthesis, `test_mode` free | signoff-7 |
| Bench, BIST and workload on the ECO netlist | pass | `gatesim` 22 of 22 on the patched synthesis and the final netlist, four starts each | signoff-7 |
| Decoder cycles per bit | at most 4 | 4 | signoff-7 bench workload |
| Correlator cycles per sample | at most 2 | 2 | signoff-7 bench acquisition |
| Full search of 2,046 phases | ceil(2046 / 30) = 69 dwells | 69 | signoff-7 bench workload |
| Turnaround latency | at most 11 cycles, same after every reset | 10 in every run | signoff-7 bench |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 (90%) | signoff-7 |
| Line and branch coverage | 90% | 99.4%, 98.9% | signoff-7 |
| Crossings | every one listed | 12 of 12 | signoff-7 |
| Unchanged since release 1.0 | ports, pins, pin order, outline, clock tree, placement | no change; 1,010 cells added, 0 removed, resized or moved, 2,303 nets rerouted (the stage counts 1,019 with its 9 antenna diodes) | signoff-7 `frozen` |
| Timing in every mode at both corners | no negative slack | setup +0.165 ns (fast; +0.175 ns at the slow corner), hold +0.062 ns (fast, shift; +0.102 ns at the slow corner, RXFB0 `A_DIN[5]`, estimate) | signoff-7 |
| Clock insertion delay, skew | 3.5 ns, 0.7 ns | 1.892 ns, 0.514 ns at the slow corner; 0.902 ns, 0.276 ns at the fast corner (project's script of that release, on one nominal extraction for both corners, about 12% under sign-off's slow capacitance) | signoff-7 |
| Clock pin slew, typical corner | 150 ps | 131 ps at correlator tap[9]; the same pin reads 166 ps at the slow corner, where sign-off does not judge clock pin slew (trace of `signoff-6`), and stays until the next base-layer release because the ECO keeps the tree frozen | signoff-7 |
| SRAM and pad pin loads and slews | Liberty limits | pass | signoff-7 |
| Power in the workload window | | 64.5 mW (estimate: SRAMs from Liberty) | signoff-7 |
| Static IR drop per rail | 1.6% at the virus power | 0.35% VDD, 0.33% VSS (estimate) | signoff-7 |
| DRC | clean | clean on sign-off's check, which does not look inside the pad ring's cells; the same grid scripts as commit 1430f3a lay via arrays there (design review D6), not run through the kit's decks on this release (`signoff/pending`, `pad_vias_release_1_1`) | signoff-7 |
| LVS | clean | clean | signoff-7 |
| Global-route overflow | 0, and the check fails on a bad input | 0; 75,323 with 80% of every layer's capacity taken away | signoff-7 `eco1_overflow`, `eco1_overflow_bad` |
| Test-mode read data of the seven wrappers | the table of specification 8.1, and fails with two taps swapped | 2,800 random vectors match; the swapped copy fails on exactly those bits | `make test` of commit 0a7867d (`eco1_read_test`, `eco1_read_test_bad`) |
| Pad and tester windows of release 1.1 | measured on the hand-off database | `doc/integration.rst` sections 4.3, 4.4, 4.6 and 6.2 | signoff-7 `eco1_port_windows` |

The IR maps of release 1.1, which run `signoff-7` drew again byte for byte,
are `runs/ir-signoff-6.png` on a scale up to the
limit and `runs/ir-signoff-6-hotspot.png` on the 5.3 mV scale of the release
1.0 maps (`runs/ir-signoff-5.png`, `runs/ir-signoff-5-hotspot.png`).

Flat timing across levels does not apply: the chip is one flat level, and
`signoff` times it whole. The sign-off item `routing:top_layer` counts the
bond-pad port pins on TopMetal2 as nets above Metal5; it stands as a `tool:`
row in `signoff/pending`, and `tests/check_layers.tcl` (`make check_layers`)
checks in its stead that no signal wire or via lies above Metal5. The
command (1.6d) judged it again in runs `signoff-9` to `signoff-12` with the
same 53 nets.

Open items of release 1.1 and where release 2.0 stands on them: the
functional request behind `A_MEN` was reached by no production test (design
review E1); release 2.0's bypass observes both requests, and the seven
`A_MEN` pin nets stuck at 0 are the only SRAM-boundary faults left without a
production test (specification 10.2). A wrapper's pins are observed only by
patterns that load its `read_pending_q` with 1. The clock leaf of correlator
tap[9] reached around SRAM ACQ0 (131 ps typical, 166 ps slow); release 2.0
splits such leaves, and its tree pins below the clock pads meet 150 ps at
every corner in run `signoff-12`. The north band and the range
counter have no placement region, since a region over the band acted as a
fence in trial `fp1` (`runs/trial-fp1.rst`). Hold at the SRAMs' data inputs
rests on the SRAMs' Liberty hold times, so its margin is an estimate. The
`bist` rows of the timing summary in `doc/integration.rst` are release 1.0's;
the release 2.0 runs measure every mode with `port_windows`, and the notes
take those tables once release 2.0 is the hand-off. Of the mutant survivors of the
release 2.0 draw, 1, 11 and 92 are proved from reset by the proof scripts
of commit a3b9a59, which are not on the main line (11 at the register
file's output only), and 32, 101 and 104 are
argued unobservable and not proved (`runs/bench-mutants.rst` sections 6
and 7, design review P4); 13 is proved equivalent by the mutants check in
some runs only.

## Release 1.0

Release 1.0 is run `signoff-5` (commit 781e413, `runs/signoff-5.rst`). Its
commit builds it again with `make gds` and `make signoff_release`. Runs
`signoff-6` and `signoff-7` rebuilt it from clean clones with the same
database, netlist and verdict.

## Hand-off

`make signoff` builds the hand-off views of the main line into
`build/views` (`make views`): the GDS that `signoff` judged, a LEF abstract
with its pins on the bond pads, the Verilog netlist with and without supply
pins, Liberty and SPEF at the slow, typical and fast corners, and one SDC per
mode. `make views_check` loads each SDC and Liberty in plain STA sessions
with the netlist and SPEF. The hand-off of release 1.1 passed both in run
`signoff-7`. The pad table is `doc/pinout.rst` (generated by `make pinout`),
and `doc/integration.rst` holds the integration notes, whose pad and tester
windows of release 1.1 come from run `signoff-7`. `make port_windows`
measures them in modes `func`, `bist` and `shift` in every `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roscoff_chip`, core `roscoff_core` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated test inputs (`cases/`), the floorplan check, the pad ring DRC, the scan shift and four-state simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | Sign-off configuration, open items and the specification's locked limits |
| `eco/` | ECO 1's stage, patch, scripts and sign-off configuration, run at commit 0a7867d, outside the build and CI |
| `doc/` | Specification, interface and design review |
| `runs/` | Table of runs, run records and the layout picture |

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`); Verilator; Icarus Verilog; KLayout; Python 3 with NumPy and
KLayout's `klayout` module; and the
IHP SG13G2 kit under `$PDK_ROOT`.

## Building and testing

The test command is `make test`. It runs two halves side by side. One runs the
model's self-test, the test-mode read table of the seven SRAM wrappers on the
RTL (`read_select_test`, 3,248 forced vectors, and `read_select_test_bad`,
which must see that test fail on a copy without the functional request tap)
and `signoff run signoff/roscoff.toml --only
lock,design,bench,coverage,mutants`. The other runs the flow through
placement, then `tests/check_floorplan.tcl` on the placed database
(utilization, macro places and orientations, halos, pad sides and order,
routing layers, chains, supplies and legal placement) and `signoff run
--early` on it.

Other targets are `make place` (the placed database under `build/`),
`make place_image`, `make scan_sim` (shift and capture through the four chains
on the placed netlist) and `make xcheck` (a four-state simulation in which no
control output is unknown after reset).

`make signoff` builds everything from the checkout: the flow to the final
database (with the timing ECO and the antenna stage after detailed routing)
and `make gds` (seal ring, the kit's TopMetal fill and the project's Activ,
GatPoly and Metal1-5 fill). Then two groups of steps run side by side. One
runs `signoff run signoff/roscoff.toml` and the steps that read its
extraction: clock insertion and skew in every mode at the slow and fast
corners (`clock_report`, with `clock_report_bad`), the clock slew at every
tree pin at each corner and mode, the pad and tester windows of every mode
(`port_windows`, `PORT_WINDOWS_RUN` names the run in its tables), the IR
maps and the hand-off views. The other runs the project's own checks of the
build: floorplan and spare cells, signal layers, the kit's main and
maximal decks on the pad ring of the final GDS against the ring's cells
alone (`pad_ring_drc`, with `pad_ring_drc_bad`, which must fail on a Via4
array added over one bond pad), the scan simulation on the
final netlist with every SRAM pin and enable request observed and its
one-cut failures, the flat netlist, the four-state reset check, and the
proof of the RTL against release 1.0's with `test_mode` and `scan_en` low,
which lists the registers changed on purpose (`tests/release_equiv.sh`)
and fails on any other difference or on a listed register that shows none.
It lists each step's result in `build/signoff/summary.txt` and fails if any
step failed. With `SIGNOFF_FLAGS=--record` the sign-off run writes its
figures to `runs/signoff.csv`. Release 2.0 has been through it in runs
`signoff-8` (`runs/signoff-8.rst`), `signoff-9` (`runs/signoff-9.rst`),
`signoff-10` (`runs/signoff-10.rst`), `signoff-11`
(`runs/signoff-11.rst`) and `signoff-12` (`runs/signoff-12.rst`).
