.. ============================================================================
.. signoff-8.rst
.. Release record: make signoff of commit 565a9a4, release 2.0
.. ============================================================================

==================================================
Run record: signoff-8, release 2.0
==================================================

Run ``signoff-8`` was ``make signoff SIGNOFF_FLAGS=--record
PORT_WINDOWS_RUN=signoff-8`` of commit 565a9a4 in a clean clone on 15 cores,
with the flow's thread count at 8 and the specification's lock folder beside
the clone, so that ``lock`` was judged. It ran from 04:23 to 07:31. The flow
and the sealed, filled GDS took until 05:58, and the two groups of steps then
ran side by side. ``make signoff`` exited with 2.

The sign-off verdict is SIGNOFF FAIL, on one antenna net. Of the 18 project
steps, 15 passed. ``signoff_run`` failed with the verdict, and ``clock_slew``
and ``clock_slew_bad`` could not read the tree (section 3). Release 2.0 is
therefore not signed off, and the hand-off stays release 1.1.

An earlier start of commit 55c81ee (pad buffers of ``sg13g2_buf_16``) was
stopped in detailed routing when the trial of section 6 of ``trial-2.0.rst``
gave the smaller pad buffer. Its flow through global routing was identical
to the trial's, and it was not recorded.

1 Project steps
===============

The summaries ``summary_main.txt`` and ``summary_checks.txt`` are given below,
with the main line of each step's log.

.. code-block:: text

   FAIL signoff_run        SIGNOFF FAIL (section 2)
   FAIL clock_slew         the net driven by clkbuf_5_23_0_core_clk_regs/X has no
                           parasitics, in all nine modes and corners (section 3)
   FAIL clock_slew_bad     the same stop, on the copy with the weak pad buffer
   pass port_windows       tables in section 5
   pass ir_map             VDD 3.55 mV (0.30%), VSS 3.42 mV (0.28%)
   pass views              13 views
   pass views_check        VIEWS CHECK PASS: 13 sessions
   pass check_floorplan    CHECK PASS; utilization 52.97% (52.55% without spares)
   pass check_floorplan_bad fails on the removed group, its reach and the clocked
                           spare flip-flop
   pass check_layers       53 port pins above Metal5, all on bond pads
   pass scan_sim_final     SCAN masked flip-flops 0; SRAM pins observed 697 of 697;
                           SRAM requests observed 14 of 14
   pass scan_cut           fails on u_core.u_acq0.u_macro/A_DIN[3] alone
   pass scan_cut_request   fails on u_core.u_tb.bist_men_request alone
   pass synth_flat_bad     synthesis fails on a netlist that is not flat
   pass clock_report       slow 1.384 to 2.063 ns, skew 0.679 ns;
                           fast 0.613 to 0.929 ns, skew 0.316 ns (every mode)
   pass xcheck             XCHECK PASS
   pass release_equiv      14268 of 14268 points proved against 781e413, 205 s
   pass release_equiv_bad  6 of 14268 points unproved, the A_MEN net of the six
                           1024x32 wrappers

The spare rule passed with 65 groups (53 grid tiles and 12 for reach), 845
cells and 13,091 um2, every spare fixed, tied within its group, open at its
outputs and on no chain or clock net.

2 Sign-off verdict
==================

.. code-block:: text

   SIGNOFF FAIL roscoff (not signed off): 27 passed; failed: antenna; open:
   routing; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net5356 on Metal3 at
           sram_pin_buffer731/A (ratio 590.49, at most 200.00)
   OPEN  routing      4 of 5 items passed
           fail top_layer: 53 nets above Metal5 ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed, 4339 s
   PASS  lvs          25 of 25 items passed

Every other check passed: design, size, placement, structure, crossings,
equiv, grid, bench (16 of 16), parasitics, electrical, corners, coverage,
macros, constrained, exceptions, sdc, power, rtl, gatesim, ir and goals.

``net5356`` is a BIST address net. A ``sg13g2_buf_8`` at (1349, 1465) um
drives four SRAM pin buffers, the farthest ``sram_pin_buffer731`` at (720,
1200) um beside ACQ1, whose input ends a Metal3 run with a ratio of 590.49.
The flow's five rounds of antenna repair after detailed routing each added a
diode, but the legalizer put each one up to 500 sites away, where it joined
the net beyond that gate's Metal3 run. The flow's own check still reported
one violation when routing ended. Commit 8b37965 adds a stage in the
router's session that puts a diode at each pin still over the ratio, with
every other cell locked, and routes only that net again. On this run's
global-route database (trial ``t20-ant``, ``trial-2.0.rst`` section 7) it
placed one diode 16.3 um from the pin, and ``check_antennas`` then reported
none. No sign-off run has judged it yet.

``routing:top_layer`` fails as in ``signoff-7`` and stays a ``tool:`` row.

3 Clock tree slew
=================

The tree script left two ``clk`` tree buffers without a load
(``clkbuf_5_23_0_core_clk_regs`` and ``clkbuf_7_117__f_core_clk_regs``).
Their output nets have no wire, so the sign-off extraction has no parasitics
for them, and ``clock_slew`` stopped on the first one in every mode and
corner, as a check that cannot read a net must. ``clock_slew_bad`` failed
because its check stopped the same way. Commit 00df056 lists such drivers
under the table and reads them at no load, and still fails on any other
net without parasitics. ``make clock_slew`` and ``make clock_slew_bad`` of
that commit on this run's database and extraction gave the table below.

.. code-block:: text

   mode   corner             pins   over  worst (ps)  worst pin         verdict
   func   slow_1p08V_125C    8752      3       189.0  pad_clk/p2c       FAIL
   func   typ_1p20V_25C      8752      0       119.9  pad_clk/p2c       pass
   func   fast_1p32V_m40C    8752      0        80.9  clktap_end_22/A   pass
   shift  slow_1p08V_125C    8740      2       189.0  pad_clk/p2c       FAIL
   shift  typ_1p20V_25C      8740      0       119.9  pad_clk/p2c       pass
   shift  fast_1p32V_m40C    8740      0        80.9  clktap_end_22/A   pass
   bist   slow_1p08V_125C    8752      3       189.0  pad_clk/p2c       FAIL
   bist   typ_1p20V_25C      8752      0       119.9  pad_clk/p2c       pass
   bist   fast_1p32V_m40C    8752      0        80.9  clktap_end_22/A   pass

     189.0 fall sg13g2_IOPadIn   pad_clk/p2c OVER
     188.9 fall sg13g2_IOPadIn   pad_spi_sclk/p2c OVER
     155.5 rise sg13g2_buf_8     clktap_end_22/A OVER
     141.7 fall sg13g2_buf_8     clkpad_clk/A
     141.7 fall sg13g2_buf_8     clkpad_spi_sclk/A
     138.2 rise sg13g2_buf_16    clkbuf_0_u_core.spi_clock/A

   clock_slew_bad PASS: the check fails on clkpad_clk/X in every mode and corner

Three pins are over 150 ps, all at the slow corner. The pads' own outputs
read 189 ps: the kit's ``sg13g2_IOPadIn`` falls in no less than 208 ps into
24 fF, the smallest load of its table, and about 189 ps into the pad
buffer's input, so the plan's limit at the pad's core-side output cannot be
met with this pad. The buffers beside them read 141.7 ps.
``clktap_end_22/A``, the input of the last buffer of a repeated tap wire,
read 155.5 ps on the extraction against at most 141.6 ps for every tree pin
at global route, so the check on global-route parasitics left too little
margin for that wire. Every other tree pin read at most 141.7 ps. Sign-off's
own clock slew item at the typical corner read 65.7 ps
(``gen_correlator[1].u_correlator.tap``), where release 1.1 read 130.9 ps.

The tree script's log of split leaves::

   [INFO FLW-0052] leaf clknet_5_31_0_u_core.u_correlator_bank.common_clk of 5 sinks split:
     4 south of u_core.u_acq0.u_macro, 1 north of u_core.u_acq0.u_macro
   [INFO FLW-0052] leaf clknet_5_13_0_u_core.u_correlator_bank.common_clk of 5 sinks split:
     1 south of u_core.u_acq0.u_macro, 4 north of u_core.u_acq0.u_macro
   [INFO FLW-0052] leaf clknet_5_14_0_u_core.u_correlator_bank.common_clk of 5 sinks split:
     1 south of u_core.u_acq0.u_macro, 4 north of u_core.u_acq0.u_macro
   [INFO FLW-0054] pad_clk drives clkpad_clk at (379, 1335) um
   [INFO FLW-0054] pad_spi_sclk drives clkpad_spi_sclk at (1334, 2377) um

4 Timing and skew
=================

Setup and hold of sign-off, in ns, worst over each mode and corner.

=====  =====  ==========  ==========  ==========
Mode   Check  Slow        Typical     Fast
=====  =====  ==========  ==========  ==========
func   setup  +0.152      +0.360      +0.289
func   hold   +0.244      +0.132      +0.067
bist   setup  +0.152      +0.360      +0.289
bist   hold   +0.244      +0.132      +0.067
shift  setup  +8.331      +8.668      +8.897
shift  hold   +0.244      +0.132      +0.056
=====  =====  ==========  ==========  ==========

The worst setup path runs from ``u_correlator_bank.wiped_q[4]`` to
``u_tracking.acc_p_q_q[23]`` at the slow corner; release 1.1's worst was
+0.165 ns. The worst hold is ``spi_request_toggle`` to the request
synchronizer in ``shift`` at the fast corner, +0.056 ns against release
1.1's +0.062 ns. Both lost 6 to 13 ps. The skew over all sinks grew from
0.514 to 0.679 ns at the slow corner: the earliest sinks are the clock pins
of the correlator gate copies (``gen_group_gate[0].u_gate.u_cell_10``, 1.384
ns), which the tree now reaches ahead of their flip-flops by the gate's
delay, and the latest the search code generator's registers
(``u_search_code.g1_q[1]``, 2.063 ns), a group cut off the tree and fed over
a repeated tap wire. The skew is under the 0.7 ns limit and over the 0.5 ns
target. Port skew, which sign-off judges, stayed small (0.159 ns at the slow
corner, limit 0.5 ns).

5 Windows
=========

``port_windows`` measured every mode on this database with the sign-off
extraction. They are not copied into the integration notes, which describe
the hand-off, release 1.1. Windows at the pads, ``func`` and ``bist`` (the
two tables are equal at two decimals), in ns:

===================================  =========================================  ====  =======  ====
Ports                                Window                                     Slow  Typical  Fast
===================================  =========================================  ====  =======  ====
``adc_i``, ``adc_q``                 setup before the sample-phase edge         1.17  1.10     1.02
``adc_i``, ``adc_q``                 hold after the sample-phase edge           1.30  0.89     0.65
``adc_strobe``                       setup before every edge                    0.44  0.64     0.71
``adc_strobe``                       hold after every edge                      1.40  0.94     0.68
``dac_i``, ``dac_q``, ``epoch_out``  latest change after the loading edge       7.38  4.48     2.98
``dac_i``, ``dac_q``, ``epoch_out``  earliest change after the loading edge     5.19  3.01     2.00
``status_lock``, ``status_irq``      latest change after the loading edge       6.55  4.03     2.79
``status_lock``, ``status_irq``      earliest change after the loading edge     5.61  3.25     2.15
``spi_mosi``                         setup before the rising ``spi_sclk`` edge  1.25  1.20     1.13
``spi_cs_n``                         fall before the first rising ``spi_sclk``  3.40  2.44     1.85
``spi_miso``                         latest change after the rising edge        6.69  4.15     2.87
``spi_miso``                         earliest change after the rising edge      5.65  3.29     2.18
===================================  =========================================  ====  =======  ====

Strobe capture: setup slack 0.559, 0.360 and 0.289 ns (slow, typical, fast);
the lowest clock arrival that meets setup is 1.06, 0.68 and 0.43 ns. Mode
``shift``, in ns (slow, fast): setup of ``scan_en`` 7.29, 3.14; setup of the
other inputs 1.32, 1.14; hold of the inputs 1.40, 0.68; latest output change
7.38, 2.98; earliest 5.19, 2.00. Every shift window fits the tester's 5 ns to
10 ns input change and 40 ns strobe window.

6 Against signoff-7
===================

======================================  ====================  ====================
Figure                                  signoff-7 (1.1)       signoff-8 (2.0)
======================================  ====================  ====================
Sign-off verdict                        OPEN (tool row)       FAIL (antenna, 1 net)
Setup slack, worst (ns)                 +0.165 fast           +0.152 slow
Hold slack, worst (ns)                  +0.062 fast           +0.056 fast (shift)
``clk`` skew, slow / fast (ns)          0.514 / 0.276         0.679 / 0.316
``clk`` insertion, slow latest (ns)     1.892                 2.063
Clock pin slew, typical (ps)            130.9                 65.7
Clock tree slew, slow, worst (ps)       335 (root wire) [1]   189.0 pad, 155.5 tree
Synthesized cells                       34,992                34,966
Cell area (um2)                         753,600               768,690
Spare cells                             none                  845 in 65 groups
Utilization                             52.1% [2]             52.97%
Wire length, routed (m)                 2.478                 2.530
Global-route overflow                   0                     0
Power, workload window (mW, estimate)   64.53                 65.21
IR drop VDD, VSS (estimate)             0.35%, 0.33%          0.30%, 0.28%
SRAM pins, requests observed by scan    697 of 697, 0 of 14   697 of 697, 14 of 14
Project steps passed                    21 of 21              15 of 18
======================================  ====================  ====================

[1] ``make clock_slew`` on the release 1.0 database of ``signoff-7``, run
later; the step was not part of that run. [2] At the floorplan freeze,
without the ECO's cells.

The IR maps of this run are ``ir-signoff-8.png`` and
``ir-signoff-8-hotspot.png``, and the flow's final images
``signoff-8.png`` (routed chip) and ``signoff-8-clocks.png`` (clock nets).

7 Not run or unchecked
======================

- The antenna stage of commit 8b37965 and the slew check of commit 00df056
  are later than this run. Neither has been through a release run.
- The pads' own outputs stay over the plan's 150 ps at the slow corner;
  ``clktap_end_22/A`` is over by 5.5 ps; two tree buffers drive no load.
- Power, IR and the SRAM arcs rest on the SRAMs' Liberty models and are
  estimates.
- The mutant proofs of commit a3b9a59 were not part of this run.
- ``lock`` passed with the specification's limits; the outline goal held
  (die 6.3829 mm2).
