.. ============================================================================
.. signoff-4.rst
.. make signoff of commit 0f5e6b1, the fixes of signoff-3's misses
.. ============================================================================

=====================================================================
Run record: signoff-4, make signoff with the fixes of signoff-3
=====================================================================

Run ``signoff-4`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 0f5e6b1, with no file brought forward during the run. It
started at 02:50 and took 183 min on 8 threads, 82 min of them in
``signoff run``, whose drc check ended last. It was the first sign-off run of the fixes of ``signoff-3``'s
misses: the routing-only channel above TB (6e34521), the ECO's extraction in
a session of its own at sign-off's capacitance scaling and the strap stripe
filter (4dee200), and the strap box edges snapped to the rows (4fa5f03). It
was also the first sign-off run of the testbench with the directed tests of
836499a.

1 Verdict
=========

Every project check in ``build/signoff/summary.txt`` passed but
``signoff_run``. The sign-off lines, cut to their figures:

.. code-block:: text

   OPEN  electrical  slew/func, shift, bist at slow_1p08V_125C: 1 pins over;
                     worst pad_test_mode/p2c 1.328 ns (at most 1.2)
   FAIL  slack       hold/func and bist/slow_1p08V_125C: -0.018013 ns,
                     u_core.rxfb0_din[2]$_DFFE_PN0P_/Q to
                     u_core.u_rxfb0.u_macro/A_DIN[2]; 1 of 12344 endpoints
                     setup/func and bist/slow_1p08V_125C: -0.087902 ns,
                     u_core.u_tracking_code.g2_q[10]$_DFFE_PN1P_/Q to
                     u_core.u_tracking.acc_e_i_q[23]$_DFF_PN0_/D; 1 of 12360
   FAIL  routing     pending/rules/* and pending/shorts: nothing fails under
                     the pending row: remove the row;
                     top_layer: 53 nets above Metal5 (the tool: row)
   FAIL  lvs         pending/shorts: nothing fails under the pending row
   FAIL  drc         pending/rule/*: nothing fails under the pending row
   SIGNOFF FAIL roscoff (not signed off): 23 passed; failed: routing, drc,
                lvs, slack; open: electrical

The routing, LVS and DRC checks found nothing but the tool row: the
19,401 minimum-area markers, the spacing markers, the VDD-VSS short, the 68
Metal4 off-grid markers and the seven Metal2 width and spacing markers at
SRAM pin edges of ``signoff-3`` are gone, and so are the ACS array's setup
miss and slew. What failed was three pending rows with nothing under them,
and three new misses:

- Setup -0.088 ns on one path of the code tracking loop. The flow's
  extraction read -0.072 ns before the ECO. The ECO swapped one pin pair
  that repair_timing valued at +0.126 ns, but the swapped nets lost their
  extracted parasitics in that estimate, and once routed and extracted the
  path read -0.088 ns. The path's first three cells were the weakest of
  their kind driving 97, 68 and 112 fF.
- Hold -0.018 ns at RXFB0 ``A_DIN[2]`` at the slow corner, where the
  SRAM's hold time is largest. The ECO repaired setup only. Sign-off's
  figure equals the flow's extraction to the picosecond at the slow
  corner; at the fast corner sign-off read +0.015 ns where the flow read
  -0.001 ns.
- 1.328 ns of slew at the core side of ``test_mode``'s input pad, against
  the I/O library's default limit of 1.2 ns: the pad, on the south edge,
  drove 0.48 pF of wire to a gate 1.7 mm north. Placement repair does not
  buffer the pads' nets.

2 The project's checks
======================

.. code-block:: text

   pass check_floorplan  utilization 52.1%, cells over free rows 34.6%
   pass check_layers
   pass scan_sim_final   chains of 1430, 1429, 1429 and 1429 flip-flops, no X
                         or Z captured, 256 bits from SRAM outputs unjudged
   pass clock_report     slow 1.377 to 1.874 ns, skew 0.496 ns; fast 0.626
                         to 0.897 ns, skew 0.272 ns (limits 3.5 and 0.7 ns),
                         the same in func, shift and bist
   pass xcheck
   FAIL signoff_run      (section 1)
   pass ir_map           VDD 4.09 mV (0.34%), VSS 3.95 mV (0.33%)
   pass views            VIEWS PASS: 13 views in build/views
   pass views_check      VIEWS CHECK PASS: 13 sessions

Global-route overflow was 0 on every layer. The function checks passed with
the testbench of 836499a: gatesim 22 of 22 (the directed tests on both
netlists), mutants 2 of 2 (27 of 30 over all modules caught, survivors 1,
10 and 31; 18 of 20 in control logic, survivors 92 and 101), coverage 3
of 3. Power in
the workload window was 64.5 mW.

3 The fixes that followed
=========================

Commits d2a7cbe and 781e413 change the ECO stage (``flow/eco.tcl``):

- setup is repaired by sizing alone, which keeps every net and its
  extracted parasitics;
- hold is repaired with delay buffers to a margin of 0.03 ns;
- each input pad whose core-side slew is over 90% of its limit gets a
  buffer beside the pad that takes over all its loads;
- each round is routed and extracted again at sign-off's scaling, and
  the stage repeats, up to three rounds, until nothing misses.

On the routed database of this run (the flow reproduces it at 8 threads:
the same -0.072 and -0.018 ns before the ECO), the new stage sized one cell
up, put a buffer 153 um from the ``test_mode`` pad and inserted 9 hold
buffers; routed and extracted, round 1 read setup +0.156 ns and hold
-0.125 ns at RXFB1 ``A_DIN[26]`` (hold buffers on shared nets change their
neighbours' delays in ways the estimate does not see), and round 2 added 3
hold buffers and read setup +0.156 ns and hold +0.036 ns with no pad pin
over its limit. ``signoff/pending`` keeps only the ``routing:top_layer``
tool row. Run ``signoff-5`` is the sign-off run of those commits.

The ``routing:top_layer`` row was tried again with ``signoff`` 1.6d on the
routed database of ``signoff-3`` (``--only routing``): it still counts the
53 bond-pad port pins on TopMetal2 as nets above Metal5.
