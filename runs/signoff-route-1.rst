.. ============================================================================
.. signoff-route-1.rst
.. Sign-off checks on the route-1 layout, before the first full run
.. ============================================================================

========================================================
Run record: sign-off checks on the route-1 layout
========================================================

The layout of run ``route-1`` (``route-1.rst``) was put through every check of
``signoff run signoff/roscoff.toml`` except ``lock``, ``bench``, ``coverage``
and ``mutants`` (which CI runs on every commit), with ``--only`` and 6 cores,
on the configuration of commit 12ade69. The run is therefore no sign-off
(verdict PARTIAL). It was made to find every kind of miss before the first
full ``make signoff``, and each fix below went into that run.

1 Results
=========

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 93 s
   FAIL  crossings    3 of 6 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 248 s
   FAIL  electrical   4 of 28 items passed, 250 s
   FAIL  slack        50 of 57 items passed, 262 s
   PASS  corners      15 of 15 items passed, 266 s
   PASS  grid         11 of 11 items passed, 278 s
   PASS  macros       11 of 11 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 601 s
   FAIL  clocks       18 of 21 items passed, 602 s
   PASS  constrained  26 of 26 items passed, 603 s
   PASS  sdc          33 of 33 items passed, 695 s
   FAIL  routing      3 of 5 items passed, 744 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  ir           2 of 2 items passed, 923 s
   PASS  gatesim      22 of 22 items passed, 957 s
   FAIL  lvs          24 of 25 items passed, 2185 s
   FAIL  rtl          4 of 6 items passed, 2645 s

2 Misses, causes and fixes
==========================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check and tool line
     - Cause
     - Fix (commit)
   * - ``slack``: ``hold/shift/slow_1p08V_125C: -1.2772 ns ... adc_i[0] to
       ...front_q[23]$_DFF_PN0_/SCD; 29 of 17493 endpoints miss``
     - The shift constraints let the tester change its inputs at the clock
       edge, 0 ns, and the clock reaches the flip-flops 1.9 ns later.
     - The tester changes inputs 5 to 10 ns after the edge
       (``doc/interface.rst``, design review C3) (12ade69)
   * - ``slack``: ``setup/func/slow_1p08V_125C: -0.22667 ns,
       u_core.u_rxfb1.u_macro/A_DOUT[19] to
       u_core.rxfb1_bist_dout[19]$_DFFE_PN0P_/D``; ``hold/func/fast:
       -0.001451 ns`` into ``u_rxfb1`` ``A_DIN[26]``
     - The repair margins (0.10 ns setup, 0.05 ns hold) were smaller than
       what routing and extraction took away.
     - Margins 0.25 ns and 0.10 ns (12ade69)
   * - ``electrical``: ``slew ... pad_test_mode/p2c 2.533 ns (at most
       1.2)``, 61 pins
     - ``test_mode`` is held at 0 by case analysis in the flow, so the
       resizer never buffered its 139 pins.
     - ``place_repair.tcl`` repairs that net with the case analysis lifted
       (5c7c547)
   * - ``electrical``: ``capacitance ... u_core.u_rxfb0.u_macro/A_DOUT[30]
       96.77 fF (at most 64)``, ``rxfb0_bist_dout[23] ... 326.9 fF (at most
       300)``
     - Extracted wire capacitance above the global-route estimate.
     - ``CAP_MARGIN`` 30 and ``SLEW_MARGIN`` 20 (5c7c547)
   * - ``electrical``: ``fanout ... clkbuf_0_u_core.spi_clock/X 16 (at most
       8)`` and two correlator clock roots
     - The tree builder's first buffer below a small tree drives all its
       leaf buffers.
     - Tree buffers over eight loads get twins on their input net
       (``clock_taps.tcl``, 5c7c547)
   * - ``clocks``: ``slew/func/typ_1p20V_25C: 210.71 ps (at most 150),
       u_core.rxfb0_bist_dout[31]$_DFFE_PN0P_/CLK; 75 of 5641 pins over``
     - Leaf clusters beside TB spanned up to 280 um, across the macro.
     - Leaves at most 80 um across (``CTS_CLUSTER_DIAMETER``, 5c7c547)
   * - ``routing``: ``shorts: VDD to VSS on TopMetal1 at 504.000 2451.000
       um``; ``lvs``: ``shorts: VDD [_28037_/VDD] with VSS [_28037_/VSS]``
     - The supply pad straps reached 40 um into the pads, across the pads'
       own IO ground bus on TopMetal1.
     - Straps overlap only the pads' 3 um core pin band (1962455)
   * - ``routing``: ``top_layer: 53 nets above Metal5: adc_i[0] on TopMetal2
       at 105.000 1601.000 um ...``
     - The 53 signal ports are pins on the bond pads, which are TopMetal2 by
       construction; no signal wire lies above Metal5.
     - None in the design. Listed as a ``tool:`` item;
       ``tests/check_layers.tcl`` stands in (1962455)
   * - ``crossings``: ``192 crossings with no [[crossing]] entry``
     - No entries yet.
     - ``[[crossing]]`` entries for ``epoch_in``, the SPI toggles, the held
       request and read words and ``rst_n`` (12ade69, d28ed3b); 12 of 12
       items pass on this netlist
   * - ``rtl``: ``registers: 901 of 5773 registers' next states differ from
       the RTL``; ``macros: 250 of 1230 macro inputs differ``; ``note: 170
       registers of the RTL have no partner``
     - Synthesis merges 170 registers into equal ones (sign-extension bits of
       the loop filters, BIST data bits, the correlators' shift strobe
       delays). Their fan-out was compared from start states in which the
       merged bits differ.
     - See section 3
   * - ``drc``: ``rule/M1Fil.h: 2``, ``M2Fil.h: 7``, ``M3Fil.h: 7``,
       ``M4Fil.h: 6``, ``M5Fil.h: 1`` (25% of metal in any 800 um square)
     - The kit's metal fill (1 um and 4 um squares, 2 um apart) fits few
       shapes between routed wires: Metal2 held 14% of wires and 2% of fill
       in the core's windows.
     - The project's own Metal1-5 fill in ``flow/gds_fill.py`` (5ba0d9f,
       38961d1, 4a04dcc; trials in section 4)
   * - ``drc``: ``rule/Pad.kR: 10092``, ``rule/Pad.gR: 1482`` (TopVia2 under
       the pad opening, a recommendation of the kit)
     - The pad strap grid puts a 70 um TopVia2 array in each supply bond pad.
     - Removing the arrays (c4b05cc) cut the supply nets from their bond-pad
       terminals (PSM-0069 in the flow); restored in 38961d1, still open

3 The rtl check
===============

``equiv`` proves the final netlist equal to the synthesised one, and
``gatesim`` passes all eleven bench runs on both netlists from three random
starts and from all ones, so the netlist does what the RTL does from reset.
The ``rtl`` check compares register by register from matching start states,
and the 170 registers that synthesis merged have no partner, so their copies
in the RTL start free. The points listed as differing (99) or unmatched
(802 registers, 250 macro pins) in the check's ``points.txt`` are all in the
fan-out of merged registers: the carrier and code loop filters, the
correlators' front registers (behind the merged shift strobe delays), the
Viterbi branch metrics (behind the merged encoder symbol bits), the
turnaround and the SRAMs' BIST data inputs. The 136 undecided points (mixer
and turnaround products) rest on the check's random runs.

Synthesis now marks every register keep, and ``mbist`` holds its data
background in one flip-flop (43de0fd, design review C4). On the floorplan
netlist of that commit ``rtl`` passed 7 of 7 items (112 of 18,328 compare
points on random cycles, all in the mixer products) and ``equiv`` 6 of 6.
Listing the 170 registers under ``[[retimed]]`` instead had changed nothing
(901 registers still failed).

4 Metal fill trials
===================

Each trial filled the route-1 GDS with ``flow/gds_fill.py`` and ran the kit's
density deck and its metal filler table (``ihp-sg13g2.drc`` with
``tables=metalnfiller``) with KLayout.

=========  ==========================================  ====================================================
Commit     Fill                                        Kit's decks
=========  ==========================================  ====================================================
5ba0d9f    3 um squares, 4.0 um pitch everywhere       M4.k (Metal4 60.03%, at most 60%), M5.k; MFil.c 306
                                                       markers at the pad ring's 45-degree corners
38961d1    whole rectangles only; 4.0 um core, 4.6     MFil.c clean; M2.j (Metal2 31.20%, at least 35%),
           um outside                                  M2Fil.h 5 and M3Fil.h 1 windows
4a04dcc    opening of 0.5 um, cut back to the free     density deck clean: Metal1 40.9%, Metal2 39.3%,
           area; Metal2 3.6 um core, 4.0 um outside    Metal3 51.2%, Metal4 56.1%, Metal5 58.1%
=========  ==========================================  ====================================================

The filler table was not run on the last trial; the full ``drc`` check of
run ``signoff-1`` judges it.
