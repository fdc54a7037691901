.. ============================================================================
.. signoff-7.rst
.. Release record: make signoff of commit 0a7867d, releases 1.0 and 1.1
.. ============================================================================

==================================================
Run record: signoff-7, release 1.1
==================================================

Run ``signoff-7`` was ``make signoff SIGNOFF_FLAGS=--record
PORT_WINDOWS_RUN=signoff-7`` of commit 0a7867d in a clean clone on 15 cores,
with the flow's thread count at 8 and the specification's lock folder beside
the clone, so that ``lock`` was judged. It ran from 16:00 to 19:36. The
release 1.0 flow and GDS took until 17:24, and the two branches then ran side
by side until 19:36. Every one of the 21 steps passed and ``make signoff``
exited with 0.

Release 1.0 came out byte-identical to runs ``signoff-5`` and ``signoff-6``
(final database and netlist). Both sign-off runs wrote ``runs/signoff.csv``
without changing one figure of ``signoff-6``. The flow's final image of the
ECO's database, the ECO's cell picture and the IR map were byte-identical to
``signoff-6.png``, ``eco1-cells.png`` and ``ir-signoff-6.png``, so those
files stand for this run too. The commits after 0a7867d change documents,
run records and ``signoff/pending`` only.

1 What the run added
====================

Commit 0a7867d adds three steps against ``signoff-6`` and counts
``eco1_scan_cut`` correctly:

- ``eco1_overflow`` now reads the router's total overflow from the final
  congestion table, and ``eco1_overflow_bad`` must see it fail on a figure.
- ``eco1_port_windows`` measures the pad windows of mode ``func`` and the
  tester windows of mode ``shift`` on the ECO's final database with the
  ECO sign-off run's extraction.
- ``make test`` (not part of this run) gained ``eco1_read_test`` and
  ``eco1_read_test_bad``, section 4.

2 The project's checks
======================

The summary of ``build/signoff/summary.txt`` is given below, with the main
line of each step's log.

.. code-block:: text

   pass roscoff check_floorplan
   pass roscoff check_layers           53 port pins above Metal5, all on bond pads
   pass roscoff scan_sim_final         256 bits from SRAM outputs unjudged, as in 1.0
   pass roscoff clock_report           slow skew 0.497 ns, fast 0.272 ns
   pass roscoff xcheck
   pass roscoff signoff_run            SIGNOFF OPEN (section 3)
   pass roscoff ir_map                 VDD 4.09 mV (0.34%), VSS 3.95 mV (0.33%)
   pass roscoff_eco1 eco1              1010 cells added, 9 diodes, no repair round
   pass roscoff_eco1 eco1_check_layers
   pass roscoff_eco1 eco1_overflow     OVERFLOW PASS ... total overflow 0
   pass roscoff_eco1 eco1_overflow_bad OVERFLOW FAIL: 75323
   pass roscoff_eco1 eco1_scan_sim     SCAN masked flip-flops 0
                                       SCAN SRAM pins observed 697 of 697
   pass roscoff_eco1 eco1_scan_cut     fails on u_core.u_acq0.u_macro/A_DIN[3] alone
   pass roscoff_eco1 eco1_clock_report slow 1.378 to 1.892 ns, skew 0.514 ns;
                                       fast 0.626 to 0.902 ns, skew 0.276 ns
   pass roscoff_eco1 eco1_xcheck       on the patched RTL
   pass roscoff_eco1 eco1_signoff_run  SIGNOFF OPEN (section 3)
   pass roscoff_eco1 eco1_port_windows tables in section 5
   pass roscoff_eco1 eco1_ir_map       VDD 4.16 mV (0.35%), VSS 3.96 mV (0.33%)
   pass roscoff_eco1 eco1_image
   pass roscoff_eco1 views             VIEWS PASS: 13 views
   pass roscoff_eco1 views_check       VIEWS CHECK PASS: 13 sessions

The overflow check routed the final placement globally from scratch with the
flow's layers, adjustments and 30 extra iterations. Its bad input took 80% of
every layer's capacity away and stopped the router after two extra
iterations (1 min 40 s of global routing)::

   good  Total          2580091        339633           13.16%             0 /  0 /  0
         OVERFLOW PASS: global route of the final placement, total overflow 0
   bad   Total           662168        372672           56.28%            13 / 18 / 75323
         [WARNING GRT-0115] Global routing finished with congestion.
         OVERFLOW FAIL: 75323

3 Sign-off verdicts
===================

.. code-block:: text

   roscoff       SIGNOFF OPEN roscoff (not signed off): 28 passed; open: routing;
                 not applicable: frozen, rebuilt, levels, faults, record
   roscoff_eco1  SIGNOFF OPEN roscoff_eco1 (not signed off): 29 passed; open:
                 routing; not applicable: rebuilt, levels, faults, record
   both          PASS lock; OPEN routing 4 of 5 items passed
                 fail top_layer: 53 nets above Metal5: adc_i[0] on TopMetal2
                 at 105.000 1601.000 um ... [open: tool: ...]

   equiv  note: compared only with scan_en = 0, u_scan_mux_*.u_cell/A1 = 0
   rtl    note: compared only with scan_en = 0, u_scan_mux_*.u_cell/A1 = 0, test_mode = 0
          note: not a full proof: 112 of 18328 compare points rest on 20000 random cycles

The only open item of either configuration is ``routing:top_layer``, which
counts the bond-pad port pins on TopMetal2 as nets above Metal5. It was
judged again by version 1.6d of the command and still fails the same way, so
both ``tool:`` rows stay in ``signoff/pending``. ``lock`` passed in both
(2 of 2 and 1 of 1 items). Against ``signoff-6`` each configuration gained
one passed check, ``lock``, which was not applicable there.

4 Test-mode read data
=====================

``make eco1_read_test`` puts 400 random vectors on every macro address,
data and enable pin of each of the seven wrappers of the patched RTL, with
``test_mode`` high and ``read_pending_q`` at 1, and compares each read
register with the table of specification 8.1. It is part of ``make test``,
not of this run. In a clean clone of 264226d it gave::

   READ_SELECT PASS: 2800 vectors on 7 wrappers match the test-mode table

``make eco1_read_test_bad`` swaps the two parity taps of
``sram_read_select`` in a copy, and the test fails on exactly those bits::

   READ_SELECT FAIL u_core.u_acq0 bit 15: 190 of 400 vectors differ from the table
   READ_SELECT FAIL u_core.u_acq0 bit 16: 190 of 400 vectors differ from the table
   ...
   READ_SELECT FAIL u_core.u_tb bit 31: 199 of 400 vectors differ from the table
   READ_SELECT FAIL u_core.u_tb bit 32: 199 of 400 vectors differ from the table
   READ_SELECT FAIL: 14 errors
   eco1_read_test_bad PASS: the test fails on the two swapped bits of every wrapper

A copy with ``A_DIN`` bits 4 and 5 swapped was also tried by hand and failed
on bits 4 and 5 of every wrapper.

5 Windows on release 1.1
========================

``eco1_port_windows`` gave the windows of release 1.1 below, which replace
the release 1.0 figures (``signoff-5``) and the tester windows of
``signoff-3`` in the integration notes. The figures that moved are listed
below in ns. Every other pad window and strobe figure is unchanged at two
decimals.

==============================================  ==============  ==========  ==========
Figure                                          Corner          Before      signoff-7
==============================================  ==============  ==========  ==========
``adc_strobe`` setup                            typical         0.81        0.80
``dac_i``, ``dac_q``, ``epoch_out`` latest      fast            2.85        2.86
``status_lock``, ``status_irq`` latest          slow            6.47        6.48
``status_lock``, ``status_irq`` earliest        slow            5.43        5.44
``spi_mosi`` setup                              slow, fast      1.46, 1.21  1.47, 1.22
``spi_miso`` latest                             typical         3.86        3.85
``spi_miso`` earliest                           slow            5.53        5.52
``func`` hold slack                             slow            +0.046      +0.102
``func`` hold slack                             fast            +0.055      +0.062
Shift: setup of ``scan_en`` (signoff-3)         slow, fast      6.72, 2.95  5.70, 2.63
Shift: setup of the other inputs (signoff-3)    slow, fast      1.18, 1.10  1.25, 1.13
Shift: hold of the inputs (signoff-3)           slow, fast      1.25, 0.61  1.24, 0.57
Shift: latest output change (signoff-3)         slow, fast      7.34, 2.97  7.31, 2.94
Shift: earliest output change (signoff-3)       slow, fast      5.05, 1.92  5.13, 1.95
==============================================  ==============  ==========  ==========

The shift windows moved the most because they were last measured on the
layout of ``signoff-3``, an earlier placement and route. The ``scan_en`` setup is 1 ns
shorter at the slow corner, and every shift window still fits the tester's
5 ns to 10 ns input change and 40 ns strobe window.

6 Against signoff-6
===================

Every figure that ``signoff`` records is the same as in ``signoff-6``
(``runs/signoff.csv`` unchanged), and so are the project's figures in
section 2. The ones that the README quotes are listed below.

======================================  ==================  ==================
Figure                                  signoff-6           signoff-7
======================================  ==================  ==================
Setup slack, worst (ns)                 +0.165 fast         +0.165 fast
Hold slack, worst (ns)                  +0.062 fast         +0.062 fast
Cell area (um2)                         753,600             753,600
Power, workload window (mW, estimate)   64.53               64.53
IR drop VDD, VSS (estimate)             0.35%, 0.33%        0.35%, 0.33%
Clock pin slew, typical (ps)            130.86              130.86
Project steps passed                    17 of 18            21 of 21
Checks passed, roscoff / roscoff_eco1   27 / 28             28 / 29 (lock)
======================================  ==================  ==================

7 Not run or unchecked
======================

- The hold guard of the ECO's repair rounds was not exercised, since no
  round was needed, as in ``signoff-6``.
- ``A_MEN`` and ``A_BIST_MEN`` are 0 in test mode, so the enable requests
  in front of the ``test_mode`` gate are not observed by scan, and the
  functional request behind ``A_MEN`` is reached by no production test
  (design review E1).
- The clock pin slew of correlator tap[9] was not traced again. It reads
  130.86 ps at the typical corner here as in ``signoff-6``, whose trace gave
  166 ps at the slow corner (design review 8.2, row C1).
- Mode ``bist`` has no window table of its own. Its constraints give the
  pads the same budgets as ``func``, and the sign-off run times it.
- Power, IR and the SRAM arcs rest on the SRAMs' Liberty models and are
  estimates.
