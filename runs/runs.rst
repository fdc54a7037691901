.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Each run is listed below with the stage it reached and its figures. Setup
slack is at the slow corner of mode ``func`` with 5% derates and ideal clocks
before the tree. Cell area is the standard-cell area without pads and SRAMs. A
record of each run that decided something is in this folder
(``synth-sizing.rst``, ``placement-timing.rst``, ``bench-mutants.rst``,
``route-1.rst``, ``signoff-route-1.rst``, ``route-2.rst``,
``signoff-1.rst``, ``signoff-2.rst``, ``trial-fp1.rst``, ``signoff-3.rst``,
``trial-fp2.rst``, ``signoff-4.rst``, ``signoff-5.rst``, ``eco1-trials.rst``,
``signoff-6.rst``, ``signoff-7.rst``, ``trial-2.0.rst``, ``signoff-8.rst``,
``signoff-9.rst``, ``signoff-10.rst``, ``pad-ring-drc.rst``,
``signoff-11.rst``, ``signoff-12.rst``). Run ``route-1`` is timed with extracted parasitics and a
propagated clock, and its DRC column is the router's count.

==========  ========  ===========  ========  ========  =========  ========  =======  ===============
Run         Commit    Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area (um2)
==========  ========  ===========  ========  ========  =========  ========  =======  ===============
synth-n32   a821427   synthesis    --        --        --         --        --       553,297
synth-n34   a821427   synthesis    --        --        --         --        --       567,472
synth-n36   a821427   synthesis    --        --        --         --        --       575,472
place-1     fd05a5d   placement    -5.58     -270.02   --         --        --       676,548
place-2a    97d5037   placement    -2.14     -29.04    --         --        --       --
place-2b    97d5037   placement    -1.29     -9.97     --         --        --       --
place-3     cca7191   placement    -1.19     -1.49     --         --        --       683,581
place-4     f16416b   placement    -1.21     -1.99     --         --        --       673,814
route-1     8ccb6c0   fill cells   -0.050    -0.050    +0.005     0         0        --
route-2     5c7c547   sign-off     +0.228    0.000     +0.041     0         0        729,378
freeze-pl   43de0fd   placement    -1.15     --        --         --        --       683,334
signoff-1   1add9d6   sign-off     -2.017    -2.017    +0.038     0         0        740,413
signoff-2   8e41a1f   sign-off     +0.120    0.000     +0.084     0         0        737,760
route-3     (1)       detailed     +0.163    0.000     +0.062     0         0        --
fp1         (2)       global rte   +0.19     0.000     +0.10      14        --       723,034
signoff-3   480add6   sign-off     -0.506    -12.95    +0.044     0         40053    747,588
fp2         (3)       detailed     +0.150    0.000     +0.066     0         0        742,390
signoff-4   0f5e6b1   sign-off     -0.088    -0.088    -0.018     0         0        742,327
signoff-5   781e413   sign-off     +0.164    0.000     +0.046     0         0        742,549
eco1-t2     (4)       ECO stage    -1.572    --        +0.021     --        --       --
eco1-t3     (4)       ECO stage    -0.134    --        +0.044     --        --       --
eco1-t5     (4)       sign-off     +0.165    0.000     +0.062     --        --       753,550
eco1-t6     29f5718   ECO stage    +0.157    0.000     +0.048     0         --       --
signoff-6   b84ffaf   sign-off     +0.165    0.000     +0.062     0         0        753,600
signoff-7   0a7867d   sign-off     +0.165    0.000     +0.062     0         0        753,600
t20-taps    (5)       sign-off     -0.200    -0.479    +0.074     0         0        --
t20-place   bf9ed79   placement    -1.09     -1.09     --         --        --       --
t20-grt     bf9ed79   global rte   +0.15     0.000     +0.10      0         --       --
t20-tree    3b9a7ff   global rte   +0.095    0.000     +0.100     0         --       --
t20-pad     565a9a4   global rte   +0.180    0.000     +0.102     0         --       --
signoff-8   565a9a4   sign-off     +0.152    0.000     +0.056     0         0        768,690
t20-ant     8b37965   detailed     +0.152    0.000     +0.049     --        --       --
t27-grt     bf92a5e   global rte   +0.25     0.000     --         0         --       --
t27-rep     5d905b6   global rte   +0.25     0.000     --         0         --       --
signoff-9   6330b27   sign-off     +0.056    0.000     +0.053     0         0        769,438
t27-ch      c3c5cd4   global rte   --        --        --         0         --       --
signoff-10  c3c5cd4   sign-off     +0.091    0.000     +0.041     0         0        769,674
t31-old     1430f3a   pad ring     --        --        --         --        487,700  --
t31-fix     f43de8f   pad ring     --        --        --         --        0        --
signoff-11  f43de8f   sign-off     +0.091    0.000     +0.041     0         0        769,674
t34-route   a885ac3   ECO stage    -1.280    --        +0.043     0         --       --
t34-eco     (10)      ECO stage    +0.131    --        +0.011     0         --       --
signoff-12  21bfda4   sign-off     +0.131    0.000     +0.035     0         0        769,453
==========  ========  ===========  ========  ========  =========  ========  =======  ===============

Hold is not judged before the clock tree, so the placement runs have no hold,
overflow or DRC figures.

From ``route-2`` on, setup and hold are the worst of the sign-off run over all
modes and corners, the DRC column is the router's count, and the area is the
sign-off figure ``cell_area_um2``. Their global-route overflow was read afterwards from the global-route logs kept from those runs (GRT-0096, total overflow 0 on every layer), and DRC is the sign-off routing check's rule count. ``freeze-pl`` is the placement of the
frozen netlist on the old outline (52.3%), from which the outline of the
freeze was computed; its WNS is the ``adc_strobe`` input with ideal clocks.
Run ``signoff-2`` recorded its figures with ``make signoff
SIGNOFF_FLAGS=--record`` as well; its layout is ``signoff-2.png`` and its IR map
``ir-signoff-2.png``. (1) Trial ``route-3`` is the placement of ``signoff-2``
routed again with the clock taps and ECO stage of the commit after
``signoff-2``; its slacks are the flow's extraction at the slow and fast
corners of ``func``. (2) Trial ``fp1`` (``trial-fp1.rst``) is the first
reworked north band from the floorplan to global routing on the frozen
netlist; its slacks are the flow's after the tree, and global routing stopped
with overflow. Run ``signoff-3`` wrote ``runs/signoff.csv``; its DRC column
is the sign-off drc count (the router's count after its ECO was 19,404),
its TNS is over the 62 missing endpoints of ``func`` at the slow corner, its
layout is ``signoff-3.png`` and its IR maps ``ir-signoff-3.png`` and
``ir-signoff-3-hotspot.png``. (3) Trial ``fp2`` (``trial-fp2.rst``) is the
floorplan of 6e34521 to detailed routing; its slacks are the flow's
extraction at sign-off's slow and fast capacitance scaling, and its area is
after global routing. The route-1 layout was also put through the sign-off checks with ``--only``
(``signoff-route-1.rst``). Run ``signoff-4`` (``signoff-4.rst``) is the sign-off run of the fixes of
``signoff-3``'s misses; its DRC column is the sign-off drc count, and its
hold figure is at the slow corner. Run ``signoff-5`` (``signoff-5.rst``) is release 1.0: SIGNOFF OPEN
with only the ``routing:top_layer`` tool row; it wrote ``runs/signoff.csv``,
its DRC column is the sign-off drc count, its setup figure is at the fast
corner (+0.176 ns at the slow corner), its layout is ``signoff-5.png`` and
its IR maps ``ir-signoff-5.png`` and ``ir-signoff-5-hotspot.png``.
(4) The ECO trials (``eco1-trials.rst``) ran the ECO 1 stage of the working
tree between commits 3914bdf and 29f5718 on the database of ``signoff-5``;
their slacks are the stage's extraction in ``func`` at the worse corner, and
``eco1-t5`` is a ``signoff --only`` run of the quick checks on trial 5's
final database. The overflow of ``eco1-t6`` is from ``eco/eco1_overflow.tcl``
on its routed database. Run ``signoff-6``
(``signoff-6.rst``) is release 1.1, the ``roscoff_eco1`` half of ``make
signoff``; its release 1.0 half gave the figures of ``signoff-5`` again. Its
overflow is from ``make eco1_overflow`` on its final placement, its DRC
column the sign-off drc count, its layout ``signoff-6.png`` and its IR maps
``ir-signoff-6.png`` and ``ir-signoff-6-hotspot.png``. Run ``signoff-7``
(``signoff-7.rst``) is the first ``make signoff`` of one commit, from a clean
clone, in which every project step passed. Both configurations ended in
SIGNOFF OPEN on the ``routing:top_layer`` tool row alone, with every figure
of ``signoff-6`` and the same pictures, and it measured the pad and tester
windows of release 1.1.

(5) Trial ``t20-taps`` (``trial-2.0.rst`` section 1) is commit 611390f,
the release 2.0 RTL with the bypass taps, taken to the final database on 4
threads. Its setup and hold are ``signoff run --only slack`` at the slow
corner of ``func``, and its DRC column is the router's count. Trials
``t20-place`` and ``t20-grt`` are the combined changes of commit bf9ed79 on
4 threads, with release 1.0's tree script. The placement slack is the flow's
with ideal clocks, and the global-route slack the flow's estimate; the hold
column of ``t20-grt`` is the tree stage's. ``t20-tree`` is the release 2.0
tree on the same placement (``trial-2.0.rst`` section 5), 8 threads, with
the flow's figures after repair at global route; ``t20-pad`` the same with
the smaller pad buffers (section 6).

(6) Run ``signoff-8`` (commit 565a9a4) is the first ``make signoff`` of release 2.0
(``signoff-8.rst``): SIGNOFF FAIL on one antenna net and the ``tool:`` row,
15 of 18 project steps passed. ``t20-ant`` is the antenna stage on its
global-route database (``trial-2.0.rst`` section 7), with the router's
extraction after the timing ECO.

(7) ``t27-grt`` is the flow of commit bf92a5e (the RTL of f987ed6) in the
clone of run ``signoff-9``, 8 threads. It stopped at the global-route slew
check on five tree pins (261.4 ps at ``clktap_end_18/A``), behind three tap
wires that the router took round ACQ0. ``t27-rep`` is the same stage with the
repeaters of commit 5d905b6 (nine on the three nets, worst tree pin 129.8
ps); the WNS column of both is the flow's figure before the hook. Run
``signoff-9`` continued from that stage (``signoff-9.rst``): SIGNOFF OPEN
on the ``tool:`` row alone, and a clock skew of 1.068 ns at the slow corner
on sign-off's extraction, over its 0.7 ns limit, from those three wires.
``t27-ch`` is the tree and global route of commit c3c5cd4 on the same
placement, which plans tap wires round the channel between ACQ0 and TB: no
tree net over the limit, worst tree pin 132.6 ps, no repeater added after
global routing. Its two earlier trials are in that commit's message.

(8) Run ``signoff-10`` (commit c3c5cd4) is ``make signoff`` from a clean clone
with that tree (``signoff-10.rst``): SIGNOFF OPEN on the ``tool:`` row
alone, 18 of 20 project steps passed; ``clock_report`` read 0.842 ns of
skew at the slow corner and ``clock_slew`` is over only at the clock pads'
outputs. The flow's timing ECO took the routed setup from -0.720 to +0.091
ns.

(9) ``t31-old`` is ``tests/pad_ring_drc.py`` on the GDS of commit 1430f3a,
built again with ``make gds`` on 8 threads, and ``t31-fix`` the same on the
flow of commit f43de8f, whose netlist and placement equal it
(``pad-ring-drc.rst``). The DRC column counts the kit's main deck's markers
of the project's shapes inside the pad ring's cells, which the sign-off
check reads as black boxes: Via4, TopVia1 and TopVia2 width and space
faults from pdngen's via arrays over the supply bond pads and pads. Run
``signoff-11`` (commit f43de8f) is ``make signoff`` from a clean clone
(``signoff-11.rst``).

(10) ``t34-route`` is the flow of ``make signoff`` of commit a885ac3, whose
RTL masks the datapath's interrupt events through a datapath reset, stopped
after the timing ECO. Global routing had left one endpoint,
``rxfb1_bist_dout[3]``, at -1.019 ns after repair. Routed and extracted it
read -1.340 ns: an ``sg13g2_o21ai_1``, which has no larger size, drove
1,130 um of wire routed round TB (0.226 pF, 3.34 ns of slew), and the ECO,
which only sized cells, ended at -1.280 ns. ``t34-eco`` is the route stage
again from the same global route with the ECO of commit 21bfda4, on 6
threads: its new rule put a buffer beside that driver, and one round gave
+0.131 ns of setup and +0.011 ns of hold on the ECO's extraction, the next
path (a tracking accumulator) being the worst. Both figures are the ECO's
own extraction at the slow and fast corners, not sign-off's. The release
run ``signoff-12`` of commit 21bfda4 (``signoff-12.rst``), on 8 threads,
gave the same ECO lines and SIGNOFF OPEN on the ``tool:`` row alone; its
clock skew at the slow corner on sign-off's extraction is 0.989 ns.

