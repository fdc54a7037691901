.. ============================================================================
.. pad-ring-drc.rst
.. Run record: the kit's decks inside the pad ring (design review D6)
.. ============================================================================

==============================================
Run record: the kit's decks inside the pad ring
==============================================

The sign-off check's ``drc`` reads the kit's pads, corners, I/O fillers and
bond pads as black boxes: it keeps their metal next to the project's shapes
and checks spacing to it, but neither their vias nor the project's vias
over them. The kit's main deck (``ihp-sg13g2.drc``) and maximal deck
(``sg13g2_maximal.drc``), run on a cut of the pad ring, find cut width and
space faults there. ``tests/pad_ring_drc.py`` (``make pad_ring_drc``) runs
both decks flat on each side of the die, from the die edge to 60 um inside
the ring, and on the same cuts with only the ring's cells in the top cell;
a marker on a ring cell that the cells alone do not give at the same place
fails. Markers within 30 um of a cut line are not counted on that side.

1 The cause
===========

On the final database of commit 1430f3a, each of the twelve supply bond pads
carried three 70 x 70 um via arrays of the VDD or VSS special net
(``via4_5``, ``via5_6`` and ``via6_7`` of pdngen, 21,316 Via4 cuts at a
0.48 um pitch on one of them), and each supply band of every pad carried
Via4 and TopVia1 arrays, 18 vias at the floorplan and 480 at placement in
all. Read back from the databases of each stage:

.. code-block:: text

   2_floorplan   VSS ROUTED via6_7_70000_70000_35_35_1960_1960 70000 1212000 140000 1282000
   3_place       VSS ROUTED via5_6_70000_70000_82_82_840_840   70000 1212000 140000 1282000
                 VSS ROUTED via4_5_70000_70000_146_146_480_480 70000 1212000 140000 1282000
                 VSS ROUTED via6_7_70000_70000_35_35_1960_1960 70000 1212000 140000 1282000

The pad-strap grid (``flow/pdn.tcl``) and the hot-spot strap grid
(``flow/hotspot_straps.tcl``) are built with ``define_pdn_grid -existing``,
and pdngen joins every pair of overlapping shapes of one net on the layers
that ``add_pdn_connect`` names. The bond pad and the supply pads hold their
net on Metal2 to TopMetal2 at once, so pdngen laid its arrays over the cells'
own via arrays (the bond pad's Via4 at 1.08 um and TopVia1 at 2.11 um pitch).
Our own vias did not overlap one another anywhere on the die, and over the
SRAMs only Via4 and higher lie, where the SRAMs draw no cut.

Commit f43de8f removes every grid via that lies wholly inside a pad ring
cell after each grid step (``flow/io_vias.tcl``, message FLW-128); the two
VSS vias that join the west and east pad straps and only enter their pads
stay. Netlist and placement of the new build equal those of 1430f3a.

2 Runs
======

``t31-old`` is ``tests/pad_ring_drc.py`` on the GDS of commit 1430f3a, built
again on this machine (``make gds``). Its main deck reproduces the places of
the fault report, first V4.a at (73.583, 1215.582) um in the west VSS bond
pad:

.. code-block:: text

   FAIL main TV1.a: 50368 markers of the project's shapes at (73.390, 1215.390); ...
   FAIL main TV1.b: 172064 markers of the project's shapes at (72.970, 1242.995); ...
   FAIL main TV2.a: 2376 markers of the project's shapes at (75.620, 1217.620); ...
   FAIL main TV2.b: 9912 markers of the project's shapes at (75.620, 1218.600); ...
   FAIL main V4.a: 49272 markers of the project's shapes at (73.583, 1215.582); ...
   FAIL main V4.b: 203708 markers of the project's shapes at (73.583, 1216.842); ...

That run read the maximal deck in its default deep mode, whose markers lie
in the coordinates of the cells below the top; the script has since run it
flat and fails on a marker outside the top cell, so its maximal figures are
not quoted. ``t31-oldw`` is the final script on the west side of the same
GDS, with both decks flat:

.. code-block:: text

   FAIL main TV1.a: 14746 markers of the project's shapes at (73.390, 1215.390); ...
   FAIL main TV1.b: 50272 markers of the project's shapes at (72.970, 1242.995); ...
   FAIL main TV2.a: 396 markers of the project's shapes at (75.620, 1217.620); ...
   FAIL main TV2.b: 1652 markers of the project's shapes at (75.620, 1218.600); ...
   FAIL main V4.a: 11368 markers of the project's shapes at (73.583, 1215.582); ...
   FAIL main V4.b: 50552 markers of the project's shapes at (73.583, 1216.842); ...
   FAIL maximal M5.c1: 10008 markers of the project's shapes at (73.583, 1215.582); ...
   FAIL maximal Pad.gR: 280 markers of the project's shapes at (70.615, 1213.680); ...
   FAIL maximal Pad.kR: 2178 markers of the project's shapes at (73.640, 1215.640); ...
   FAIL maximal V4.c1: 8 markers of the project's shapes at (75.865, 1217.865); ...
   PAD RING DRC FAIL: 141460 markers in the pad ring that the kit's cells alone do not give

``t31-fix`` is the script on the GDS of the flow of commit f43de8f (the same
flow files, built before the commit on 8 threads):

.. code-block:: text

   kit cells alone: main Pad.fR_M2: 524 markers (not counted)
   kit cells alone: main Pad.fR_M3: 73 markers (not counted)
   kit cells alone: main Pad.fR_M4: 73 markers (not counted)
   kit cells alone: main Pad.fR_M5: 73 markers (not counted)
   kit cells alone: main Pad.fR_TM1: 73 markers (not counted)
   kit cells alone: main Pad.fR_TM2: 106 markers (not counted)
   kit cells alone: maximal Pad.d1R: 135 markers (not counted)
   kit cells alone: maximal Pad.kR: 10656 markers (not counted)
   PAD RING DRC PASS: no marker in the pad ring beyond the kit's cells' own (16 deck runs on 4 sides)

``t31-bad`` is the script with ``--bad --sides west`` on the same GDS: a
Via4 array of the top cell's (1,600 cuts at 0.48 um pitch) over the bond
pad at (70, 329) um, on a cut 150 um beyond it along the side. It fails on
those cuts alone:

.. code-block:: text

   FAIL main V4.a: 169 markers of the project's shapes at (73.530, 332.530); ...
   FAIL main V4.b: 530 markers of the project's shapes at (73.530, 332.770); ...
   FAIL maximal M5.c1: 169 markers of the project's shapes at (73.530, 332.530); ...
   FAIL maximal V4.c1: 1 markers of the project's shapes at (83.440, 342.440) um
   PAD RING DRC FAIL: 869 markers in the pad ring that the kit's cells alone do not give

3 What stays
============

The markers that the ring's cells give by themselves, as placed, are listed
and not counted: Pad.fR (the bond pad abuts the I/O cell, so no metal exits
the pad for 7 um; the sign-off check notes and does not count these as
well), Pad.d1R (recommended 11.2 um from the pad opening to the I/O cell's
Activ) and Pad.kR (the platform's bond pad draws TopVia2 under its
opening). All three are recommended rules, and each comes from the bond pad
cell or its abutment to the I/O cell, as in every earlier release; none was
changed here.

The check covers the pad ring only. Inside the SRAMs, the other black boxes,
the project draws Via4 and higher cuts only, on layers where the SRAMs
draw none; the kit's decks were not run inside the SRAMs.

A whole run takes about 45 minutes on 5 parallel deck runs.
