.. ============================================================================
.. signoff-11.rst
.. Release record: make signoff of commit f43de8f, release 2.0
.. ============================================================================

==================================================
Run record: signoff-11, release 2.0
==================================================

Run ``signoff-11`` was ``make signoff SIGNOFF_FLAGS=--record
PORT_WINDOWS_RUN=signoff-11`` of commit f43de8f in a clean clone on 15
cores, with the flow's thread count at 8 and the specification's lock
folder beside the clone, so that ``lock`` was judged. It ran from 04:38 to
06:50. The flow and the sealed, filled GDS took until 05:43, and the two
groups of steps then ran side by side. ``make signoff`` exited with 2, for
``clock_report`` and ``clock_slew``, as in ``signoff-10``.

Commit f43de8f removes the supply grid's vias inside the pad ring's cells
(design review D6, ``pad-ring-drc.rst``) and adds ``pad_ring_drc`` and
``pad_ring_drc_bad`` to the steps. Its netlist and placement are those of
``signoff-10``:

.. code-block:: text

   [INFO FLW-0128] Grid vias inside pad ring cells: 18 removed, 2 partly inside kept
   [INFO FLW-0128] Grid vias inside pad ring cells: 480 removed, 2 partly inside kept
   [INFO FLW-0126] 0 repeaters added on 0 tree nets over the limit after global routing
   [INFO FLW-0060] routed, extracted: setup -0.720 ns, hold 0.033 ns

1 Project steps
===============

.. code-block:: text

   pass signoff_run         SIGNOFF OPEN (section 2)
   FAIL clock_report        slow skew 0.842 ns in every mode (1.314 to 2.156 ns)
   pass clock_report_bad    fails at the slow corner of every mode behind clkwire_2
   FAIL clock_slew          slow corner only: pad_clk/p2c and pad_spi_sclk/p2c 188.9 ps
   pass clock_slew_bad      fails on clkpad_clk/X in every mode and corner
   pass port_windows        func, bist and shift
   pass ir_map              VDD 3.67 mV (0.31%), VSS 3.41 mV (0.28%)
   pass views               hand-off views
   pass views_check
   pass check_floorplan     utilization 52.96% with spares, 52.54% without
   pass check_floorplan_bad
   pass check_layers
   pass pad_ring_drc        PAD RING DRC PASS: no marker in the pad ring beyond the
                            kit's cells' own (16 deck runs on 4 sides)
   pass pad_ring_drc_bad    fails with 869 markers on the added Via4 array alone
   pass scan_sim_final      0 flip-flops masked; SRAM pins observed 697 of 697;
                            SRAM requests observed 14 of 14
   pass scan_cut
   pass scan_cut_request
   pass synth_flat_bad
   pass xcheck
   pass release_equiv       14241 of 14268 points proved, 27 unproved at the 7
                            listed registers, which alone differ, 174 s
   pass release_equiv_bad
   pass release_equiv_list_bad

20 of 22 steps passed. The markers that the ring's cells give by
themselves, listed by ``pad_ring_drc`` and not counted: Pad.fR 922 on the
main deck, Pad.d1R 135 and Pad.kR 10,656 on the maximal deck
(``pad-ring-drc.rst`` section 3).

2 Sign-off verdict
==================

.. code-block:: text

   SIGNOFF OPEN roscoff (not signed off): 28 passed; open: routing; not
   applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  routing      4 of 5 items passed
   PASS  slack        57 of 57 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed, 2816 s

The sign-off check's ``drc`` again noted its black boxes (the SRAMs, bond
pads, pads, corners and I/O fillers) as not checked inside, and 906 Pad.fR
markers where a bond pad meets its I/O cell as not counted; it ran 863
KLayout rules and density.

3 Figures
=========

``runs/signoff.csv``, which the run wrote with ``--record``, is byte for
byte the file of ``signoff-10``: setup +0.091 ns (slow), hold +0.041 ns
(fast), 34,937 cells after synthesis, cell area 769,674 um2, wire length
2.556 m, power 65.64 mW in the workload window (an estimate, from the SRAMs'
Liberty). Clock insertion and skew are those of ``signoff-10`` in every mode
and corner, and the flow's final images are byte for byte
``signoff-10.png`` and ``signoff-10-clocks.png``. The static drop moved
with the vias removed at the supply pads, to VDD 3.67 mV (0.31%) and VSS
3.41 mV (0.28%) from 3.71 and 3.44 mV, estimates (``ir-signoff-11.png``,
``ir-signoff-11-hotspot.png``).

4 Misses and what was not checked
=================================

Release 2.0 is not signed off. Its misses, each in ``signoff/pending``, are
those of ``signoff-10``: the ``routing:top_layer`` tool row, the clock skew
at the slow corner (0.842 ns), the slew at the clock pads' own outputs
(188.9 ps), and setup and hold margins below release 1.1's. Releases 1.0
and 1.1 carry the grid scripts that D6 corrects and were not run through
``pad_ring_drc`` (``pad_vias_release_1_1``). The kit's decks were not run
inside the SRAMs.
