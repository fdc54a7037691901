.. ============================================================================
.. trial-2.0.rst
.. Release 2.0 trials through placement, clock tree and global route
.. ============================================================================

=======================
Release 2.0 trials
=======================

The release 2.0 changes (specification 8.1, 10.2, 12.2 and 12.3) were first
built in trials of their own and then together. Every trial below ran the
flow of the named commit, or of that commit with the files named, on 4 or 8
threads, so their figures are not repeatable to the last digit. None of them
is the release run, and none ran the full sign-off command. Release 1.0's
figures are those of run ``signoff-7`` and its logs.

1 Bypass taps to the final database
===================================

The first trial took the RTL with the test bypass, the tap move and the
request observation from synthesis to the final database (commit 611390f on
54131bd, 4 threads). The flow moved 696 taps onto the macro pin nets after
the pin buffers and 141 more behind the hold delay cells after the tree, and
found none to move in the three rounds of the route ECO. The scan simulation
on the final netlist observed every pin and every enable request::

    SCAN SRAM pins observed 697 of 697
    SCAN SRAM requests observed 14 of 14
    scan_sim PASS

With ACQ0 ``A_DIN[3]`` cut it named that pin alone, and with TB's BIST
request cut that request alone. Setup missed at sign-off (``--only
slack``)::

    fail setup/func/slow_1p08V_125C: -0.19951 ns (at least 0),
      u_core.u_rxfb0.u_macro/A_DOUT[2] to u_core.rxfb0_bist_dout[2]$_DFFE_PN0P_/D;
      4 of 12357 endpoints miss, by 0.4788 ns in all

The gate of the read select that passes ``A_DOUT`` (an ``a21oi_2``) stood at
the pin edge and drove about 720 um of wire to RXFB0's read register with
1.38 ns of slew. In release 1.0 a pin buffer stood there and was sized for
that wire. Global routing had estimated +0.17 ns, and the route ECO sizes
cells only, so the miss came first at extraction. Each select gate whose
load lies beyond the pin reach now gets a buffer beside it, which repair
sizes for the wire (``sram_pin_buffers.tcl``, 109 buffers in the trial of
section 3).

2 Spare cells through placement
===============================

The spare cells were placed on the same commit without the bypass changes
(commit 8cf23f0, 4 threads). An 8 by 10 grid of 194.1 by 200.3 um tiles gave
53 groups, and 12 more were needed so that every placed cell has a group
within 150 um: 65 groups, 845 cells, 13,091 um2, against the plan's estimate
of about 50 groups and 10,000 um2. The farthest cell stood 145.7 um from a
group. The table below compares the placed design with and without them.

============================  ===============  ===============
Figure                        Without spares   With spares
============================  ===============  ===============
Utilization                   52.52%           52.94%
Worst setup after placement   -1.133 ns        -1.168 ns
Estimated wire                2,076,330 um     2,091,800 um
Global placement overflow     230.98           237.58
============================  ===============  ===============

The worst placement path is a reset synchronizer with ideal clocks in both.
The hot-spot straps are cut around 16 groups, 281 um of strap in all.

3 All changes together
======================

Commit 8518376 (bypass, taps, spares, proof) was placed on 4 threads, and
``check_floorplan`` failed on two pins::

    FAIL u_core.u_acq1.u_macro: 1 of 123 signal pins without a cell within 60.0 um (A_BIST_EN 60 um)
    FAIL u_core.u_txfb1.u_macro: 1 of 123 signal pins without a cell within 60.0 um (A_DOUT[15] 61 um)

The tap move placed the bypass cells one row beyond the pin buffers, and the
legalizer pushed pin buffers and select gates out of that crowded band. The
bypass cells now go three rows beyond the pin buffers, and the select gates
that read ``A_DOUT`` one row beyond, so that the first cell behind every
pin stays at the pin. Three placements were needed: with the bypass cells
three rows out one pin remained at 60 um (TXFB1 ``A_DOUT[16]``), and the
select gates were then placed whatever their distance. The last one passed
(commit bf9ed79)::

    utilization without the spare cells 52.55%, with them 52.97%
    pass utilization within 51% to 53%
    CHECK PASS

Its tree and global route with release 1.0's tree script gave these figures
(placement estimate at the tree, the flow's estimate at global route).

========================  ==================  ====================
Figure                    Release 1.0 (r7)    Bypass and spares
========================  ==================  ====================
Setup after the tree      +0.14 ns            +0.19 ns
Hold after the tree       +0.09 ns            +0.10 ns
Setup at global route     +0.29 ns            +0.15 ns
Global-route overflow     0                   0
Global-route wire         3.247 m             3.381 m
========================  ==================  ====================

The utilization of 52.97% stands 0.03 points under the check's upper bound
of 53%, so any growth of the cells before the tree fails the check.

``trial-2.0-place.png`` shows that placement (``make place_image``): the
spare groups are the small isolated cells in the channels and along the
macro edges, where no logic is placed.

4 Clock tree
============

The tree script's new rules ran in trials of their own on the placement of
commit 8518376's parent without spares (4 threads, several rounds). The leaf
split found leaves with sinks on both sides of a macro and its halo and split
them, for example::

    [INFO FLW-0052] leaf clknet_5_28__leaf_u_core.u_correlator_bank.common_clk of 6 sinks split:
      3 south of u_core.u_acq0.u_macro on clkbuf_5_28__f_u_core.u_correlator_bank.common_clk,
      3 north of u_core.u_acq0.u_macro on clkbuf_5_28__f_u_core.u_correlator_bank.common_clk_side1

An ``sg13g2_buf_16`` beside each clock pad took the wire to the tree, and the
slew check on global-route parasitics read::

    [INFO FLW-0062] Clock tree slew on global-route parasitics: 8758 pins, worst 140.9 ps at
      clkbuf_5_29__f_u_core.u_correlator_bank.common_clk/A; pad nets clkpad_clk/A 160.1 ps,
      clkpad_spi_sclk/A 155.6 ps, pad_clk/p2c 213.3 ps, pad_spi_sclk/p2c 207.3 ps

Every tree pin below the pad buffers met 150 ps at the slow corner, but the
pads' own nets did not. The kit's ``sg13g2_IOPadIn`` gives its ``p2c``
output a fall transition of 208 ps at the slow corner at the smallest load
of its table (24 fF), so no tree can bring the pad's core-side output under
150 ps there, and the buffer input beside it reads 155 to 160 ps. The limit
on those two pins stands open with this figure.

On the placement of section 3 the same script stopped right after the pad
buffers with an odb error (``Wrong number or type of arguments for
overloaded function 'dbITerm_connect'``). A traced run showed that the
target arrival of the tap for clock gate group ``clkgate_root_1`` (placed
at 780, 1937 um, in the north band) came out as ``Inf``, so no tree node
was chosen for it and the tap buffer was connected to an empty net. A
second traced run read the arrivals at the gate copies and the sinks below
them before the leaves were tidied, and put the unread arrival at the input
of the new root buffer. That reading was wrong, as section 5 shows.

5 Clock tree on the combined placement
======================================

A third trace, on a database written just before the tree script (the
placement of section 3, tree step at 8 threads), printed every gate copy of
group ``clkgate_root_1`` with the net that clocks it. All 58 copies had a
readable arrival right after the copying (1.67 to 1.69 ns). After the leaf
tidying, four of them (``u_cell_50`` to ``u_cell_53``) read ``-INF`` at
their clock pins, and so did every sink below them. They hang on
``clknet_4_1__leaf`` of correlator 10's tree, which the tidying split at
ACQ0 and cut off the tree, to be fed like a tap. The gate group's measured
span took the minimum over its copies, which was then ``-INF``, and the
target of its root came out infinite. The group measurement now falls back
on the arrival recorded before the cut where the timer has none (commit
3b9a7ff), and stops with FLW-116 where there is neither.

With that fix the tree step and global route ran on the placement of
section 3 (commit 3b9a7ff, 8 threads)::

    [INFO FLW-0053] 12 groups cut off below 7 roots, to be fed like taps
    [INFO FLW-0041] 3698 flip-flops on the clk tree, arrivals 1.537 to 1.703 ns, mean 1.675 ns
    [INFO FLW-0051] 236 clock gate copies placed beside their leaves
    [INFO CTS-0901] Placement padding on 1148 clock buffers
    worst slack max 0.24
    worst slack min 0.10
    [INFO FLW-0062] Clock tree slew on global-route parasitics: 8754 pins, worst 141.6 ps at
      clkbuf_0_u_core.spi_clock/A; pad nets clkpad_clk/A 158.1 ps, clkpad_spi_sclk/A 155.6 ps,
      pad_clk/p2c 210.6 ps, pad_spi_sclk/p2c 207.3 ps
    [INFO GRT-0018] Total wirelength: 3391250 um

Global route had no overflow on any layer. Setup at global route read
-0.487 ns on 25 endpoints before repair and +0.095 ns after it (18 cells
sized up, one buffer), hold +0.100 ns; with release 1.0's tree the same
placement read +0.15 ns. The worst path after repair runs from correlator
0's sample register, clocked 1.84 ns late below the common correlator
gate, to correlator 11's ``front_q``, clocked 1.74 ns late below group gate
1: 0.10 ns of skew against it on a 9.2 ns path.

``make clock_report`` on the tree step's database (placement parasitics
with the clock wire figures) read 0.636 ns of skew at the slow corner
(1.387 to 2.023 ns) and 0.279 ns at the fast corner in every mode, inside
the 0.7 ns limit and over the 0.5 ns target. The earliest sinks are the
clock pins of the common correlator gate's copies, the latest TXFB0's
clock pins, the search code generator on a repeated wire, and RXFB0's
read-side registers in the north band. Release 1.1 measured 0.514 ns on
its extraction.

The tree was merged into the main line with these figures.

6 Smaller pad buffers
=====================

The buffer inputs beside the pads in section 5 (158.1 and 155.6 ps) are
tree pins over the limit, and they see the pad's slow fall through the
buffer's own input load. On the global-route database of section 5, an
estimate with placement parasitics (not committed) swapped both pad buffers
to smaller cells and read the slow-corner slews below, in ps.

=================  ==========  ============  ============  ===========
Pad buffer         ``p2c``     buffer input  buffer output  its loads
=================  ==========  ============  ============  ===========
``sg13g2_buf_16``  210.0       157.7         59.5           59.5-63.6
``sg13g2_buf_8``   195.3       146.5         97.6           97.6-100.4
``sg13g2_buf_4``   189.5       142.2         175.3          175.3-176.9
``sg13g2_buf_2``   188.1       141.1         329.2          329.2-330.0
=================  ==========  ============  ============  ===========

``sg13g2_buf_8`` is the only size with both sides under 150 ps, and the tree
script now places it (commit 565a9a4). Trial ``t20-pad`` built the tree and
routed globally on the same placement (8 threads)::

    [INFO FLW-0062] Clock tree slew on global-route parasitics: 8752 pins, worst 141.6 ps at
      clkbuf_0_u_core.spi_clock/A; pad nets clkpad_clk/A 146.1 ps, clkpad_spi_sclk/A 144.8 ps,
      pad_clk/p2c 194.8 ps, pad_spi_sclk/p2c 193.1 ps
    [INFO GRT-0018] Total wirelength: 3385252 um

Setup was +0.180 ns and hold +0.102 ns after repair at global route, with no
overflow. Only the pads' own outputs stay over 150 ps, and only at the slow
corner: the kit's ``sg13g2_IOPadIn`` falls in at least 208 ps into 24 fF
there (132 ps typical, 85 ps fast), and about 195 ps into the buffer's
input. Run ``signoff-8`` builds this commit.

7 Antenna stage after routing
=============================

Run ``signoff-8`` failed sign-off's antenna check on ``net5356`` at
``sram_pin_buffer731/A`` (Metal3 ratio 590.49, limit 200). The flow's log
shows why its own repair did not clear it: five rounds each found the one
net, added a diode and routed again, and the legalizer moved each diode up
to 500 sites. The only diode left on the net stood at (1749, 739) um, beside
another pin buffer of the same net 1,030 um away, and not on the failing
gate's Metal3 run.

Trial ``t20-ant`` ran the route stage of commit 8b37965 on the global-route
database of ``signoff-8`` (8 threads). Detailed routing and the timing ECO
repeated the run's figures (``routed, extracted: setup 0.151 ns, hold 0.053
ns``, then 0.152 and 0.049 ns after the ECO round), and the new stage
gave::

    [INFO FLW-0117] antenna round 1: 1 gate pins over the ratio
    [INFO FLW-0118] antenna_eco_1 beside sram_pin_buffer731/A, 16.3 um away
    [INFO FLW-0121] no gate pin over the antenna ratio, 1 diodes added

The route stage took 66 minutes against 61 in the run. The flow's checker
is OpenROAD's, the one that sign-off ran here, but the trial went no
further than routing, so sign-off has not judged it.
