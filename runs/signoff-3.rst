.. ============================================================================
.. signoff-3.rst
.. Closing make signoff of the reworked north band, from a clean checkout
.. ============================================================================

====================================================================
Run record: signoff-3, make signoff of the reworked floorplan
====================================================================

Run ``signoff-3`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 480add6, with no file brought forward during the run. It started
at 22:50 and ran on 8 threads. It wrote ``runs/signoff.csv``. Its routed
layout is ``signoff-3.png`` and its IR maps are ``ir-signoff-3.png`` and
``ir-signoff-3-hotspot.png``.

1 Changes against signoff-2
===========================

The changes of this run, each with the miss or review finding it answers
(``doc/design_review.rst``), were these:

- TB 180 um south and 60 um west, and RXFB1 at the east end of the north
  band (``flow/floorplan.tcl``), for RXFB1's pin loads and slews and the
  blocked corner above TB (L1).
- A buffer at every SRAM signal pin whose load or driver stands over 40 um
  away (``flow/sram_pin_buffers.tcl``), 887 buffers, so that the first cell
  of every SRAM pin stands at the pin (L1, F2).
- Metal4 straps over the correlator and ACS hot spots
  (``flow/hotspot_straps.tcl``), 60 straps of 17,513 um with 336 Metal5
  taps, and clock buffers padded while legalized (L2).
- Clock wire RC fitted to the extraction and the pad net timed with it
  (``flow/layer_rc.tcl``, ``flow/clock_report.tcl``), for the SRAM taps that
  came out 0.2 to 0.44 ns early (L4); the taps aimed at the flip-flops' mean,
  for the clock skew of 0.704 ns.
- The fill tile with a second GatPoly bar, for GFil.g.
- Mode SDCs that stand alone, ``make views``, ``make views_check`` and
  ``make pinout`` (L5).

The testbench's directed tests for the three mutant survivors (836499a)
came after this commit, so this run's bench, coverage, mutants and gatesim
checks ran the earlier testbench.

The run took 184 min, 81 min of it in ``signoff run``, whose drc check
ended last.

2 The project's checks
======================

Every project check in ``build/signoff/summary.txt`` passed.

.. code-block:: text

   pass check_floorplan  utilization 52.1%, cells over free rows 34.6%; every
                         signal pin of the seven SRAMs has a cell within 60 um
   pass check_layers     53 port pins above Metal5, all on bond pads
   pass scan_sim_final   chains of 1430, 1429, 1429 and 1429 flip-flops, no X
                         or Z captured, 256 bits from SRAM outputs unjudged
   pass clock_report     slow 1.316 to 1.931 ns, skew 0.615 ns; fast 0.585
                         to 0.903 ns, skew 0.319 ns (limits 3.5 and 0.7 ns),
                         the same in func, shift and bist
   pass xcheck
   FAIL signoff_run      (section 3)
   pass ir_map           VDD 3.82 mV (0.32%), VSS 3.75 mV (0.31%)
   pass views            VIEWS PASS: 13 views in build/views
   pass views_check      VIEWS CHECK PASS: 13 sessions

3 Sign-off verdict
==================

.. code-block:: text

   PASS  design, size, structure, antenna, placement, equiv, bench,
         crossings (12 of 12), parasitics, corners, grid (11 of 11),
         exceptions, constrained, clocks, sdc, coverage, macros, power,
         gatesim (22 of 22), rtl (7 of 7), ir, mutants, goals (8 of 8)
   FAIL  slack   setup/func/slow_1p08V_125C: -0.5063 ns,
                 u_core.u_viterbi.u_acs_array.slot_cycle[6]$_DFFE_PN0P_/Q to
                 u_core.u_viterbi.u_acs_array.butterfly[6].high_choice[20]$_DFFE_PN1P_/D;
                 62 of 12357 endpoints miss, by 12.95 ns in all (bist the same)
   OPEN  electrical  slew: _51593_/B1 2.932 ns, _51592_/Y 2.93 ns (at most 2.507)
   FAIL  routing rules/Min_Area/Metal2: 16981, Metal3: 1910, Metal4: 510;
                 rules/Metal_Spacing/Metal2: 3; shorts: VDD to VSS on Metal4
                 at 705.120 1202.040 um; top_layer: 53 nets above Metal5
                 note: no wire has a patch: extract_parasitics drops them
   FAIL  lvs     shorts: VDD [_28154_/VDD (1653.84, 773.01)] with VSS
   OPEN  drc     M2.d 35035, M3.d 3919, M4.d 1024, M2.a 3, M2.b 4,
                 metal4_drw_Offgrid 60, metal4_filler_Offgrid 8
   SIGNOFF FAIL roscoff (not signed off): 23 passed; failed: routing, lvs,
                slack; open: drc, electrical

The two OPEN checks printed as open because the old pending rows
(``electrical:*``, ``drc:rule/*``) still covered them; their misses are new
and are now rows of their own. GFil.g, the GatPoly density of ``signoff-2``,
no longer fails: the fill step printed GatPoly 17.6% and Activ 37.7%.

4 Before and after
==================

The table below sets the figures of this run against ``signoff-2``.

====================================  ========================  =====================
Figure                                signoff-2                 signoff-3
====================================  ========================  =====================
Setup slack, worst mode and corner    +0.120 ns (RXFB1          -0.506 ns (ACS array,
                                      A_DOUT[31])               slow)
Hold slack, worst                     +0.084 ns (fast)          +0.044 ns (fast)
RXFB1 A_DOUT[31] load                 119.7 fF (limit 64)       passes
RXFB1 A_BIST_DIN[31:30] slew          0.714 ns (limit 0.595)    passes
Clock skew, project (slow, fast)      0.704, 0.322 ns           0.615, 0.319 ns
Clock insertion, slow, latest sink    1.875 ns                  1.931 ns
Clock pin slew, typical               108 ps                    65 ps
Power in the workload window          66.1 mW                   65.6 mW
Standard-cell area                    737,762 um2               747,587 um2
Global-route overflow                 0                         0
Router markers after the ECO          0                         19,404
GatPoly density (GFil.g)              under 15%                 passes (17.6%)
====================================  ========================  =====================

5 IR drop before and after the hot-spot straps
==============================================

The worst static drop per rail at 1.2 V is listed below, over the die and
inside the boxes that hold the middle 90% of the correlator bank's and of
the ACS array's and traceback's cells (``make ir_map``, from the pin
voltages of the sign-off check ``ir``). The maps ``ir-signoff-2.png`` and
``ir-signoff-3.png`` share a scale up to the 1.6% limit (19.2 mV), and
``ir-signoff-2-hotspot.png`` and ``ir-signoff-3-hotspot.png`` share one up
to 5.3 mV, the worst drop of the two runs. The figures rest on the SRAMs'
Liberty models and are estimates.

======  ===========  ==========================================  ==========================================
Rail    Region       signoff-2, worst and pin                    signoff-3, worst and pin
======  ===========  ==========================================  ==========================================
VDD     die          3.80 mV, FILLER_197_1256 (982.8, 1122.7)    3.82 mV, FILLER_251_1719 (1205.0, 1326.8)
VDD     correlators  3.80 mV, FILLER_197_1256 (982.8, 1122.7)    3.57 mV, FILLER_253_1317 (1012.8, 1334.3)
VDD     ACS, TB      3.42 mV, FILLER_283_2107 (1391.5, 1447.7)   3.46 mV, FILLER_309_2112 (1393.9, 1546.0)
VSS     die          5.30 mV, gen_group_gate[1] u_cell_18        3.75 mV, FILLER_386_2017 (1348.8, 1837.1)
                     (1063.2, 1844.3)
VSS     correlators  5.30 mV, the same pin                       3.53 mV, FILLER_456_931 (827.0, 2101.7)
VSS     ACS, TB      3.32 mV, FILLER_312_2257 (1463.3, 1557.4)   3.75 mV, FILLER_386_2017 (1348.8, 1837.1)
======  ===========  ==========================================  ==========================================

The worst VSS pin of ``signoff-2`` sat on a rail under a buf_16 and two
buf_8 clock buffers side by side; with the straps and the padded clock
buffers the VSS worst fell from 5.30 to 3.75 mV. The placement moved with
the floorplan, so the hot-spot boxes are not the same boxes in both runs.
The one VDD-to-VSS short of this run (section 7) lies in a strap; the ir
check analyses each rail alone and does not see it.

6 Memory BIST and workload on the final netlist
===============================================

The check ``gatesim`` ran every bench run on the final netlist from four
start states (22 of 22 items passed). In ``+test=bist`` the bench starts the
March C- BIST during full traffic, reads ``BIST_STATUS`` and expects 0x1
(done, no failing macro among the seven), and fails otherwise. These lines
are from the final netlist, start state seed1:

.. code-block:: text

   STEP  bist/BIST during traffic at 200008.9 ns
   NOTE  bist/BIST during traffic at 314008.2 ns: BIST took 10262 cycles
   STEP  bist/traffic after BIST at 360644.5 ns
   NOTE  bist/traffic after BIST at 823195.0 ns: turnaround 10 cycles (after BIST)
   STEP  bist/BIST idle at 840715.0 ns
   BENCH PASS

The power-virus run ``+test=workload`` on the final netlist, seed1:

.. code-block:: text

   FIGURE workload_cycles 47218
   FIGURE virus_start_ns 298440.0
   FIGURE virus_end_ns 449360.0
   FIGURE acq0_access_percent 13.6
   FIGURE acq1_access_percent 13.6
   FIGURE tb_access_percent 98.1
   FIGURE rxfb0_access_percent 0.4
   FIGURE rxfb1_access_percent 0.3
   FIGURE txfb0_access_percent 13.5
   FIGURE txfb1_access_percent 11.5

7 Diagnosis and the fixes that followed
=======================================

- Setup and slew (ACS array). 447 of the ACS array's 608 flip-flops were
  placed in the channel above TB, which this floorplan opened, and the rest
  below it; the loop's nets cross TB around its ends, where Metal5 over TB
  runs the wrong way. The worst path carries 197 fF on a single-load wire
  and 240 fF on a mux output. The flow's ECO read +0.086 ns after its
  sizing, because it extracted at nominal capacitance while sign-off takes
  1.12 times that at the slow corner. Fixes: the channel above TB is kept
  for routing except four rows under the RXFB pins (6e34521); the ECO
  extracts each corner at sign-off's scaling (4dee200), and on this run's
  routed database it then reads -0.506 ns on the same path.
- Minimum area and spacing (routing, drc). The ECO stage extracted inside
  the router's session, and extraction drops the router's patches from the
  database it runs on. Fix: the extraction runs in its own session on a
  written copy (4dee200).
- Short (routing, lvs). The strap script collected every upright
  TopMetal1 box inside the core's x range as a mesh stripe, including a VSS
  pad strap at x 690 to 710 um below the core, and laid a VDD strap 5 um
  beside it, on the VSS stripe at x 702.68 to 706.68 um and through its via
  stack. Fix: only stripes that cross the whole core are taken (4dee200).
- Offgrid Metal4 (drc): 68 markers where straps end along y 2203.7 to
  2204.2 um between x 860 and 1010 um. The straps are placed on the global
  placement, and the box edge came from cells not yet on the rows: a strap
  ended at y 2203.688 um, off the 5 nm grid. Fix: the box edges are snapped
  to the rows (4fa5f03); on the global placement of trial
  ``fp2`` no strap coordinate is then off the grid.

Trial ``fp2`` (``trial-fp2.rst``) ran the first two fixes from the
floorplan to detailed routing.

8 Not checked or not run
========================

- The commits after 480add6 have no sign-off run.
- The testbench of 836499a (directed tests for survivors 103, 104 and
  ``CODE_SLEW`` bit 8) was run with ``--only lock,design,bench,coverage,
  mutants`` (27 of 30 and 18 of 20 caught), not in a full sign-off run, and
  its longer decoder run was not run on the gate-level netlists.
- The M2.a and M2.b markers at SRAM pin edges are taken to share the patch
  cause; they were not traced one by one.
