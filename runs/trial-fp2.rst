.. ============================================================================
.. trial-fp2.rst
.. Trial of the routing-only channel above TB to detailed routing
.. ============================================================================

===========================================================
Run record: trial fp2, the channel above TB kept for routes
===========================================================

Trial ``fp2`` ran the flow from the floorplan to detailed routing on the
synthesized netlist of run ``signoff-3`` (the RTL freeze), on 7 threads,
with the floorplan of commit 6e34521 (a placement blockage over the channel
above TB except four rows under the RXFB pins) and an ECO stage that
extracts each corner at sign-off's capacitance scaling (1.12 slow, 0.88
fast). That ECO stage extracted in the router's session, like the one of
``signoff-3``; the committed stage (4dee200) extracts in a session of its
own. The hot-spot straps are those of 480add6, without the stripe fix of
4dee200. Extraction-based sign-off, DRC and LVS were not run.

1 Results
=========

The figures below are the flow's own (slow corner of ``func`` for setup).

===========================================  =========================  =========================
Item                                         signoff-3 (flow, 480add6)  fp2
===========================================  =========================  =========================
ACS flip-flops above TB                      447 of 608                 0 of 608
Setup, hold after the tree and repair        +0.14 ns, +0.10 ns         +0.14 ns, +0.09 ns
Global-route overflow                        0                          0
SRAM pin buffers                             887                        886
Routed, extracted at sign-off's scaling      -0.506 ns (sign-off)       +0.150 ns, hold +0.066 ns
Router violations after detailed routing     0                          0
===========================================  =========================  =========================

The ECO stage printed:

::

  [INFO FLW-0060] routed, extracted: setup 0.150 ns, hold 0.066 ns
  [INFO FLW-0061] no ECO needed

The same stage on the routed database of ``signoff-3`` reads -0.506 ns on
the path on which sign-off reads -0.5063 ns, so the two figures are read
on one scale.

2 What it decided
=================

The routing-only channel keeps the ACS array below TB, and the worst routed
path of the trial has +0.150 ns at sign-off's slow-corner capacitance,
against -0.506 ns in ``signoff-3``. Every SRAM signal pin still has a cell
within 60 um (``make check_floorplan`` passed on its placement). The
traceback (63 of its 107 flip-flops) and part of the frame-buffer ports
still stand in the band above TB; their worst paths had over 4 ns of slack
in ``signoff-3``.
