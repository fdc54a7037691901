.. ============================================================================
.. signoff-12.rst
.. Release record: make signoff of commit 21bfda4, release 2.0
.. ============================================================================

==================================================
Run record: signoff-12, release 2.0
==================================================

Run ``signoff-12`` was ``make signoff SIGNOFF_FLAGS=--record
PORT_WINDOWS_RUN=signoff-12`` of commit 21bfda4 in a clean clone on 15
cores, with the flow's thread count at 8 and the specification's lock
folder beside the clone, so that ``lock`` was judged. It ran from 11:10 to
13:27. The flow and the sealed, filled GDS took until 12:14, and the two
groups of steps then ran side by side. ``make signoff`` exited with 2, for
``clock_report`` and ``clock_slew``, as in ``signoff-11``.

Commit 21bfda4 holds the RTL of commit 91d47b7, whose register file masks
the eight interrupt events from the datapath with ``datapath_reset``
(design review D7), the bench step "soft reset at S(e')", the proof's list
with ``irq_events``, and the timing ECO's buffer for weak drivers of long
nets (``runs.rst`` note 10). The RTL change moved synthesis (34,772 cells
after synthesis, 34,937 before) and so the whole layout. The flow's lines:

.. code-block:: text

   [INFO FLW-0128] Grid vias inside pad ring cells: 18 removed, 2 partly inside kept
   [INFO FLW-0128] Grid vias inside pad ring cells: 469 removed, 2 partly inside kept
   [INFO FLW-0126] 0 repeaters added on 0 tree nets over the limit after global routing
   [INFO FLW-0060] routed, extracted: setup -1.340 ns, hold 0.033 ns
   [INFO FLW-0065] pad_adc_i_8/p2c: 1.101 ns of slew
   [INFO FLW-0066] _40940_/Y (sg13g2_o21ai_1): 3.339 ns of slew on a path that misses the setup margin
   [INFO FLW-0063] after ECO round 1: setup 0.131 ns (was -1.340), hold 0.011 ns (was 0.033)
   [INFO FLW-0121] no gate pin over the antenna ratio, 2 diodes added

Global routing had ended with that one endpoint, ``rxfb1_bist_dout[3]``,
at -1.019 ns after repair, and detailed routing was started on it; the ECO
is what closed it.

1 Project steps
===============

.. code-block:: text

   pass signoff_run         SIGNOFF OPEN (section 2)
   FAIL clock_report        slow skew 0.989 ns in every mode (1.291 to 2.280 ns)
   pass clock_report_bad
   FAIL clock_slew          slow corner only: pad_spi_sclk/p2c 188.9 ps, pad_clk/p2c 188.8 ps
   pass clock_slew_bad
   pass port_windows        func, bist and shift
   pass ir_map              VDD 3.67 mV (0.31%), VSS 3.37 mV (0.28%)
   pass views               hand-off views
   pass views_check
   pass check_floorplan     utilization 52.94% with spares, 52.51% without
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
   pass release_equiv       14241 of 14276 points proved, 35 unproved at the 8
                            listed entries, which alone differ, 187 s
   pass release_equiv_bad
   pass release_equiv_list_bad

20 of 22 steps passed.

2 Sign-off verdict
==================

.. code-block:: text

   SIGNOFF OPEN roscoff (not signed off): 28 passed; open: routing; not
   applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 746 s
   OPEN  routing      4 of 5 items passed, 867 s
   PASS  antenna      1 of 1 items passed, 946 s
   PASS  bench        16 of 16 items passed, 1378 s
   PASS  gatesim      24 of 24 items passed, 1843 s
   PASS  lvs          25 of 25 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2253 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2574 s

``routing`` fails only on ``top_layer``, the ``tool:`` row, with the same
53 nets (the bond-pad port pins on TopMetal2); signoff 1.6d judged it again
here. The ``drc`` check again listed its black boxes as not checked inside
and 906 Pad.fR markers where a bond pad meets its I/O cell as not counted.
The survivors of the mutant draw were 1, 11, 13, 28 (all) and 92, 101, 104
(control); ``bench-mutants.rst`` section 7 compares this draw with the
run on commit 30083c4.

3 Figures
=========

``runs/signoff.csv``, which the run wrote with ``--record``:

==============================  ==============  ==============
Figure                          signoff-11      signoff-12
==============================  ==============  ==============
Setup slack (slow, func/bist)   +0.091 ns       +0.131 ns
Hold slack (fast, func/bist)    +0.041 ns       +0.035 ns
Cells after synthesis           34,937          34,772
Cell area                       769,674 um2     769,453 um2
Wire length                     2.556 m         2.558 m
Power, workload window          65.64 mW        65.65 mW
==============================  ==============  ==============

The setup path is a correlator's wiped sample into the tracking
accumulator ``acc_e_i_q[23]``, the hold path ``rxfb0_addr[9]`` into RXFB0
``A_ADDR[9]`` (resting on the SRAM's Liberty hold, an estimate). Power is an
estimate from the SRAMs' Liberty.

Clock insertion and skew on sign-off's extraction, every mode alike: slow
1.291 to 2.280 ns, skew 0.989 ns (limit 0.7 ns); fast 0.543 to 0.989 ns,
skew 0.446 ns. The earliest sink is a clock pin of the correlator bank's
common gate copies (``u_common_gate.u_cell_9``); the latest are the taps of
correlators 11 to 20, the only sinks that a trace of this database at the
slow corner puts above 2.1 ns. Their clock runs from the gate copy
``u_cell_17`` through its leaf buffer and four wire repeaters
(``clkwire_0``, ``clkwire_523``, ``clkwire_1``, ``clkwire_2``). In
``signoff-11`` the skew was 0.842 ns between the same two groups.

Clock slew at the slow corner: the clock pads' own outputs 188.9 and
188.8 ps, every other tree pin at most 141.7 ps (``clkpad_spi_sclk/A``);
typical at most 119.8 ps, fast 76.7 ps.

Static drop: VDD 3.67 mV (0.31%), VSS 3.37 mV (0.28%), estimates
(``ir-signoff-12.png``, ``ir-signoff-12-hotspot.png``). The layout is
``signoff-12.png``, its clock nets ``signoff-12-clocks.png`` (the flow's
final images).

4 Misses and what was not checked
=================================

Release 2.0 is not signed off. Its misses, each in ``signoff/pending``: the
``routing:top_layer`` tool row, the clock skew at the slow corner (0.989
ns), the slew at the clock pads' own outputs (188.9 ps), setup and hold
margins below release 1.1's, and mutant survivors 13, 32, 101 and 104
argued and not proved. The skew grew by 0.147 ns with the new layout and
was not worked on in this run. Releases 1.0 and 1.1 were not run through
``pad_ring_drc``. The kit's decks were not run inside the SRAMs.
