.. ============================================================================
.. signoff-6.rst
.. Release record: make signoff of commit b84ffaf, releases 1.0 and 1.1
.. ============================================================================

==================================================
Run record: signoff-6, release 1.1
==================================================

Run ``signoff-6`` was ``make signoff SIGNOFF_FLAGS=--record`` of commit
b84ffaf on 15 cores. The checkout was a clean clone of commit 4e496a3, in
which ``make gds`` built release 1.0 first (10:10 to 12:06). Its final
database and netlist were byte-identical to those of run ``signoff-5``. The
clone was then moved to b84ffaf, which changes none of the release's RTL,
constraints or flow scripts, so the flow's stages stood, and ``make
signoff`` ran from 12:06 to 14:59: the GDS step again, then the release 1.0
branch and the ECO 1 branch side by side. It wrote ``runs/signoff.csv``.
The routed layout of release 1.1 is ``signoff-6.png``, its ECO cells are
shown in ``eco1-cells.png`` and its IR maps are ``ir-signoff-6.png`` and
``ir-signoff-6-hotspot.png`` (the second drawn again by hand on the 5.3 mV
scale of ``signoff-5``). The commits after b84ffaf change documents, run
records, the count of ``eco1_scan_cut`` and the ``make eco1_overflow`` step
only; both steps were run on this build by hand. ``make signoff`` ended in
an error, because ``eco1_scan_cut`` failed on its own count (section 2).

1 The ECO stage
===============

The stage added the 1,010 read-select cells of the patched synthesis and a
``test_mode`` buffer, repaired two antenna nets with nine diodes, and met
timing without a repair round, so the hold guard of the rounds had nothing
to do. The same figures came from the stage's trial 6 on the database of
``signoff-5`` (``eco1-trials.rst``)::

   [INFO FLW-0080] 1010 cells added, 202 of them in front of an A_DOUT buffer
   [INFO FLW-0088] repair_design added 0 cells
   [INFO FLW-0081] 1964 nets to route
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0083] routed, extracted, slow setup 0.175 ns hold 0.102 ns, fast setup 0.157 ns hold 0.048 ns
   [INFO FLW-0087] cells added 1019, removed 0, resized 0, moved 0

``make eco1_overflow`` routed the final placement globally from scratch
with the flow's layers and adjustments::

   Total          2580091        339633           13.16%             0 /  0 /  0
   OVERFLOW PASS: global route of the final placement without overflow

With every layer's adjustment at 0.80 (``OVERFLOW_ADJUSTMENT``) the same
check did not finish: the global router was still in its extra iterations when the 25-minute time-out stopped it (exit 124), so it failed.

2 The project's checks
======================

.. code-block:: text

   pass roscoff check_floorplan      as in signoff-5
   pass roscoff check_layers         53 port pins above Metal5, all on bond pads
   pass roscoff scan_sim_final       256 bits from SRAM outputs unjudged, as in 1.0
   pass roscoff clock_report         slow skew 0.497 ns, fast 0.272 ns
   pass roscoff xcheck
   pass roscoff signoff_run          SIGNOFF OPEN (section 3)
   pass roscoff ir_map               VDD 4.09 mV (0.34%), VSS 3.95 mV (0.33%)
   pass roscoff_eco1 eco1            the ECO build, section 1
   pass roscoff_eco1 eco1_check_layers
   pass roscoff_eco1 eco1_scan_sim   masked flip-flops 0, no X or Z, captures equal
                                     from seeds 1 2 3 and four-state Icarus,
                                     SRAM pins observed 697 of 697
   FAIL roscoff_eco1 eco1_scan_cut   see below
   pass roscoff_eco1 eco1_clock_report  slow 1.378 to 1.892 ns, skew 0.514 ns;
                                     fast 0.626 to 0.902 ns, skew 0.276 ns
   pass roscoff_eco1 eco1_xcheck     on the patched RTL
   pass roscoff_eco1 eco1_signoff_run   SIGNOFF OPEN (section 3)
   pass roscoff_eco1 eco1_ir_map     VDD 4.16 mV (0.35%), VSS 3.96 mV (0.33%)
   pass roscoff_eco1 eco1_image
   pass roscoff_eco1 views           VIEWS PASS: 13 views in build/views
   pass roscoff_eco1 views_check

``eco1_scan_cut`` moved the bypass input of ACQ0 ``A_DIN[3]`` to a tie cell,
and the scan simulation failed on that pin alone, as it should::

   SCAN cut net6709 at u_core.u_acq0.u_macro/A_DIN[3]: 1 loads moved to a tie-low net
   SCAN SRAM pin u_core.u_acq0.u_macro/A_DIN[3] not observed
   scan_sim FAIL: 1 SRAM pins not observed

The step then counted the lines that contain "not observed" and wanted
exactly one, but the summary line matched too, so the step failed on its own
count. Commit 604c4a3 counts only the per-pin lines, and the step run again
on this build passed::

   eco1_scan_cut PASS: the scan simulation fails on u_core.u_acq0.u_macro/A_DIN[3] alone

3 Sign-off verdicts
===================

.. code-block:: text

   roscoff       SIGNOFF OPEN roscoff (not signed off): 27 passed; open: routing;
                 not applicable: lock, frozen, rebuilt, levels, faults, record
   roscoff_eco1  PASS design, size, structure, antenna, placement, equiv (6 of 6),
                 bench (15 of 15), parasitics, electrical (28 of 28), crossings
                 (12 of 12), slack (57 of 57), corners, frozen (6 of 6),
                 exceptions, clocks (21 of 21), constrained, sdc, grid (11 of
                 11), coverage, macros, power, gatesim (22 of 22), rtl (7 of 7),
                 ir, mutants, lvs (25 of 25), drc, goals (8 of 8)
                 OPEN routing 4 of 5 items passed (top_layer, the tool: row)
                 SIGNOFF OPEN roscoff_eco1 (not signed off): 28 passed; open:
                 routing; not applicable: lock, rebuilt, levels, faults, record

   equiv  note: compared only with scan_en = 0, u_scan_mux_*.u_cell/A1 = 0
   rtl    note: compared only with scan_en = 0, u_scan_mux_*.u_cell/A1 = 0, test_mode = 0
          note: not a full proof: 112 of 18328 compare points rest on 20000 random cycles

The release 1.0 half gave every figure of ``signoff-5`` again but the
simulator's run time. ``lock`` is not applicable in a clone without the
specification's lock folder; in the project's own checkout ``signoff run
--only lock`` passed for both configurations.

4 Release 1.1 against release 1.0
=================================

Release 1.1 (``roscoff_eco1``) is compared below with release 1.0
(``signoff-5``, the same figures as this run's ``roscoff`` half).

======================================  ==================  ==================
Figure                                  signoff-5 (1.0)     signoff-6 (1.1)
======================================  ==================  ==================
Setup slack, worst (ns)                 +0.164 fast         +0.165 fast
Setup slack, slow corner (ns)           +0.176              +0.175
Hold slack, worst (ns)                  +0.046 slow         +0.062 fast, shift
Hold slack, slow corner, func (ns)      +0.046              +0.102
Cells added, removed                    --                  1,010, 0
Cells resized, moved                    --                  0, 0
Nets rerouted                           --                  2,303
Logic cells, buffers and ties aside     32,349              33,392
Cell area (um2)                         742,549             753,600
Power, workload window (mW, estimate)   64.46               64.53
IR drop VDD, VSS (estimate)             0.34%, 0.33%        0.35%, 0.33%
Clock skew, slow / fast (ns)            0.497 / 0.272       0.514 / 0.276
Clock pin slew, typical (ps)            130.0               130.9
Flip-flops masked at unload             256                 0
SRAM pins observed by a capture         0 of 697            697 of 697
DRC, LVS                                clean, clean        clean, clean
Global-route overflow                   0                   0
======================================  ==================  ==================

The cells added are the ``frozen`` check's count; the stage counts 1,019,
with its nine antenna diodes. The hold at the slow corner rose because the
SRAM data pin nets were routed again with their bypass branch. The clock
skew and insertion of the project's script come from placement estimates of
the unchanged tree, so they moved with the new cells' wires near the
SRAMs' clock pins (latest sink RXFB1 ``A_BIST_CLK``).

5 Clock pin slew
================

The worst clock pin slew, 130 ps at the typical corner (limit 150 ps), is
``u_core.u_correlator_bank.gen_correlator[9].u_correlator.tap`` in both
releases, since the ECO leaves the tree as it was. It was traced on the
release 1.0 database with the sign-off extraction. The pin is on leaf
``clknet_5_19__leaf_u_core.u_correlator_bank.common_clk``, whose
``buf_16`` and its four other flip-flops stand south of SRAM ACQ0 while
this flip-flop stands just north of it. ACQ0 blocks Metal1 to Metal4, so
the wire runs around the macro's east end.

======================================  ==============  ==============
Leaf of the tap[9] flip-flop            signoff-5       signoff-3
======================================  ==============  ==============
Sinks                                   5 flip-flops    5 flip-flops
Sink spread (um)                        144 x 594       180 x 404
Routed length (um)                      1,144.6         641.2
Extracted capacitance (fF)              167.0           77.3
Driver input slew, typical (ps)         88.1            90.0
tap[9] slew, typical / slow (ps)        130.0 / 166.2   55.9 / 77.3
Other sinks, typical (ps)               66.1 to 75.1    52.2 to 55.7
======================================  ==============  ==============

The driver was the largest buffer of the tree in both runs and its input
slew did not change; the release's ECO touched no clock cell. The tree
builder's sink region for the correlator clock moved between the runs with
the placement, and with it the leaf points. The placement estimate that
``flow/clock_taps.tcl`` uses after the tree gave the pin 93 ps at the slow
corner, because it does not see the detour, so the hook's 150 ps repair
left the leaf alone. The tap[8] flip-flop has the same detour on another
leaf at 89 ps. A fix at the cause (a leaf of its own north of ACQ0 for taps 8
to 11) changes the clock tree, which ``[frozen]`` keeps for the ECO, so it
stays for a rebuild of the release and is listed in the README. Left out of
the trace: the fast corner and the shift and bist modes (sign-off reports the
same pin in all three).

6 Not run or unchecked
======================

- The hold guard of the repair rounds was not exercised: the stage needed
  no repair round.
- ``A_MEN`` and ``A_BIST_MEN`` are 0 in test mode, so the enable requests
  behind the ``test_mode`` gate are not observed by scan (design review E1).
- The per-pin observation uses one pattern, which loads every
  ``read_pending_q`` with 1. It shows that a pin reaches a flip-flop, not
  that a pattern can set the pin.
- No bench run drives ``test_mode`` high on the RTL; the test-mode read data
  are checked on the netlists by ``equiv`` and the scan simulation.
- The integration notes' pad windows, strobe capture and shift-mode tester
  windows were not measured again on release 1.1.
- Power, IR and the SRAM arcs rest on the SRAMs' Liberty models and are
  estimates.
