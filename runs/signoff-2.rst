.. ============================================================================
.. signoff-2.rst
.. Second make signoff of the frozen RTL from a clean checkout
.. ============================================================================

=============================================================
Run record: signoff-2, make signoff with the fixes of signoff-1
=============================================================

Run ``signoff-2`` was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 8e41a1f. The clone was brought to 464ae86 (the metal fill script
only) before its GDS step, so everything up to routing is the build of
8e41a1f and the GDS carries the fill of 464ae86. The run took 2 h 53 min on
8 cores, 71 min of it in ``signoff run``. It wrote ``runs/signoff.csv``.

1 Changes against signoff-1
===========================

The following table lists the fixes and the misses of ``signoff-1`` they
answer.

=================================  ===============================================
Change                             Miss of signoff-1
=================================  ===============================================
Supply straps to the pads' own     grid, ir, routing shorts, lvs opens and shorts
rails (``flow/pdn.tcl``)
Wire capacitance fitted to the     setup -2.02 ns and slew 4.17 ns on a net that
extraction (``flow/layer_rc.tcl``) global route put at 95 fF and extraction at
                                   207 fF
No cells in the corner above TB    the same traceback path, TB output loads,
(``flow/floorplan.tcl``)           clock pin slew 220 ps on leaves around TB
Clock gate copies beside their     project clock skew 1.289 ns
leaves (``flow/clock_taps.tcl``)
Metal fill with a gap between its  fill width, space and maximum width markers
two grids (``flow/gds_fill.py``)
=================================  ===============================================

2 The project's checks
======================

.. code-block:: text

   pass check_floorplan  utilization 52.0%, cells over free rows 34.5%
   pass check_layers     no signal wire or via above Metal5
   pass scan_sim_final   chains of 1430, 1429, 1429 and 1429 flip-flops,
                         1450 shifts each way at 50 ns
   FAIL clock_report     slow: 1.171 to 1.875 ns, skew 0.705 ns (limit 0.7),
                         earliest TB's clock pin; fast: 0.534 to 0.856 ns,
                         skew 0.322 ns; the same in func, shift and bist
   pass xcheck
   pass ir_map           VDD 3.80 mV (0.32%), VSS 5.30 mV (0.44%)

3 Sign-off verdict
==================

.. code-block:: text

   PASS  design, size, placement, structure, antenna, equiv, crossings (12 of
         12), bench, macros, parasitics, corners, exceptions, constrained,
         sdc, coverage, gatesim, power, rtl (7 of 7), mutants, goals
   pass  grid connected/VDD and VSS, 0 pins cut off
   pass  ir   drop/VDD 0.317% (3.8 mV), drop/VSS 0.442% (5.3 mV), limit 1.6%
   pass  slack every mode and corner; setup +0.120 ns (RXFB1 A_DOUT[31] to
         its read register, slow), hold +0.084 ns (fast)
   pass  clocks slew 108 ps at the typical corner (limit 150)
   pass  routing opens, shorts, rules; lvs opens, shorts, 133,888 instances
   OPEN  electrical  u_core.u_rxfb1.u_macro/A_DOUT[31] 119.7 fF (at most 64),
                     A_BIST_DIN[31] 0.714 ns of slew (at most 0.595)
   OPEN  drc         GFil.g: global GatPoly density under 15%
   FAIL  routing     top_layer: 53 nets above Metal5 (the bond-pad port pins)
   SIGNOFF FAIL roscoff (not signed off): 20 passed
   figures: die_area_um2=6.3829e+06 cell_area_um2=7.3776e+05
            power_mw=66.099 setup_slack_ns=0.12004 hold_slack_ns=0.084028

The checks grid, ir, slack, clocks, lvs and record failed only because the
pending rows of ``signoff-1`` had nothing left under them; those rows are gone.
``lock`` was not applicable in the clone's folder.

4 Diagnosis of what is left
===========================

- RXFB1 pins (electrical): RXFB1's pins face the 62 um channel above TB,
  which is half blocked for routing. The read register of A_DOUT[31] and the
  buffer that drives A_BIST_DIN[31:30] were placed below TB, and the routes
  go around TB's west end (540 and 556 um). Global route took A_BIST_DIN
  around TB as well, but the buffer that design repair added for its slew
  stands at the far end, below TB. Not yet fixed.
- GatPoly density (drc): with the corner above TB empty of cells, more of the
  core is fill, and the fill tile held 28% GatPoly. The tile now has a second
  bar (39%). The GDS of this run filled again with it reads 16.48% GatPoly
  in the kit's density deck (limit 15%), with no marker from the kit's metal
  filler rules or density deck. The GatPoly filler width, space and overlap
  rules were checked on it with a short KLayout script (no piece under 0.7
  um or over 5 um wide, none closer than 0.8 um, none on Activ fill), since
  the kit's FEOL deck stopped on the options given. It has not been through
  a sign-off run.
- Clock skew (project): the SRAM taps were aimed 0.2 ns before the
  flip-flops' mean, and the routed SRAM clock pins came out 0.2 to 0.44 ns
  earlier than their placement estimates as well. TB's pin was the earliest
  sink at 1.171 ns. The taps now aim at the mean; trial ``route-3`` below.

5 Trial route-3
===============

The placement of this run (the same database, same netlist) was taken again
through the clock tree, global and detailed routing with the SRAM taps aimed
at the flip-flops' mean and the timing ECO stage (``flow/eco.tcl``) after
detailed routing, 6 threads. It was not finished or signed off.

.. code-block:: text

   [INFO FLW-0060] routed, extracted: setup 0.163 ns, hold 0.062 ns
   [INFO FLW-0061] no ECO needed
   func slow clk  5858  1.275  1.869  0.594  pass
   func fast clk  5858  0.565  0.852  0.287  pass
   CLOCK PASS

The ECO stage was also run once on the route of this placement with its
margin raised to 0.3 ns to force it: it sized one cell up, the router took up
the change in the same session with no violation left, and the slack stayed
at +0.180 ns, since the worst path is the ``adc_strobe`` input. A second
router session on a written and re-read routed database fails (DRT-1010 on
the router's own pin patches), so the stage runs inside the router's
session.
