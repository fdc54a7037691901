.. ============================================================================
.. eco1-trials.rst
.. Trials of the ECO 1 stage on the database of run signoff-5
.. ============================================================================

===============================
ECO 1 trials on release 1.0
===============================

The ECO stage (``eco/eco1.tcl``, ``make eco1_stage``) was developed on a copy
of the final database of run ``signoff-5`` (commit 781e413), which the flow
reproduces exactly at 8 threads. Each trial ran the stage from that database
with the cone list of the patched synthesis (1,009 cells in seven
read-select instances, plus one ``test_mode`` buffer). The figures are the
stage's own, from the kit's extraction scaled by 1.12 and 0.88, in mode
``func``.

Trial 2: the select replaced the release's buffer
=================================================

The first form put the select where the release's buffer stood at each
``A_DOUT`` pin and removed the buffer, as the plan said. The synthesized
select is a ``nor2_1`` and an ``a21oi_1``, and the ``a21oi_1`` then drove
the long wire to the read register that the ``buf_2`` had driven::

    [INFO FLW-0083] routed, extracted, slow setup -1.572 ns hold 0.106 ns, fast setup 0.139 ns hold 0.021 ns
    u_core.rxfb0_bist_dout[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.180   12.752   -1.572 (VIOLATED)

Fix: the buffer stays and keeps its wire, and the select stands between the
pin and the buffer (``doc/eco1.rst`` section 2.1). The ``[frozen]``
placement check then needs no exception for removed buffers.

Trial 3: select cells far from their pins
=========================================

With the buffer kept, setup was -0.134 ns at the same register. The path
showed the select cells 90 to 190 um from the pin (``a21oi_1`` with 24 fF of
wire and 0.39 ns of delay)::

    9.525 ^ u_core.u_rxfb0.u_macro/A_DOUT[0]
    9.703 v eco1_u_rxfb0__220_/Y (sg13g2_nor2_1)
   10.089 ^ eco1_u_rxfb0__221_/Y (sg13g2_a21oi_1)
   10.840 ^ sram_pin_buffer851/X (sg13g2_buf_2)

Two causes were found in the stage. The placement targets of cells at the
macro pins were averaged with their neighbours' in later passes, which
pulled the selects towards the middle of each macro. And the 1,010 cells
were legalized together, so the bypass gates took the free sites next to the
pins. Fix: targets from pins and buffers are kept, and the select cells are
legalized first, with the bypass gates unplaced, then the bypass gates with
the selects locked. The mean distance of a select from its pin fell from 90
to 145 um to 25 to 45 um per macro.

Trial 5: timing met, two antenna misses
=======================================

Trial 5 met timing without a repair round and moved no start cell::

    [INFO FLW-0083] routed, extracted, slow setup 0.175 ns hold 0.101 ns, fast setup 0.157 ns hold 0.048 ns
    [INFO FLW-0087] cells added 1010, removed 0, resized 0, moved 0

A ``signoff`` run of the quick checks on it passed ``equiv`` (with
``test_mode`` free), ``rtl`` (with ``test_mode`` held at 0), ``slack``
(setup +0.165 ns, hold +0.062 ns), ``clocks``, ``electrical``,
``structure``, ``crossings``, ``placement``, ``grid`` and ``macros``, and
``frozen`` found no change to ports, pins, pin order, outline, clock tree or
placement (1,010 cells added, 2,269 nets rerouted). It failed on two nets
over the antenna ratio after the incremental routing, and on the filler
exception of ``[frozen]``, which matched no change::

    fail nets: 2 nets break an antenna rule: net5229 on Metal3 at sram_pin_buffer976/A (ratio 570.11, at most 200.00),
      eco1_test_mode on Metal3 at eco1_u_txfb1__098_/A (ratio 445.75, at most 200.00)
    fail listed: 1 frozen.except names that match no change: FILLER*

Fix: after each detailed route the stage repairs antennas with diodes and
routes again, as the release's flow does, with every other cell locked; the
filler exception was removed. ``make eco1_scan_sim`` passed on this
database: no flip-flop masked, captures equal from three random starts and a
four-state run, 697 of 697 SRAM pins observed.

Trial 6: the committed stage
============================

Trial 6 ran the stage of commit 29f5718. The antenna repair found two nets
after the incremental routing and one after its first diodes, and none after
the second::

    [INFO GRT-0015] Inserted 7 diodes.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0083] routed, extracted, slow setup 0.175 ns hold 0.102 ns, fast setup 0.157 ns hold 0.048 ns
    [INFO FLW-0087] cells added 1019, removed 0, resized 0, moved 0

The stage needed no repair round. The sign-off run of the release,
``signoff-6``, builds the same stage from a clean checkout.

========================================  ============  ============  ============
Trial                                     Setup (ns)    Hold (ns)     Start cells
                                          slow / fast   slow / fast   moved
========================================  ============  ============  ============
2, select in place of the buffer          -1.572/0.139  0.106/0.021   202 removed
3, buffer kept                            -0.134/0.143  0.103/0.044   0
5, selects legalized first                0.175/0.157   0.101/0.048   0
6, with antenna repair                    0.175/0.157   0.102/0.048   0
========================================  ============  ============  ============

Trials 1 and 4 were stopped before timing. Trial 1 tapped ``test_mode`` from
the nearest net of the pad's buffer tree with room under the fanout limit,
which for four wrappers was the pad's core-side net up to 1.5 mm away, so the
stage now drives the read-select cells from a buffer of their own beside the
pad's buffer. Trial 4 still averaged the anchored targets. What was not run on the trials: ``drc``, ``lvs``,
``gatesim``, ``power`` and ``ir`` (left to ``signoff-6``).
