.. ============================================================================
.. route-2.rst
.. Second routed layout and its sign-off run
.. ============================================================================

===========================================================
Run record: route-2, the second routed layout and sign-off
===========================================================

Run ``route-2`` was ``make signoff`` on a clean clone of commit 5c7c547: the
outline of 12ade69 (core 1,544.16 x 2,003.40 um, before the RTL freeze), the
shift tester timing, the repair margins, the buffered ``test_mode`` net, the
80 um clock leaves and the clock buffer twins. It ran through the GDS, the
project's checks and the whole sign-off run (8 cores). Its crossing entries
are those of 5c7c547, which ``crossings`` still rejected; d28ed3b mended them
afterwards (``signoff-route-1.rst``). The RTL is that of before the freeze.

1 Verdict and tool lines
========================

.. code-block:: text

   PASS  design, size, structure, equiv, antenna, placement, parasitics,
         slack (57 of 57), grid, corners, constrained, exceptions, sdc,
         macros, bench, coverage, power, gatesim, ir, mutants, goals
   FAIL  crossings    8 of 12 items passed
   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
         u_core.rxfb0_bist_dout[30]$_DFFE_PN0P_/Q 307.9 fF (at most 300)
   FAIL  clocks       18 of 21 items passed
         fail slew/func/typ_1p20V_25C: 181.45 ps (at most 150),
         u_core.u_viterbi.u_traceback.read_index[4]$_DFFE_PN0P_/CLK;
         50 of 5641 pins over
   FAIL  routing      3 of 5 items passed
         fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 498.000 2451.000 um
         fail top_layer: 53 nets above Metal5: adc_i[0] on TopMetal2 ...
   FAIL  lvs          24 of 25 items passed
         fail shorts: VDD [_28037_/VDD (1524.72, 780.57)] with VSS [...]
   FAIL  rtl          4 of 6 items passed (901 registers, 250 SRAM pins)
   FAIL  drc          3 of 10 items passed
         M1Fil.h 2, M2Fil.h 7, M3Fil.h 7, M4Fil.h 6, M5Fil.h 2 windows;
         Pad.gR 1482, Pad.kR 10092 markers
   ERROR record       runs/signoff.csv has no row for roscoff
   SIGNOFF FAIL roscoff (not signed off): 21 passed

The project's checks: ``check_floorplan``, ``scan_sim_final`` and ``xcheck``
passed; ``clock_report`` failed (below).

2 Figures
=========

=================================  ======================  =====================
Figure                             Slow                    Fast
=================================  ======================  =====================
Setup WNS, func                    +0.452 ns               +0.228 ns
Hold WNS, func                     +0.156 ns               +0.041 ns
Hold WNS, shift                    +0.273 ns               +0.092 ns
Clock insertion (project's script) 1.929 ns                0.912 ns
Clock skew (project's script)      0.721 ns (limit 0.7)    0.349 ns
Clock pin slew (sign-off, typical) 181 ps (limit 150)
Power, workload window (typical)   64.5 mW
Static drop VDD / VSS              0.37% / 0.35% (4.40 / 4.22 mV), limit 1.6%
=================================  ======================  =====================

3 Power-virus IR map
====================

.. image:: ir-route-2.png

``make ir_map`` drew the map from the pin voltages of the check ``ir``
(workload ``+test=workload`` from 298,440 to 449,360 ns, typical corner, fed
at the six VDD and six VSS pads): VDD on the left, VSS on the right, one
colour scale from no drop (blue) to the 1.6% limit (red, 19.2 mV). It is the
map before any hot-spot fix.

.. code-block:: text

   VDD: 149809 pins, worst drop 4.40 mV (0.37% of 1.2 V, limit 1.6%) at
        (1478.2, 1832.8) um on clkbuf_7_84_0_core_clk_regs/VDD (Metal1)
   VSS: 149802 pins, worst drop 4.22 mV (0.35% of 1.2 V, limit 1.6%) at
        (1079.3, 1844.6) um on FILLER_388_1457/VSS (Metal1)

The worst pins lie in the rows just south of TB, where the ACS array and
traceback sit and the TopMetal mesh is interrupted by the macro. The SRAMs'
share of the power (4.8 mW) rests on their Liberty tables, an abstract model,
so the power and drop figures are estimates.

4 Diagnosis
===========

- Skew: the earliest sink is RXFB0's clock pin at 1.208 ns against a target
  of 1.805 ns estimated at the tree. Its tap is a 1 mm wire from a level-one
  node, and the placement estimate of that wire is 0.6 ns slower than the
  routed and extracted one. Not yet mended.
- Clock slew: 50 flip-flop clock pins of leaves around TB see 150 to 181 ps
  at the typical corner after routing, although the tree hook strengthened
  every leaf over 150 ps at the slow corner on placement wires. Not yet
  mended.
- The VDD-to-VSS short: see ``signoff-1.rst``, section 3.
