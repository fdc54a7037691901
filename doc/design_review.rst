.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ============================================================================

=========================
Roscoff-ISL design review
=========================

Before design work the plan was reviewed against the requirements by readers
who had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. The plan was fixed for each
finding. The covering runs are runs of ``tb/roscoff_tb.sv`` (``+test=NAME``),
checks of ``signoff`` and the project's own scripts. A script marked "not yet
in the repository" is planned and does not cover its row yet.

1 Review of the plan
====================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ``spi_sclk`` reset synchronizer stepped only inside a frame, so
       after ``rst_n``, and after every frame if ``spi_cs_n`` shared it, the
       first two MOSI bits reached logic still in reset and the frame was
       misaligned.
     - serious
     - Frame logic reset asynchronously by ``spi_cs_n`` high or ``rst_n``
       low and released by the falling ``spi_cs_n``, timed as recovery and
       removal. Writes commit only at edge 56.
     - ``+test=spi`` (first frame after ``rst_n``, frames cut short, long
       frames, ``rst_n`` during a frame), ``+test=resets`` (``rst_n`` across
       a write and a read transfer), ``signoff`` slack (recovery, removal)
   * - R2
     - A soft-reset bit that also cleared the register file and the SPI
       receiver saw its own write again after the release, so the ``clk``
       domain reset every few cycles until ``spi_cs_n`` rose.
     - serious
     - Bit, register file and SPI receiver on ``rst_n`` only. The write
       starts a 16-cycle counter, and frame-buffer accesses meanwhile read
       0xDEAD_BEEF or are dropped.
     - ``+test=spi`` (soft reset with ``spi_cs_n`` rising 50 ns and 1 us
       after the last edge, one reset of 16 cycles)
   * - R3
     - One strobe glitch or missing toggle at lock put the sample phase on
       the odd edges. The DAC then loaded 10 ns before the converter edge,
       missed its 8 ns budget by about 5 ns, and the ADC-to-DAC delay moved
       by 10 ns unnoticed.
     - serious
     - Lock after four regular intervals, a check of every cycle after the
       lock, a sticky interrupt bit and ``status_lock`` low on a mismatch,
       and a re-lock through the datapath reset after four mismatching
       samples in a row.
     - ``+test=strobe`` (glitch, missing toggle, stuck high, stuck low,
       10 ns slips both ways, latency after each)
   * - R4
     - BIST started during traffic changed ``A_BIST_EN`` next to live
       accesses (TB is used every cycle), which the macro forbids and neither
       its model nor STA detects.
     - serious
     - Each SRAM wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle
       before, of and after an ``A_BIST_EN`` change and asserts the rule.
       Functional accesses are dropped rather than stalled, since BIST holds
       the datapath in reset.
     - ``bist_switch_quiet`` assertion in every run, ``+test=bist`` (BIST
       during traffic, traffic after BIST)
   * - R5
     - Scan shift passed through the reset synchronizers, the soft-reset
       term and the ``spi_cs_n`` term, so a shifted pattern could reset the
       ``clk`` domain and wipe every chain.
     - serious
     - In test mode the ``reset_sync`` outputs follow the ``rst_n`` pad and
       the counter, BIST and ``spi_cs_n`` terms are gated off. The
       ``shift`` constraints hold ``rst_n`` at 1.
     - ``make scan_sim`` (``tests/scan_sim.sh``), which shifts the four
       chains with ``spi_cs_n`` toggling
   * - R6
     - TB (784.48 by 118.78 um) did not fit the 590 um centre region at R0
       and overlapped the east region or a frame buffer.
     - serious
     - TB at R0 across x 720 to 1504 under the north band. A quarter turn
       was rejected because its Metal4 supply pins would run parallel to the
       Metal5 stripes.
     - ``make check_floorplan`` (``tests/check_floorplan.tcl``, not yet in
       the repository), ``signoff`` macros
   * - R7
     - The west column of 26 pads filled a 2,720 um die and left no room for
       the fillers that the supply pads need beside other pads, and DRC has
       no waiver.
     - moderate
     - West IO supply pads moved to the north and south, fillers on both
       sides of every supply pad, die 2.76 mm tall.
     - ``signoff`` drc
   * - R8
     - In ``shift`` the SPI flip-flops were clocked through ``clock_mux``
       and a local tree from a ``clk`` leaf, about 0.85 ns late, over both
       the insertion and the skew limit.
     - moderate
     - The multiplexer's ``clk`` input comes from an early tree node, and
       insertion and skew are reported for every mode.
     - clock insertion and skew script, ``shift`` mode at both corners (not
       yet in the repository), ``signoff`` clocks
   * - R9
     - Utilization of 52% on the synthesized netlist read about 54% after
       scan replacement added about 0.08 mm2.
     - moderate
     - Utilization defined after scan insertion and before clock tree
       synthesis, and the core sized from it (3.2 mm2).
     - utilization script on the placed database (not yet in the
       repository)
   * - R10
     - Macro bands of 336 um held 336.46 um macros, and each frame-buffer
       pair (893 um) was wider than its half band (780 um), so a macro lay
       outside the core.
     - moderate
     - Coordinates redone from the LEF sizes and snapped to the placement
       grid.
     - ``signoff`` macros, ``make check_floorplan`` (not yet in the
       repository)
   * - R11
     - The 5 pF board load is above every output pad's Liberty limit
       (2.1 pF at the slow corner), so the electrical check failed on the
       outputs.
     - moderate
     - The pads' outside pins are listed under ``[[timing.macro_pin]]`` with
       the board load as the reason. The load is inside their delay tables.
     - ``signoff`` electrical
   * - R12
     - The plan gave 0.85 ns of SRAM input hold, but data and mask pins need
       0.91 ns at the slow corner.
     - minor
     - Hold budget and SRAM clock advance use 0.91 ns, and 1.05 ns for the
       TB data pins (specification 13.2).
     - ``signoff`` slack (hold) at both corners
   * - R13
     - M and N written in separate frames let the transmitter run at M new
       over N old in between, a frequency step on a coherent link, and after
       a soft reset the factor need not match M and N.
     - moderate
     - Shadow registers and a commit that starts the divider. The factor
       loads on a sample-phase edge, and its reset value is 1/1.
     - ``+test=turnaround`` (ratio change, one clean step at the DAC)
   * - R14
     - The first search added onto random or unknown SRAM contents, and a
       soft reset in mid-search biased the next search.
     - moderate
     - The first pass of each search writes instead of adding.
     - ``+test=acquisition`` (soft reset in mid-search, then searches over
       zero samples that must read 0), four-state simulation (not yet in the
       repository)
   * - R15
     - A full search with dwells of a whole code period takes 640,000
       cycles, far over the 50,000-cycle workload.
     - moderate
     - Dwell length programmable (64 samples and up in the specification),
       and the workload uses 64-sample dwells (S5).
     - ``+test=workload`` (``FIGURE search_dwells``, run under 50,000
       cycles)
   * - R16
     - ceil(2046 / N) times N overshoots 2,046, so the last dwell added onto
       wrapped phases or folded onto low addresses (N = 40).
     - minor
     - Correlators at phase 2,046 or above write nothing in the last dwell,
       and the peak search reads phases 0 to 2,045 only.
     - ``+test=acquisition`` (search case 1, peak at phase 2,045 in the last
       dwell)
   * - R17
     - ``status_lock`` and ``status_irq`` had no budget and would have been
       unconstrained endpoints.
     - minor
     - Timed against ``clk`` with a 5 ns output delay and a 5 pF load. The
       pad alone takes 5.0 ns into 5 pF at the slow corner (first placement),
       so no single-cycle path meets that budget. The status registers now
       load at most every other edge and the pins are two-cycle paths
       (section 3 below).
     - ``signoff`` constrained and slack, CI flow check for unconstrained
       endpoints, assertion in ``register_file``

2 Second review
===============

A second review of the plan found the five cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan fed the correlator bank and the tracking channel from one
       code delay line, so every search moved the replica under the tracking
       loops.
     - serious
     - The correlator bank has its own code generator and delay line.
     - ``+test=acquisition`` (searches on a coded signal while tracking runs
       and the range tags are checked at every epoch)
   * - S2
     - The datapath reset restored the default ratio, so every soft reset or
       re-lock stepped the transmit frequency.
     - moderate
     - Ratio registers, divider and factor are reset by ``rst_n`` only.
     - ``+test=turnaround`` (soft reset and re-lock keep the ratio, re-lock
       and ``rst_n`` during a division)
   * - S3
     - The strobe monitor missed a one-cycle slip and never re-locked on a
       stuck strobe.
     - serious
     - Every cycle is checked after the lock, and four mismatching samples
       in a row re-lock, a stuck strobe included.
     - ``+test=strobe``
   * - S4
     - Scan capture paths between SPI and core flip-flops were untimed.
     - moderate
     - The ``shift`` constraints leave ``scan_en`` free, so shift and capture
       are timed at 50 ns with no crossing exceptions.
     - ``signoff`` slack in mode ``shift``, the capture cycle of
       ``make scan_sim``
   * - S5
     - The workload's 256-sample dwells kept each acquisition SRAM busy in
       about 6% of cycles, although shorter dwells are allowed, so the IR
       limit would have been signed off at too low a current.
     - moderate
     - The workload runs 64-sample dwells and restarts each search as soon
       as it is done. The design's own pattern (writes only on the first
       pass, one read and one write per phase on later passes, a peak search
       that reads both macros every cycle) then gives about 14% on ACQ0 and
       ACQ1, not the 25% the case estimated.
     - ``+test=workload`` (``FIGURE acq0_access_percent`` and the other
       six)

3 Later changes
===============

A change to the plan made after the reviews is listed below, with the case
that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the R17 budget the status pins failed setup by 1.58 ns at the
       first placement with ideal clocks, and by about 4.5 ns once the 3 ns
       clock insertion is added, because the 16 mA pad takes 5.0 ns into the
       5 pF load.
     - moderate
     - ``status_lock`` and ``status_irq`` load at most every other edge, on
       the edge after each sample-phase edge while locked, so events at
       sample-phase edges still show one edge later. The pins are timed as
       two-cycle paths with the 5 ns output delay kept.
     - assertion in ``register_file`` in every bench run, ``signoff`` slack
       on the status pins
   * - C2
     - During scan shift the SRAM enables followed the chains, so the macros
       were written with shift data and ``A_BIST_EN`` toggled next to
       accesses. Captured SRAM outputs then depended on the power-up state
       (81 bits differed over six random starts in ``make scan_sim``).
     - moderate
     - The SRAM wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low while
       ``test_mode`` is high. The 256 flip-flops that an SRAM output reaches
       still capture the macro's power-up contents, so the scan simulation
       leaves them unjudged.
     - ``make scan_sim``
   * - C3
     - In the first routed layout (run ``route-1``) mode ``shift`` failed
       hold by up to 1.28 ns at the slow corner on the paths from the tester
       inputs to the first flip-flops of the chains: the constraints let the
       tester change its inputs right at the ``clk`` edge, while the clock
       reaches the flip-flops 1.9 ns after it.
     - moderate
     - The tester changes its inputs 5 ns to 10 ns after the rising edge of
       ``clk`` at the pin (``doc/interface.rst``, test pins), which covers the
       3.5 ns insertion limit. ``constraints/shift.sdc`` and the shift port
       entry in ``signoff/roscoff.toml`` give the 5 ns minimum input delay.
     - ``signoff`` hold slack of mode ``shift``
   * - C4
     - The sign-off comparison of the routed netlist with the RTL (run
       ``route-1``) found 170 registers of the RTL without a partner:
       synthesis had merged equal registers, among them the 96 bits of the
       BIST data registers, which always hold one value, and the one-cycle
       delays of the correlators' shift strobe. The comparison then failed on
       901 registers and 250 SRAM pins in their fan-out.
     - minor
     - ``mbist`` holds the March data background in one flip-flop and drives
       every data bit of the seven SRAMs from it. ``flow/synth.tcl`` marks
       every register keep, so that synthesis merges none (76 flip-flops
       more).
     - ``signoff`` checks ``rtl`` and ``equiv``; the bench's BIST run

4 Review of the layout of run signoff-2
=======================================

A reading of the layout of run ``signoff-2`` (floorplan, constraints, flow
settings, run records, layout and IR pictures) found the cases listed below.
No flow was run for it. The covering run of every row is run ``signoff-3``
(``runs/signoff-3.rst``), and every check in the last column passed again
in run ``signoff-5`` (``runs/signoff-5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - RXFB1 drove its pins into the 62 um channel above TB, half of it
       blocked, while their loads stood below TB, and the pocket north of TB
       and east of RXFB1 (about 650 by 400 um) was blocked whole because it
       was reached only around TB. ``A_DOUT[31]`` loaded 119.7 fF and
       ``A_BIST_DIN[31:30]`` saw 0.714 ns of slew, over their limits, and
       the worst setup path (+0.120 ns) started at the same pin.
     - serious
     - TB moved 180 um south, which opens a 244 um channel above it, and
       60 um west, which opens a 108 um channel to the core edge beside its
       east end. RXFB1 moved to the east end of the north band, so no pocket
       is left, and the SPI slave, register file, memory BIST and receive
       frame-buffer ports are placed between the two receive frame buffers
       (``flow/floorplan.tcl``). Every SRAM output whose nearest load, and
       every input whose driver, stands over 40 um away gets a buffer of its
       own just outside the halo (``flow/sram_pin_buffers.tcl``).
     - ``signoff`` electrical and slack; ``make check_floorplan`` (macro
       origins, a cell within 60 um of every SRAM signal pin)
   * - L2
     - The grid had no Metal4 straps at the hot spots, which the layer plan
       names, and no IR map after a hot-spot fix existed.
     - serious
     - Metal4 straps over the boxes that hold 90% of the correlator bank
       and of the ACS array and traceback, found from the placed cells
       after global placement and joined to the rails and, by Metal5 taps,
       to the TopMetal1 mesh (``flow/hotspot_straps.tcl``). Clock buffers
       are padded by two sites a side while they are legalized.
     - ``signoff`` grid and ir; ``make ir_map`` before and after maps;
       ``make clock_report``
   * - L3
     - The sign-off figures came from a clone of one commit brought forward
       to another before its GDS step, and two later layout commits had no
       sign-off run.
     - moderate
     - The closing run is a clean checkout of one commit.
     - run record ``runs/signoff-3.rst``
   * - L4
     - SRAM clock taps came out 0.2 to 0.44 ns earlier after routing than
       estimated at the tree, so the skew (0.705 ns against 0.7 ns) depended
       on aiming the taps off their estimate.
     - moderate
     - The net from the clock pad to the root buffer was estimated with
       signal-wire RC (0.19 ns common to every sink), and the clock wire
       figures were high against the extraction. The clock wire RC is
       fitted to the routed arrivals of runs ``route-3`` and ``signoff-2``
       (``flow/layer_rc.tcl``), and the clock report times the pad net with
       the clock figures on an unrouted database.
     - ``make clock_report`` at both corners in every mode
   * - L5
     - The mode SDCs sourced a file of the installed sign-off tool, so the
       constraints handed to integration would not load without it.
     - minor
     - The mode SDCs stand alone. ``make views`` writes one SDC a mode, and
       a plain STA session loads each with the netlist and SPEF.
     - ``make views_check``
   * - L6
     - Mutants: 26 of 30 caught, at the bar, with three survivors that are
       test holes.
     - minor
     - A directed test for each survivor (``runs/bench-mutants.rst``).
     - ``signoff`` mutants

5 Review of the north-band floorplan
====================================

The reworked floorplan of row L1 was given, with the requirements and
section 12 of the specification, to a reviewer who had no part in it. The
reviewer measured trial placement ``fp1`` (TB at (720, 1300), an inclusive
region over the north band, the first version of the pin buffers) and
reported the cases below. The fixes are in the floorplan of run
``signoff-3``, and every check in the last column passed in run
``signoff-5`` (``runs/signoff-5.rst``), the covering run of each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The inclusive region over the north band acted as a fence. Flat
       synthesis leaves the units' logic unnamed, so the region held only
       211 flip-flops (13,399 um2, 4.5% of its rows), global placement
       counted its 314,953 um2 as blocked, and legalization after timing
       repair moved 173 cells out of it by up to 387 um. One evicted cell
       took 1.23 ns on the RXFB1 write address path, which kept +0.05 ns
       before the tree.
     - serious
     - The region is dropped. The band's units are placed between the
       receive frame buffers by their nets, and the script records why.
     - ``make check_floorplan``; ``signoff`` slack
   * - F2
     - The pin-buffer script counted any cell on a net as the pin's nearest
       cell, including the buffer just added for a neighbouring pin, so 167
       SRAM inputs kept far drivers: RXFB1 ``A_BIST_DIN[31]`` stayed 607 um
       from the BIST data flip-flop, the pin that failed slew in
       ``signoff-2``.
     - serious
     - An input counts only its driver, an output its nearest load.
       ``make check_floorplan`` fails when a signal pin has no cell within
       60 um.
     - ``make check_floorplan``; ``signoff`` electrical
   * - F3
     - The specification placed the band under the SPI pads and the ACS
       array in the centre region, while ``spi_mosi`` and ``spi_miso`` stand
       above RXFB1 and the ACS array's cells lie at x 1172 to 1517.
     - moderate
     - Section 12.2 describes the band by the macros around it. The region
       table keeps the first placement of the plan.
     - none (documentation)
   * - F4
     - Buffers at south-facing pins were placed with their top 18.2 um from
       the macro, inside the 20 um halo (475 of 766 by 1.9 um), and were
       moved out by legalization.
     - minor
     - The offset includes the row height.
     - ``make check_floorplan`` (halo clear)

Trial ``fp1`` also overflowed global routing by 14 at TB's two upper
corners, where the band's nets ran around TB through the 28 um left between
its east end and the core edge. TB moved 60 um west for the closing run.

6 Misses of run signoff-3
=========================

The closing run of the reworked floorplan (``runs/signoff-3.rst``) failed on
the cases below. Run ``signoff-4`` (``runs/signoff-4.rst``) is the
sign-off run of their fixes, and found none of them again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The open channel above TB took 447 of the ACS array's 608 flip-flops
       away from the rest of their loop below TB. Their nets went around
       TB, since Metal5 over TB runs the wrong way: setup -0.506 ns at the
       slow corner on 62 paths and 2.93 ns of slew on one net.
     - serious
     - The channel above TB is kept for routing except four rows under the
       RXFB pins.
     - trial ``fp2`` (+0.150 ns at the flow's extraction); ``signoff``
       slack and electrical in ``signoff-4`` (no ACS path or net misses)
   * - M2
     - The ECO stage extracted in the router's session, which drops the
       router's patches: 19,401 minimum-area markers. It also extracted at
       nominal capacitance, which sign-off scales by 1.12 at the slow
       corner, so it read +0.086 ns on a path that failed by 0.506 ns.
     - serious
     - The stage extracts each corner at sign-off's scaling in a session of
       its own on a written copy.
     - the stage's report on the routed database of ``signoff-3``
       (-0.506 ns); ``signoff`` routing and drc in ``signoff-4`` (no
       marker)
   * - M3
     - The strap script took a VSS pad strap for a mesh stripe and laid a
       VDD strap on the VSS stripe beside it: one short in routing and LVS.
     - serious
     - Only stripes that cross the whole core are taken.
     - ``signoff`` routing and lvs in ``signoff-4`` (no short)

7 Misses of run signoff-4
=========================

Run ``signoff-4`` (``runs/signoff-4.rst``) failed on the cases below, all
three in the ECO stage after detailed routing. The fixes are in
``flow/eco.tcl``, and run ``signoff-5`` (``runs/signoff-5.rst``) found
none of them again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M4
     - The ECO swapped one pin pair that repair_timing valued at
       +0.126 ns; the swapped nets had lost their extracted parasitics in
       that estimate, and routed and extracted the path read -0.088 ns
       (setup, code tracking loop, slow corner).
     - serious
     - Setup is repaired by sizing alone, and every round is routed and
       extracted again before the next.
     - the stage's report (+0.156 ns); ``signoff`` slack in
       ``signoff-5`` (+0.176 ns at the slow corner)
   * - M5
     - The ECO repaired setup only: hold -0.018 ns at RXFB0 ``A_DIN[2]``
       at the slow corner.
     - serious
     - Delay buffers to a margin of 0.03 ns, for up to three extracted
       rounds; the first round read -0.125 ns at another pin of the same
       SRAMs, and the second +0.036 ns.
     - the stage's report (+0.036 ns); ``signoff`` slack in ``signoff-5``
       (+0.046 ns)
   * - M6
     - The core side of ``test_mode``'s input pad drove 0.48 pF of wire to
       a gate 1.7 mm away: 1.328 ns of slew against the I/O library's
       limit of 1.2 ns. Placement repair does not buffer the pads' nets.
     - moderate
     - A buffer beside each input pad whose core-side slew is over 90% of
       its limit.
     - ``signoff`` electrical in ``signoff-5`` (no pin over its limit)

8 Review of ECO 1
=================

The plan of ECO 1 (``doc/eco1.rst``) and its draft RTL patch were reviewed by
a reader who had no part in them, with only the requirements, sections 8 to
10 of the specification, the two SRAM wrappers and the macros' pin order.
The findings are listed below. The covering run is ``signoff-7`` (commit
0a7867d, ``runs/signoff-7.rst``), whose ``roscoff_eco1`` half signs off release 1.1.
A row that names ``signoff-6`` was first closed there and holds in
``signoff-7`` too.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``A_MEN`` and ``A_BIST_MEN`` are held at 0 in test mode, so a
       capture sees the same bypass bit whatever the wrapper's enable
       requests are loaded with. The requests and the ``test_mode`` gate
       are not observed; a stuck-at-0 on those pin nets shows only when
       the net is forced.
     - moderate
     - None in ECO 1. Taking the requests in front of the gate would need
       nets that the release's database gives no name to, outside the
       read-select cells. The pin nets are observed. The memory BIST tests
       the request behind ``A_BIST_MEN``. The functional request behind
       ``A_MEN`` is reached by no production test and is exercised only by
       the testbench in simulation. Stated in the specification, section
       10.2, and left for the next base-layer release (section 8.2).
     - ``+test=bist``, ``+test=framebuf`` in simulation; listed as open in
       the README
   * - E2
     - A wrapper loaded with ``read_pending_q`` at 0 holds its read
       register in a capture, so all its pins go unobserved in that
       pattern, and the plan did not say so.
     - moderate
     - The condition is stated in the specification (section 10.2) and
       the integration notes (section 6.1), and the observation run loads
       every ``read_pending_q`` with 1.
     - ``make eco1_scan_sim`` in ``signoff-6``
   * - E3
     - The specification still said that the flip-flops behind the SRAMs
       are not observation points, and had no test-mode read data.
     - moderate
     - Sections 8.1 and 10.2 of the specification and section 6 of
       ``doc/interface.rst`` give the test-mode read data table and the
       observed pin count (697).
     - documents of release 1.1
   * - E4
     - With ``test_mode`` held at 0 for the comparison with the release
       RTL, nothing proves the test-mode read data: taps of two pins
       swapped by hand would still pass every listed check.
     - moderate
     - ``equiv`` holds only ``scan_en`` and the chain inputs of the
       scan-out multiplexers, so the bypass is compared with the
       synthesis of the patched RTL with ``test_mode`` free.
     - ``signoff`` equiv in ``signoff-6``
   * - E5
     - The plan's ``frozen`` row named nothing to keep and no exception,
       so the check would either fail on the replaced buffers or prove
       nothing.
     - moderate
     - ``[frozen]`` keeps ports, pins, pin order, outline, clock tree and
       placement, with no exception. No start cell is replaced or moved:
       each select goes between the ``A_DOUT`` pin and the release's
       buffer, which keeps its cell and place. The fillers are placed again
       around the new cells (100,338 filler and decap cells at the start,
       99,510 at the end in ``signoff-6``), and the check passed with them
       changed, so it does not count filler cells.
     - ``signoff`` frozen in ``signoff-6`` (1,010 cells added, none
       removed, resized or moved)
   * - E6
     - Forcing the macro's own port in simulation never reaches the
       bypass, and cutting only the macro pin would not fail the check.
     - moderate
     - The observation run inverts the net that the driver, the pin and
       the bypass share, and the failing run moves the bypass input off
       that net to a tie cell.
     - ``make eco1_scan_cut`` in ``signoff-6``
   * - E7
     - The plan's timing section left out the gate input added to each
       of the 697 macro input nets and the 54 ``A_DOUT`` pins that had no
       buffer, where the select is an added stage.
     - minor
     - Stated in ``doc/eco1.rst`` section 2.2; every mode is timed by the
       sign-off run.
     - ``signoff`` slack in ``signoff-6``
   * - E8
     - The bypass gates toggle with every address and data change while
       ``test_mode`` is low, which adds power next to the ACQ0 and ACQ1
       hot spot.
     - minor
     - Stated in ``doc/eco1.rst``; measured by ``power`` and ``ir`` on
       the ECO netlist.
     - ``signoff`` power and ir in ``signoff-6``

8.1 Second reading of release 1.1
---------------------------------

A reading of the release 1.1 documents and scripts after run ``signoff-6``
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q2
     - The integration notes handed over pad windows measured on release
       1.0 and shift-mode tester windows measured on ``signoff-3``, while
       the hand-off views come from the 1.1 database.
     - moderate
     - ``make signoff`` measures the pad windows of mode ``func`` and the
       tester windows of mode ``shift`` on the ECO's final database with
       its sign-off extraction (``eco1_port_windows``).
     - ``eco1_port_windows`` in ``signoff-7``
   * - Q3
     - ``eco1_overflow`` had been seen to fail only by a time-out, never on
       an overflow figure.
     - moderate
     - The check reads the router's total overflow, and
       ``eco1_overflow_bad`` takes 80% of every layer's capacity away and
       must fail on that figure.
     - ``eco1_overflow_bad`` in ``signoff-7``
   * - Q4
     - No testbench drove ``test_mode`` high, so a wrong tap order in the
       patch would have passed every check.
     - serious
     - ``make eco1_read_test`` compares each wrapper's test-mode read
       register with the table of specification 8.1 on random pin values;
       ``make eco1_read_test_bad`` swaps two taps and must fail.
     - ``make test`` in CI
   * - Q5
     - Row E5 named exceptions of ``[frozen]`` that the configuration does
       not have.
     - minor
     - Row E5 says what the configuration does and why no exception is
       needed.
     - this document
   * - Q6
     - Specification 10.2 said that the BIST tests the enable requests in
       front of the ``test_mode`` gate, but the BIST reaches only the
       request behind ``A_BIST_MEN``.
     - moderate
     - Specification 10.2, the README and row E1 say which request each
       test reaches.
     - documents of release 1.1

8.2 Left for the next base-layer release
----------------------------------------

Two rows need changes to cells or clock wiring that ECO 1 keeps frozen. They
are listed below with the reason and stay open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - ID
     - Case
     - Reason
   * - E1
     - The enable requests in front of the ``test_mode`` gate are not
       observed by scan, and the functional request behind ``A_MEN`` is
       reached by no production test.
     - An observation point in front of the gate needs a new cell on a net
       inside the wrapper logic of release 1.0, which has no name there.
   * - C1
     - The leaf of correlator tap[9] runs around SRAM ACQ0 (1,145 um of
       wire against 450 um straight). Its clock pin slew is 130 ps at the
       typical corner, under the 150 ps limit, and 166 ps at the slow
       corner (trace in ``runs/signoff-6.rst``).
     - A leaf of its own north of ACQ0 for taps 8 to 11 changes the clock
       tree, which ``[frozen]`` keeps for the ECO.

9 Review of release 2.0
=======================

Release 2.0 is a base-layer respin of the same chip (specification sections
8.1, 10.2, 12.2, 12.3 and 13.1). It folds the test bypass of ECO 1 into the
RTL, adds spare cells and rebuilds the clock leaves, and keeps the die, pads,
clocks, modes and limits. Its plan was read against the requirements and the
rest of the plan, looking for faults between the parts of the change, and was
fixed as listed below. The last column names the check that covers each
row. The first release run, ``signoff-8`` of commit 565a9a4
(``runs/signoff-8.rst``), passed the checks of T1, T3, E1, F1 and S1, and
T2's wrapper test passes in CI:
``scan_sim_final`` observed 697 of 697 pins and 14 of 14 requests with no
flip-flop masked, ``scan_cut`` and ``scan_cut_request`` failed on their one
cut, the spare rule passed, ``release_equiv`` proved 14,268 of 14,268
points, and ``port_windows`` measured ``func``, ``bist`` and ``shift``.
T4 and T5 are open. The leaves at ACQ0 were split and every tree pin below
the pad buffers met 150 ps at global route, but on the extraction at the
slow corner one tap wire's last buffer read 155.5 ps, and the clock pads'
own outputs read 189 ps, since the kit's input pad falls in no less than
208 ps into the smallest load of its table. In that run the slew step itself stopped on
two tree buffers that drive no load; the check of commit 00df056 reads
them and gave the figures above. The run failed sign-off on one antenna
net, which the stage of commit 8b37965 cleared in a trial through routing.
Rows D1 to D5 came after that run. Run ``signoff-10`` of commit c3c5cd4
(``runs/signoff-10.rst``) passed the checks of D1 to D3 and every sign-off
check but the ``routing:top_layer`` tool row, with no antenna net over its
ratio. D4's check now reads the clock skew on sign-off's extraction: 0.842
ns at the slow corner, over the 0.7 ns limit (1.068 ns in ``signoff-9``
before D5's tree change), so T4's insertion and skew part stays open with
the slew at the clock pads' own outputs. Row D6 came after ``signoff-10``.
Run ``signoff-11`` of commit f43de8f (``runs/signoff-11.rst``) passed its
check, ``pad_ring_drc``, and failed ``pad_ring_drc_bad`` as required, with
every other figure as in ``signoff-10``. Row D7 came after ``signoff-11``.
Run ``signoff-12`` of commit 21bfda4 (``runs/signoff-12.rst``) passed its
checks, the ``range`` step and ``release_equiv``, on a new layout, whose
clock skew at the slow corner reads 0.989 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Synthesis puts the bypass taps on the wrapper's nets. The flow's pin
       buffers (530 to 890 of them) and hold cells then leave the macro
       pins on new nets that no bypass cell reads, so most of the 697 pins
       read "not observed" again, as in release 1.0.
     - serious
     - The flow moves the bypass taps onto the macro-side pin nets after
       every buffer and delay cell that it adds, and places the bypass
       cells at the pin edge.
     - ``scan_sim_final`` (697 of 697 pins and 14 of 14 requests) and
       ``scan_cut`` in ``make signoff``
   * - T2
     - A bypass that takes only the requests ahead of the gate disagrees
       with a table written on the ``A_MEN`` and ``A_BIST_MEN`` pins, and
       drops the gated pin nets, so a gated net stuck at 1 is seen only
       when a read is also requested.
     - moderate
     - Each parity bit takes the request and the gated pin net.
       Specification 8.1 gives the table on both, and 10.2 lists the
       faults left, the seven ``A_MEN`` pin nets stuck at 0.
     - ``make read_select_test`` and ``read_select_test_bad`` in CI
   * - T3
     - Spare cells inserted after macro placement meet the flow's tie
       repair, scan replacement and chain stitching, which would tie each
       input separately, make the spare flip-flops scan cells and take a
       group's tie as a clock root.
     - moderate
     - Spares are inserted after scan replacement and before global
       placement, fixed and untouchable, with their own ties, and the scan
       scripts skip ``spare_*``.
     - ``check_floorplan`` spare rule and its bad input in CI; scan
       simulation
   * - T4
     - A slew limit on every tree pin fails at the first one: the ``clk``
       pad drives about 836 um of wire to the root, about 320 ps at the
       slow corner.
     - moderate
     - A buffer next to the pad drives the wire to the root. The limit
       covers every pin from the pad's core-side output to every sink.
     - ``clock_slew`` at every corner and mode in ``make signoff``, and
       its bad input
   * - T5
     - Moving taps 8 to 11 to a leaf north of ACQ0 rests on where
       placement puts them. The tap[9] leaf moved between runs with no
       change to the tree script (641 um in ``signoff-3``, 1,145 um in
       ``signoff-5``), and the placement estimate read 93 ps where the
       routed leaf read 166 ps.
     - moderate
     - A geometric rule: a leaf with sinks on two sides of a macro and its
       halo is split, found by query. The slew is checked on global-route
       parasitics before detailed routing.
     - ``clock_slew``; the tree script's log of split leaves in the run
       record
   * - E1
     - The functional enable request behind ``A_MEN`` is reached by no
       production test in release 1.1 (row E1 of section 8, section 8.2).
     - moderate
     - The bypass takes both requests ahead of the ``test_mode`` gate.
     - as T1 and T2
   * - F1
     - Release 1.1 was proved equal to release 1.0 only through the ECO's
       own configuration. A respin changes the RTL of every build.
     - moderate
     - A proof of the 2.0 RTL against release 1.0's RTL, taken from its
       release commit, with ``test_mode`` and ``scan_en`` low, run by
       ``make signoff``, and seen to fail with one functional change.
     - ``release_equiv`` and ``release_equiv_bad``
   * - S1
     - Mode ``bist`` has no window table of its own, and its timing-summary
       rows in the integration notes are release 1.0's.
     - minor
     - Windows of every mode are measured on the release database inside
       ``make signoff``.
     - ``port_windows`` in the release run
   * - P4
     - The mutant survivors are argued unobservable by reasoning only, and
       none is proved.
     - minor
     - Survivors 1, 11 and 92 of the release 2.0 draw are proved from reset
       with sby (11 at the register file's ``ratio_commit`` output, its
       readers' reset read from the RTL). 32 and 101 need the whole system
       reset domain or the BIST control with the frame buffers, and stay
       unproved. Mutant 7 is caught by the bench run ``testmode``, and 28
       by ``make read_select_test``.
     - ``make mutant_proofs`` and ``mutant_proofs_bad`` of commit a3b9a59
       (``runs/bench-mutants.rst`` section 6)
   * - S2
     - The hold guard of the ECO's repair rounds was never exercised,
       because no round was needed.
     - minor
     - None in release 2.0. The ECO stage leaves the main line, and a
       later ECO stage shows its guard on a bad input.
     - next ECO
   * - D1
     - An ``epoch_in`` level that is still high when a reset ends reached
       the edge detector as a rise, since the synchronizer and the edge
       history reset to 0, and cleared the counter three edges after the
       release (tags 3 counts low).
     - moderate
     - The synchronizer and the edge history reset to 1, so a rise counts
       only after ``epoch_in`` is seen low (specification 6.1, 9.3).
     - bench run ``range`` (held level across ``rst_n`` and a soft reset,
       and a real edge after the release)
   * - D2
     - The decoder's assertion ``pair_spacing`` stopped the simulation on a
       pair one to three cycles into a step, which a ``CONTROL.loopback``
       write can present and which specification 5.2 drops.
     - minor
     - ``dropped_pair_keeps_step`` checks instead that such a pair starts
       no step.
     - bench run ``decoder`` (offsets 1, 2 and 3)
   * - D3
     - The datapath reset cleared ``dac_i``, ``dac_q`` and ``epoch_out``
       asynchronously right after W + 2, off the sample phase in half of
       all soft resets and in every re-lock, inside the two-cycle output
       exception and behind its assertion, which the same reset cleared.
     - serious
     - The registers move to the system reset and the datapath reset
       clears them at the next sample-phase edge, from a phase register
       that runs on through the reset. The assertion runs on the system
       reset. ``release_equiv`` lists these registers and D1's as
       intended differences from release 1.0.
     - every bench run (sample-phase check at the ports), runs ``spi``,
       ``bist`` and ``range``; ``release_equiv_list_bad``
   * - D4
     - ``clock_report`` read one nominal extraction for both corners, 12%
       under sign-off's slow capacitance, and was the only check of the
       insertion and skew limits.
     - moderate
     - It reads the sign-off run's extraction of each corner, after the
       sign-off run in ``make signoff``, and fails without it.
     - ``clock_report`` and ``clock_report_bad`` in ``make signoff``
   * - D5
     - The global router took three tap wires planned through the 83 um
       channel between ACQ0 and TB about 1,300 um round ACQ0, since the
       channel was full on Metal4. They read 204 to 261 ps at global route,
       and with repeaters the 24 sinks behind them arrived up to 0.38 ns
       after the rest, 1.068 ns of skew at the slow corner (run
       ``signoff-9``).
     - serious
     - The tree script plans tap wires round a vertical channel under
       100 um between two macros and takes no way point inside a box. The
       global-route hook adds repeaters along the routed path of any tree
       net still over the limit.
     - the global-route slew check in the flow; ``clock_slew`` and
       ``clock_report`` in ``make signoff``
   * - D6
     - The supply grids that join existing shapes (the pad straps, and the
       hot-spot straps at placement) took the supply pins of the pad ring's
       cells as such shapes and laid their own via arrays over the twelve
       supply bond pads and the supply bands of every pad, on top of the
       cells' drawn vias. The kit's decks find Via4, TopVia1 and TopVia2
       width and space faults there, which the sign-off check, reading
       those cells as black boxes, does not see.
     - serious
     - Every grid via that lies wholly inside a pad, bond pad, corner or
       I/O filler is removed after each grid step (``flow/io_vias.tcl``).
       The kit's main and maximal decks run on the pad ring of the final
       GDS, against the ring's cells alone.
     - ``pad_ring_drc`` and ``pad_ring_drc_bad`` in ``make signoff``
   * - D7
     - The register file set ``IRQ_PENDING`` straight from the datapath's
       event lines, which ``dp_rst_n`` clears only after the edge at which
       it falls. An event that the datapath registered in the edge before,
       such as the ``epoch_tag`` of tags loaded at W + 1 for a soft reset
       at W = S(e'), set its bit at W + 2 while the reset cleared the tags.
     - moderate
     - The eight events from the datapath are masked with
       ``datapath_reset``, which is high from the edge before ``dp_rst_n``
       falls, so from that edge they set no bit (interface 5).
       ``bist_done`` and ``ratio_applied`` keep their edges.
       ``release_equiv`` lists the changed set terms, ``irq_events``.
     - bench run ``range`` (a soft reset at S(e') with every interrupt
       enabled); ``release_equiv``
