.. ============================================================================
.. signoff-5.rst
.. Release record: make signoff of commit 781e413
.. ============================================================================

==================================================
Run record: signoff-5, release 1.0
==================================================

Run ``signoff-5`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 781e413, with no file brought forward during the run. It
started at 04:47 and took 170 min on 8 threads, 61 of them in
``signoff run``. It wrote ``runs/signoff.csv``. Its routed layout is
``signoff-5.png`` and its IR maps are ``ir-signoff-5.png`` and
``ir-signoff-5-hotspot.png``. The commits after 781e413 change documents,
run records and ``make port_windows`` only, so they build the same results.

1 Changes against signoff-4
===========================

Run ``signoff-4`` (``signoff-4.rst``) was the same design with the ECO stage
of 0f5e6b1. This run's ECO stage (d2a7cbe, 781e413) repairs setup by sizing
alone, repairs hold with delay buffers, puts a buffer beside each input pad
whose core-side slew is over 90% of its limit, and routes and extracts each
round again at sign-off's scaling. ``signoff/pending`` keeps only the
``routing:top_layer`` tool row. Everything before the ECO is the same as in
``signoff-4``, and the flow reproduced it exactly at 8 threads:

.. code-block:: text

   [INFO FLW-0060] routed, extracted: setup -0.072 ns, hold -0.018 ns
   [INFO FLW-0065] pad_test_mode/p2c: 1.328 ns of slew
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0063] after ECO round 1: setup 0.156 ns (was -0.072), hold -0.125 ns (was -0.018)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0063] after ECO round 2: setup 0.156 ns (was -0.072), hold 0.036 ns (was -0.018)

2 The project's checks
======================

Every project check in ``build/signoff/summary.txt`` passed.

.. code-block:: text

   pass check_floorplan  utilization 52.1%, cells over free rows 34.6%; every
                         signal pin of the seven SRAMs has a cell within 60 um
   pass check_layers     53 port pins above Metal5, all on bond pads
   pass scan_sim_final   chains of 1430, 1429, 1429 and 1429 flip-flops, no X
                         or Z captured, 256 bits from SRAM outputs unjudged
   pass clock_report     slow 1.377 to 1.875 ns, skew 0.497 ns; fast 0.626
                         to 0.898 ns, skew 0.272 ns (limits 3.5 and 0.7 ns),
                         the same in func, shift and bist
   pass xcheck
   pass signoff_run      SIGNOFF OPEN (section 3)
   pass ir_map           VDD 4.09 mV (0.34%), VSS 3.95 mV (0.33%)
   pass views            VIEWS PASS: 13 views in build/views
   pass views_check      VIEWS CHECK PASS: 13 sessions

Global-route overflow was 0 on every layer.

3 Sign-off verdict
==================

The sign-off lines, cut to their figures:

.. code-block:: text

   PASS  design, size, structure, antenna, placement, equiv, grid (11 of 11),
         bench (15 of 15), parasitics, electrical (28 of 28), corners,
         slack (57 of 57), crossings (12 of 12), exceptions, constrained,
         clocks (21 of 21), sdc, coverage, macros, gatesim (22 of 22), power,
         rtl (7 of 7), ir, mutants, lvs (25 of 25), drc, goals (8 of 8)
   OPEN  routing  4 of 5 items passed
         fail top_layer: 53 nets above Metal5: adc_i[0] on TopMetal2 at
         105.000 1601.000 um, ... [open: tool: the 53 signal ports are pins on
         the bond pads, which are TopMetal2 by construction, ...]
   SIGNOFF OPEN roscoff (not signed off): 27 passed; open: routing; not
                applicable: lock, frozen, rebuilt, levels, faults, record

The worst slacks were setup +0.164 ns (fast corner, the ``adc_strobe``
input; +0.176 ns at the slow corner, in the code tracking loop) and hold
+0.046 ns (slow corner, RXFB0 ``A_DIN[5]``, an estimate from the SRAM's
Liberty hold time). Coverage was 99.4% of lines and 98.9% of branches, and
the mutants 27 of 30 and 18 of 20, with survivors 1, 10, 31, 92 and 101, the
same as in ``signoff-4``. The drc check left out 906 markers inside black
boxes, where a bond pad meets its I/O cell (Pad.fR rules). ``lock`` had no
locked files to compare beside the clone; ``signoff run --only lock`` in the
project's own working tree passed (2 of 2) on the same limits files.

4 Before and after
==================

The table below sets the figures of this run against ``signoff-2``, the
last run before the floorplan rework and the hot-spot straps, and against
``signoff-4``.

====================================  =====================  =====================  =====================
Figure                                signoff-2              signoff-4              signoff-5
====================================  =====================  =====================  =====================
Setup slack, worst mode and corner    +0.120 ns              -0.088 ns              +0.164 ns
Hold slack, worst mode and corner     +0.084 ns              -0.018 ns              +0.046 ns
Slew misses                           RXFB1 pins             ``test_mode`` pad      none
Clock skew, project (slow, fast)      0.704, 0.322 ns        0.496, 0.272 ns        0.497, 0.272 ns
Clock insertion, slow, latest sink    1.875 ns               1.874 ns               1.875 ns
Clock pin slew, typical               108 ps                 130 ps                 130 ps
Port register offset from the mean    0.238 ns               0.193 ns               0.193 ns
Power in the workload window          66.1 mW                64.5 mW                64.5 mW
Standard-cell area                    737,762 um2            742,327 um2            742,549 um2
Global-route overflow                 0                      0                      0
Routing markers (sign-off)            0                      0                      0 (tool row aside)
DRC markers                           GFil.g                 0                      0
LVS                                   clean                  clean                  clean
IR drop, worst rail                   5.30 mV (0.44%)        4.09 mV (0.34%)        4.09 mV (0.34%)
====================================  =====================  =====================  =====================

5 IR drop before and after the hot-spot straps
==============================================

The worst static drop per rail at 1.2 V is listed below, over the die and
inside the boxes that hold the middle 90% of the correlator bank's and of
the ACS array's and traceback's cells (``make ir_map``, from the pin
voltages of the sign-off check ``ir``). ``signoff-2`` had no Metal4 straps;
this run has the straps over both hot spots and the padded clock buffers.
The maps ``ir-signoff-2.png`` and ``ir-signoff-5.png`` share a scale up to
the 1.6% limit (19.2 mV), and ``ir-signoff-2-hotspot.png`` and
``ir-signoff-5-hotspot.png`` share one up to 5.3 mV, the worst drop of the
two runs. The figures rest on the SRAMs' Liberty models and are estimates.

======  ===========  ==========================================  ==========================================
Rail    Region       signoff-2, worst and pin                    signoff-5, worst and pin
======  ===========  ==========================================  ==========================================
VDD     die          3.80 mV, FILLER_197_1256 (982.8, 1122.7)    4.09 mV, hold6598 (1293.8, 1651.5)
VDD     correlators  3.80 mV, FILLER_197_1256 (982.8, 1122.7)    3.48 mV, FILLER_205_1278 (995.0, 1152.9)
VDD     ACS, TB      3.42 mV, FILLER_283_2107 (1391.5, 1447.7)   3.45 mV, FILLER_275_2004 (1342.1, 1417.5)
VSS     die          5.30 mV, gen_group_gate[1] u_cell_18        3.95 mV, FILLER_332_1181 (947.0, 1633.0)
                     (1063.2, 1844.3)
VSS     correlators  5.30 mV, the same pin                       3.95 mV, FILLER_332_1181 (947.0, 1633.0)
VSS     ACS, TB      3.32 mV, FILLER_312_2257 (1463.3, 1557.4)   3.23 mV, FILLER_333_2045 (1361.8, 1640.5)
======  ===========  ==========================================  ==========================================

The VSS worst over the die fell from 5.30 to 3.95 mV. The VDD worst rose
from 3.80 to 4.09 mV and moved out of both hot-spot boxes, to a hold buffer
between them at (1293.8, 1651.5) um. The placement moved with the floorplan,
so the hot-spot boxes are not the same boxes in both runs.

6 Memory BIST and workload on the final netlist
===============================================

The check ``gatesim`` ran every bench run on the final netlist from four
start states (22 of 22 items passed). In ``+test=bist`` the bench starts the March C-
BIST during full traffic, reads ``BIST_STATUS`` and expects 0x1 (done, no
failing macro among the seven), and fails otherwise. These lines are from
the final netlist, start state seed1:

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

7 Not checked or not run
========================

- Hold at the SRAMs' data inputs (the worst hold paths, +0.046 ns at the
  slow corner) rests on the SRAMs' Liberty hold times, and power and IR
  drop on their Liberty power; those figures are estimates.
- The clock pin slew rose from 65 ps in ``signoff-3`` to 130 ps at a
  correlator tap flip-flop; it passes (at most 150 ps), and its cause was
  not traced.
- The ``routing:top_layer`` row was tried again with ``signoff`` 1.6d and
  stays a ``tool:`` row; ``make check_layers`` stands in for it.
- The ECO stage's first round made hold worse (-0.125 ns) before its second
  round repaired it: hold buffers on shared nets change their neighbours'
  delays in ways that its estimate does not see. The stage has no bound on
  that beyond its three rounds.
