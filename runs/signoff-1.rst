.. ============================================================================
.. signoff-1.rst
.. First make signoff of the frozen RTL from a clean checkout
.. ============================================================================

===============================================================
Run record: signoff-1, make signoff of the frozen RTL
===============================================================

Run ``signoff-1`` was ``make signoff`` on a clean clone of commit 38961d1, the
frozen RTL with the outline of the freeze (die 2,312.64 x 2,760 um, 6.383
mm2). The clone was brought to 4a04dcc before its GDS step (the metal fill
script only), and the flow stopped in its final report with PSM-0069 (VDD
connectivity). With 1add9d6, which leaves that analysis to sign-off, the same
build resumed at the final report and ran to the verdict. Everything up to
routing is thus the build of 38961d1, whose flow files equal those of
1add9d6.

1 The project's checks
======================

.. code-block:: text

   pass check_floorplan  utilization 52.0% (cells 683,345 um2, macros
                         934,277 um2, core 3,110,880 um2), 73 pads on their sides
   pass check_layers     no signal wire or via above Metal5; 53 port pins
                         above Metal5, all on bond pads
   pass scan_sim_final   chains of 1430, 1429, 1429 and 1429 flip-flops, 1450
                         shifts each way at 50 ns, captured data equal from 3
                         random starts
   FAIL clock_report     func slow clk: first 1.233 ns, last 2.522 ns, skew
                         1.289 ns (limit 0.7); fast: 0.540 to 1.086 ns, skew 0.546
   pass xcheck
   FAIL ir_map           no VDD pin voltages (the check ir stopped)

2 Sign-off verdict
==================

.. code-block:: text

   PASS  design, size, structure, placement, equiv, antenna, bench,
         crossings (12 of 12), parasitics, corners, macros, constrained,
         exceptions, sdc, power, gatesim, coverage, rtl (7 of 7), mutants, goals
   FAIL  grid         connected/VDD: 2000 pins and shapes are cut off
   FAIL  electrical   slew: _53403_/A1 4.167 ns (at most 2.507), 24 pins;
                      capacitance: u_core.u_tb.u_macro/A_DOUT[40] 107.3 fF (at most 64)
   FAIL  slack        setup/func/slow_1p08V_125C: -2.0175 ns,
                      u_core.u_viterbi.u_traceback.trace_state[2] to trace_state[0]
   FAIL  clocks       slew/func/typ_1p20V_25C: 220.06 ps (at most 150), 78 of 5717 pins
   FAIL  routing      shorts: VDD to VSS on TopMetal1 at 499.000 2442.500 um;
                      top_layer: 53 nets above Metal5 (the bond-pad port pins)
   ERROR ir           drop/VDD: VDD is not in one piece; see the check grid
   FAIL  lvs          opens: VDD is in 2 pieces; shorts: VDD with VSS
   FAIL  drc          M2Fil.a1 419, M2Fil.a2 347, M2Fil.b 907, M3Fil.a1 142,
                      M3Fil.b 25, M4Fil.a1 24, M4Fil.b 7, M5Fil.a1 2
   ERROR record       runs/signoff.csv has no row for roscoff
   SIGNOFF FAIL roscoff (not signed off): 20 passed
   figures: die_area_um2=6.3829e+06 core_area_um2=3.1109e+06
            cell_area_um2=7.4041e+05 power_mw=65.62 hold_slack_ns=0.038

Every miss stands in ``signoff/pending``. ``lock`` was not applicable in the
clone's folder (no locked copy beside it); CI runs it on every commit.

3 Diagnosis
===========

- Supply pad straps (grid, ir, routing shorts, lvs): the pads stand mirrored
  in the ring, so a pad's VSS bus (TopMetal1) runs along its core edge and the
  VDD band lies 20 um further in. The 40 um straps of route-2 reached VDD
  across the VSS bus (the short), and the 3 um straps of 1962455 touch only
  the VSS bus (the short stays, and VDD is cut off). The fix is a strap that
  changes to TopMetal2 before the pad, where the pad has no shape below its
  VDD band.
- Metal fill (drc): the squares of the core grid (3.6 um pitch on Metal2) and
  of the periphery grid (4.0 um) meet at the core edge and merge into shapes
  too wide, too narrow or too close; the opening also leaves thin pieces
  beside wires. The two grids need a gap between them and each piece a width
  check of its own.
- Setup, slew and SRAM loads: one traceback path misses by 2.0 ns on a net
  with 4.17 ns of slew, and TB's outputs drive up to 107 fF; route-2, with
  the same flow before the freeze, met setup everywhere (+0.228 ns). Not yet
  read in detail.
- Clock skew and clock slew: as in route-2 (``route-2.rst``), the SRAM clock
  taps and the leaf slews are tuned on placement wires; the tree is now 1.29
  ns wide at the slow corner.
