.. ============================================================================
.. bench-mutants.rst
.. Testbench runs and mutant survivors
.. ============================================================================

====================================
Run record: testbench and mutants
====================================

The testbench ``tb/roscoff_tb.sv`` runs eleven times from ``design.json``
(twelve from section 5 on). The
run ``signoff run signoff/roscoff.toml --only lock,design,bench,mutants`` on
the testbench of commit ab98017 gave these lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
   figures: bench_correlators=30 bench_decoder_cycles_per_bit=4
            bench_search_dwells=69 bench_turnaround_cycles=10
            bench_correlator_cycles_per_sample=2 bench_workload_cycles=48695

A run of ``--only coverage`` on the same commit gave 99.4% of the RTL's lines
and 98.9% of its branches (15 points in code that constants switch off are not
counted), against bars of 90%. Coverage runs in ``make test`` from then on.

The eleven runs took 11.3 s of simulation together, the acquisition run 3.4 s
of it. The 'all' draw met its bar with no margin, so an RTL edit that moved
the draw could take it below 26. Section 4 raises it to 27.

1 First measurement
===================

The first mutant run caught 20 of 30 and, on a later draw, 22 of 30. Five
survivors were test holes and got checks: an inverted strobe register (the lock
edge is now computed from the strobe history in every run and the ``spi`` run
releases ``rst_n`` in all four strobe phases), an inverted hold of the late
tracking tap (the first tracking period after a release on a converter edge),
a stuck branch-metric bit (seven weak soft-symbol pairs decoded from the
tracking channel without loopback), a stuck correlator chip (a search over a
constant input bounds every correlator's peak) and a stuck transmit commit
(STATUS after two underruns in a row).

2 Survivors
===========

The survivors of the draw after section 4 are listed below with the reason
each one survives. They change no port in any reachable state, by the
reasoning given; none of them was proved by a tool here. Section 6 proves
three of them and lists two as unproved. Mutant 12
(``pair_last_q`` in ``peak_search`` never reset) is set aside by the tool in
that draw.

=====  ==========================================  ==============================================================
No.    Mutant                                      Reason
=====  ==========================================  ==============================================================
1      ``carrier_loop`` proportional bit inverted  the hold path inverts it back before its only other reader
10     ``ratio_commit`` never reset                its next value is 0 during reset, and the clock runs through
                                                   the two reset-release edges
31     first stage of the system reset stuck at 1  ``sys_rst_n`` releases one edge early, when nothing is pending
92     serializer count bit 6 inverted             the count never exceeds 59, and the end compare still matches
101    TXFB0 guard compare inverted                the BIST release holds the datapath in reset past the window
=====  ==========================================  ==============================================================

Survivors 103 and 104 of the earlier draws, and the ``CODE_SLEW`` survivor of
section 3, were test holes. Section 4 gives the tests that now catch them.

3 Workload with 64-sample dwells
================================

The workload was then changed to 64-sample dwells with each search restarted
as soon as it reports ``search_done``. The same check set passed again
(bench 15 of 15, coverage, mutants 26 of 30 and 16 of 20). The workload ran
47,218 cycles, and its busy window (298,440 to 449,360 ns, about 15,100
cycles) held one complete search and the start of the next. The access rates
it printed, computed from the specification's access rules and the events at
the ports, were these.

=======  ==============
SRAM     Access rate
=======  ==============
ACQ0     13.6%
ACQ1     13.6%
TB       98.1%
RXFB0    0.4%
RXFB1    0.3%
TXFB0    13.5%
TXFB1    11.5%
=======  ==============

A first pass only writes (15 words a macro per dwell), and the peak search
reads both acquisition macros every cycle for 1,023 cycles, so about 14% is
what a search of this design gives. The SPI set-up takes about 29,800 cycles,
which leaves room for one complete search in the window. In this draw a new
survivor, bit 8 of the ``CODE_SLEW`` amount inverted in ``code_slew``, was not
caught and stays a test hole; mutant 12 was proved equivalent this time.

4 Tests for the three test holes
================================

Three directed checks were added to the ``decoder`` and ``range`` runs of
``tb/roscoff_tb.sv``. The RTL and the mutant draw were not changed. The
checks are listed below.

=======  ===========================================  ===================================================================
Mutant   Change                                       Check
=======  ===========================================  ===================================================================
32       bit 8 of the next ``remaining_q`` inverted   ``range``: two ``CODE_SLEW`` writes of 100, one landing on a
         in ``code_slew``                             sample-phase edge and one between two, each delaying the next
                                                      epoch by exactly 100 ticks (epoch spacing and RANGE_TAG_PHASE)
103      traceback ``read_first`` never set           ``decoder``: a stream on which no survivors merge, with every
                                                      decoded bit compared to a reference decoder in the bench
104      ``tag_pulse`` never reset                    ``range``: a soft reset whose ``dp_rst_n`` falls in the edge
                                                      that loads the tags, after which ``epoch_tag`` stays clear and
                                                      the three tag registers read 0
=======  ===========================================  ===================================================================

The mutant of ``CODE_SLEW`` flips bit 8 of the count in every cycle. Ticks
come only on sample-phase edges, so the slew is exact for writes of one edge
parity and about 256 ticks too long for the other. The two earlier slews of
the bench (in ``range`` and ``acquisition``) both landed on the exact parity,
as the survivor showed. The new writes are placed with SPI edge 56 at
a planned clk edge, 0.3 periods after it. The distance from edge 56 to the
fall of ``dp_rst_n`` (6 or 7 edges) is measured on a first soft reset at the
same phase. The same timing puts the second soft reset on the tag edge,
S(5,002) + 1 after the lock.

A traceback that starts in the wrong state only gives wrong bits when the
survivors have not merged 64 steps back, which a clean loopback stream does
not give. The new step runs the decoder in loopback up to about step 280
(192 zero bits, then a frame of ones from TXFB1), reads ``DECODED_BITS`` to
find the exact step, and then switches to tracking symbols at the fastest
code rate. Six erasure pairs (0, 0) leave all path metrics equal. The pairs
after them carry -1 or +1 for generator 171 and 0 for generator 133, which
keep the metrics equal and send the two states of each butterfly to
different predecessors, so no survivors merge. The traceback at step 351
therefore depends on its start state through all 96 words, while the one
before it ends on the ones of the loopback part, which is where the mutant
starts it. A reference decoder in the bench, written from sections 5.2 and
5.3 of the specification, gives the nine expected receive words. The step
takes 72 tracking pairs (about 590,000 cycles) and adds about 4 s to the
``decoder`` run, so the earlier estimate that such a test cannot fit the
40 s budget was wrong.

Each check was first run against a scratch copy of the RTL with the mutant
applied by hand, built with the sign-off flags. Every run passed on the
design, and each mutant failed only in its new step. The lines were these.

.. code-block:: text

   decoder: decoded word 8 (RXFB1 word 2) is 0x6fffffff, expected 0xaaffffff
   range:   epoch_tag after a reset in the tag edge is 0x00000100, expected 0x00000000
   range:   epoch after a slew written between sample-phase edges came 11740 cycles
            after the previous one, expected 10490

A scratch copy of the bench with its timing deliberately put one edge off
showed that the guards of the new steps fail ("bench timing: ...").

The run ``signoff run signoff/roscoff.toml -j 4 --only
lock,design,bench,coverage,mutants`` with these bench changes gave these
lines. The RTL, ``design.json`` and ``signoff/`` were those of commit 6492ca4,
which are unchanged up to 004dd97.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 693 s
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The same run before the change, on the same RTL with its own output folder,
drew the same mutants. The figures of both runs are given in the following
table.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Mutants caught, all                         26 of 30         27 of 30
Mutants caught, control                     16 of 20         18 of 20
Lines covered                               99.4%            99.4%
Branches covered                            98.9%            98.9%
Simulation time of the eleven runs          12.0 s           14.3 s
``decoder`` run                             0.9 s            4.6 s
``range`` run                               0.9 s            0.9 s
==========================================  ===============  ===============

Times are the Verilator wall times that the logs of the sign-off ``bench``
check report, summed over the runs. In the mutant runs the ``decoder`` run
with mutant 103 took 9.0 s, against a CPU limit of 42 s that the tool sets
for each mutant run. The gate-level check ``gatesim`` was not run here. It
repeats every run on two netlists from four starts, and the longer
``decoder`` run adds about 590,000 cycles to each of them.

5 Test-mode run
===============

Release 2.0 put the test-mode bypass of the SRAM wrappers into the RTL, and
the mutant draw of commit 54131bd on it caught 25 of 30. Two survivors change
only test-mode behaviour, while every run of the testbench held
``test_mode`` at 0.

=====  ===========================================  ===========================================
No.    Mutant                                       Place
=====  ===========================================  ===========================================
7      ``!test_mode`` stuck at 1 in ``A_BIST_MEN``  ``u_rxfb0``, ``sram_1024x32.sv`` line 119
28     ``ren`` inverted in the functional parity    ``u_acq1``, ``sram_read_select.sv`` line 46
=====  ===========================================  ===========================================

A twelfth run, ``testmode``, drives the chip with ``test_mode`` high and
``scan_en`` low. It first fills all four frame buffers in functional mode:
TXFB0 and TXFB1 over SPI, and RXFB0 and RXFB1 from the loopback decoder
(16-word frames, RXFB0 released in time for the third frame). In test mode
the frame logic runs on ``clk`` and the ``spi_cs_n`` reset term is gated
off, so the run starts each test-mode frame with ``rst_n`` at its minimum
length and clocks its 56 edges on ``clk``. It reads TXFB1 word 2 in one such
frame and starts the BIST in the next. After 10,400 cycles it lowers
``test_mode`` with ``rst_n`` high and reads the results in functional mode.
The expected values come from the specification alone and are listed below.

===============================  ================  =====================================================================
Port reading                     Expected          Reason
===============================  ================  =====================================================================
TXFB1 word 2 read in test mode   ``0xDEAD_BEEF``   at ``clk`` rate edges 16 to 22 are six cycles, less than a
                                                   frame-buffer read (interface 3.3)
``BIST_STATUS``                  ``0x0000_7F03``   the read registers hold in test mode (specification 10.2), so every
                                                   compare sees one fixed word, which cannot match both r0 and r1
``IRQ_PENDING.bist_done``        1                 set at the end of each BIST, pass or fail
``STATUS`` bits 2 and 3          0                 the BIST has ended before ``test_mode`` falls
Every fifth word of RXFB0,       as written        both macro enables are 0 in test mode, so no macro is written
RXFB1, TXFB0 and TXFB1                             (specification 8.1, interface 8)
===============================  ================  =====================================================================

No port shows the test-mode read data of the table in specification 8.1.
A read register loads only when its ``read_pending_q`` is 1, and that
flip-flop's D input is 0 in test mode, so in the RTL, which has no scan
chains, no read in test mode reaches a read register. The values of the
functional and BIST pins outside an access are not specified either, so the
bench could not predict the parity bits even if one were captured. Mutant 28
therefore stays a survivor. ``make read_select_test`` catches it at the
wrapper's ports. Mutant 7 lets the BIST in test mode write RXFB0 through its
BIST port, and the run sees it as zeros in RXFB0.

Each mutant was applied by hand to a scratch copy of the RTL, in the whole
module and so in every wrapper of it. The run was built with the sign-off
bench's Verilator flags. The design passed, mutant 7 failed in the step
after test mode and mutant 28 passed. The first lines of the failing run
were these.

.. code-block:: text

   ERROR testmode/after test mode at 539537.7 ns: RXFB0 word 0 after a BIST in test mode
         is 0x00000000, expected 0x7968ed70 (mask 0xffffffff)
   ERROR testmode/after test mode at 545245.1 ns: TXFB0 word 0 after a BIST in test mode
         is 0x00000000, expected 0x7968ed70 (mask 0xffffffff)
   BENCH FAIL: 16 errors in run testmode

The runs ``signoff run signoff/roscoff.toml -j 4 --only design,bench,coverage``
and ``--only design,bench,mutants``, each with its own output folder, on
commit 617993b (the RTL and ``signoff/`` of commit e1b6a65) gave these lines.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 110 s
   FAIL  mutants      2 of 3 items passed, 512 s
           fail pending/all: nothing fails under the pending row roscoff:mutants:all: remove the row

The mutants check fails only on the pending row, which no longer has a
failing item under it. The figures of the two runs are given below. The draw
of commit 54131bd caught 25 of 30 in the 'all' draw, and the draw did not
move. The survivors are now 1, 11, 28 and 32 in the 'all' draw (1, 11 and 32
are release 1.0's 1, 10 and 31 of section 2) and 92 and 101 in the control
draw.

==========================================  ==============================================
Figure                                      Commit 617993b
==========================================  ==============================================
Mutants caught, all                         26 of 30 (86.7%, 3 others proved equivalent)
Mutants caught, control                     18 of 20 (90%, 3 others proved equivalent)
Lines covered                               99.4% (1,525 of 1,534)
Branches covered                            99.0% (708 of 715)
Simulation time of the twelve runs          12.3 s
``testmode`` run                            0.3 s, 625 us simulated
==========================================  ==============================================

In the 'all' draw mutant 7 is caught by ``test=testmode`` with four errors,
RXFB0 words 0, 5, 10 and 15 read as 0. Times are the Verilator wall times of
the logs of the sign-off ``bench`` check. The gate-level check ``gatesim``
was not run.

6 Survivors by proof
====================

Design review row P4 asks for each survivor to be proved equivalent by a
tool or listed as unproved. The survivors of the draw of commit 617993b are
1, 11 and 32 in the 'all' draw and 92 and 101 in the control draw (28 is
caught by ``make read_select_test``). They are release 1.0's 1, 10, 31, 92
and 101 of section 2, as their descriptions in the draw show.

The proofs are in ``tests/mutant_proofs`` of commit a3b9a59, with the make
targets ``mutant_proofs`` and ``mutant_proofs_bad``. They were run there and
again on the tree of commit 596aea1 (good set 2 min 18 s, bad set 1 min 40 s,
same pass lines). They are not on the main line at present: the release 2.0
run ``signoff-8`` is of commit 565a9a4, after which only documents, run
records and ``signoff/pending`` change, so the scripts join the main line
after that release (``git checkout a3b9a59 -- tests/mutant_proofs`` and the
Makefile section of that commit bring them back). ``make mutant_proofs`` runs
the proofs. Each one
applies its mutant to a copy of the RTL as a patch, reads both with
``read_slang``, joins them in a miter (``miter -equiv``) or a shared copy, and
runs SymbiYosys on ``abc pdr``, with counterexamples replayed by
``yosys-smtbmc`` on z3. ``multiclock on`` models ``clk`` and ``rst_n`` as free
inputs on the formal step, so the resets stay asynchronous, and every
flip-flop starts from an arbitrary value with ``rst_n`` low in the first step.
A Q-pin inversion of the draw reaches every reader of the flip-flop,
including its own hold path, as in the draw's netlist. No sum in these proofs
is 64 bits wide. The widest are the 32-bit sums of the carrier loop.

=====  ======  ===========================================  ===================================================  ==============  ==========
No.    1.0     Mutant                                       Scope and environment                                Result          Run time
=====  ======  ===========================================  ===================================================  ==============  ==========
1      1       ``proportional_q`` bit 27 inverted at Q      ``carrier_loop`` ports, with ``dump`` never high at  proved          43 s
                                                            two clk edges in a row
\      \       environment of mutant 1                      ``ranging_code`` (restart tied low as in             proved          1 s
                                                            ``roscoff_core``) driving ``tracking_channel``:
                                                            its ``dump`` is never high at two edges in a row
92     92      ``shift_count_q`` bit 6 inverted at Q        ``dump_serializer`` ports, 30 correlators, no        proved          60 s
                                                            assumption
11     10      ``ratio_commit`` never reset                 ``ratio_commit`` of ``register_file`` behind         proved          2 s
                                                            ``u_sys_reset_sync`` equals the RTL's whenever
                                                            ``sys_rst_n`` is high, ``test_mode`` free, one clk
                                                            edge inside each ``rst_n`` pulse
32     31      first stage of the system reset stuck at 1   not built                                            unproved        \-
101    101     TXFB0 LEAVING guard compare inverted         not built                                            unproved        \-
=====  ======  ===========================================  ===================================================  ==============  ==========

The run of ``make mutant_proofs`` gave these lines.

.. code-block:: text

   MUTANT PROOF mutant1 PASS as expected, 43 s
   MUTANT PROOF dump_spacing PASS as expected, 1 s
   MUTANT PROOF mutant92 PASS as expected, 60 s
   MUTANT PROOF mutant11 PASS as expected, 2 s
   MUTANT PROOFS PASS: 4 of 4 good cases as expected

Mutant 1 is not equivalent at the module's ports in general. Without the
``dump`` assumption the same proof finds a counterexample with two dumps in a
row, and the assumption is then proved on the logic that drives
``track_dump``. Both sides of it see the same ``dp_rst_n``, and the driving
logic takes nothing from the carrier loop, so the two proofs compose.

Mutant 11 rests on the reset. The mutant's flip-flop has the RTL's next-state
logic and no reset, and it has no reader inside ``register_file``. The proof
therefore keeps one copy of the register file with both flip-flops side by
side. While ``sys_rst_n`` is low the two may differ. The readers of
``ratio_commit`` are the divider start and ``commit_accepted`` in
``turnaround``, which feed flip-flops on ``sys_rst_n`` only (the divider,
``pending_q``, ``ratio_factor``) and ``ratio_applied``, which feeds
``irq_pending_q`` of the register file, also on ``sys_rst_n``. That step was
read from the RTL and not proved. The assumed reset length, one rising clk
edge with ``rst_n`` low before and after it, is weaker than the
specification's 4 cycles. Without it (the bad run below) the mutant keeps its
power-up value through a reset in test mode, where ``sys_rst_n`` follows the
pad. Two wider proofs of mutant 11 ran out of time at 900 s each on
``abc pdr``: a miter of two copies of the register file, the system reset
synchronizer and ``turnaround``, and one copy of the register file driving two
copies of ``turnaround`` with the ratio outputs compared.

``make mutant_proofs_bad`` runs each proof on an observable change or without
its environment assumption, and expects a counterexample from each. It gave
these lines.

.. code-block:: text

   MUTANT PROOF mutant1_bad FAIL as expected, 18 s, counterexample at carrier_loop_proof.sv:31.13-31.30 step 10
   MUTANT PROOF mutant1_free FAIL as expected, 15 s, counterexample at carrier_loop_proof.sv:31.13-31.30 step 10
   MUTANT PROOF dump_free FAIL as expected, 1 s, counterexample at dump_spacing_proof.sv:36.13-36.42 step 6
   MUTANT PROOF mutant92_bad FAIL as expected, 27 s, counterexample at miter_proof.sv:20.13-20.30 step 122
   MUTANT PROOF mutant11_free FAIL as expected, 2 s, counterexample at ratio_commit_proof.sv:57.28-57.72 step 1
   MUTANT PROOF mutant11_bad FAIL as expected, 2 s, counterexample at ratio_commit_proof.sv:57.28-57.72 step 11
   MUTANT PROOF mutant32 FAIL as expected, 1 s, counterexample at miter_proof.sv:20.13-20.30 step 2
   MUTANT PROOFS PASS: 7 of 7 bad cases as expected

=================  =========================================================================
Case               Input
=================  =========================================================================
``mutant1_bad``    bit 27 of ``proportional_q`` inverted only where the correction adds it
``mutant1_free``   mutant 1 without the ``dump`` assumption
``dump_free``      the ``dump`` proof with ``restart`` of ``ranging_code`` left free
``mutant92_bad``   bit 6 of ``shift_count_q`` inverted only in the end-of-window compare
``mutant11_free``  mutant 11 without the reset-length assumption
``mutant11_bad``   the second flip-flop of mutant 11 loading on a RATIO_M write instead
``mutant32``       mutant 32 at the ports of ``reset_sync``
=================  =========================================================================

An inversion of bit 5 of ``shift_count_q`` at Q, tried first as the bad input
of mutant 92, was proved equivalent as well. The count then shows its true
value on every odd step, and the end compare at 59 falls on an odd step.

Mutants 32 and 101 stay unproved. Both change their own module's ports, so
only a wider scope can hold the claim of section 2.

- Mutant 32 releases ``sys_rst_n`` at the first clk edge after ``rst_n`` rises
  instead of the second. The ``mutant32`` case above shows the difference at
  the ports of ``reset_sync``. The claim needs the whole ``sys_rst_n`` domain
  (register file, SPI receiver, reset counter, ratio logic, ``mbist``, the
  seven SRAM wrappers) to map its reset state onto itself at that extra edge,
  with the datapath still in reset and no SPI request pending, since
  ``rst_n`` is released with ``spi_cs_n`` high. No proof of that was built.
- Mutant 101 inverts the guard compare of the LEAVING state of ``u_txfb0``'s
  BIST switch. In the draw's netlist that compare sets both ``state_q`` and
  ``quiet_q``, so the switch returns to FUNCTIONAL and drops ``quiet_q`` after
  the first guard cycle instead of the third, in the cycle after
  ``A_BIST_EN`` falls. The wrapper then passes a functional ``men`` to the
  macro inside the guard window, so its ports change unless the frame
  buffers hold ``men`` low until the datapath reset ends, two edges after
  ``bist_busy`` falls. A proof needs ``mbist``, ``reset_control``, the
  datapath reset synchronizer, ``frame_buffers`` and the wrapper with its
  macro as a black box. It was not built and was not run.

In the last runs the good set took 1 min 45 s and the bad set 1 min 7 s, one
process each. Under a heavier load of the machine the good set took
2 min 46 s, most of it in ``mutant1`` (43 to 106 s over the runs). Neither
target is part of ``make test``.

7 Draw after the datapath-event mask
====================================

Commit 91d47b7 masks the eight interrupt events that come from the datapath
with ``datapath_reset`` (design review D7), and commit b93400f adds the
``range`` step "soft reset at S(e')". The RTL change moved the draw. The run
``signoff run signoff/roscoff.toml --only lock,design,coverage,mutants`` on
the tree of commit 30083c4 gave these lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 344 s
           all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

Coverage was 99.42% of lines (1,537 of 1,546) and 99.03% of branches (714
of 721). The survivors are 1, 11, 28 and 32 in the 'all' draw and 92, 101
and 104 in the control draw. All but 104 are those of section 5, with the
same descriptions.

Mutant 104 removes the reset of ``tag_pulse`` in ``range_counter``, the
flip-flop that gives ``epoch_tag`` and increments ``RANGE_TAG_COUNT``. The
step of section 4 caught it because the flip-flop then keeps a pulse
loaded at the edge at which ``dp_rst_n`` falls for one more cycle, and that
pulse set ``IRQ_PENDING.epoch_tag`` at the next edge. With the mask it no
longer can. The argument that it is now unobservable, read from the RTL and
not proved by a tool:

- The mutant's flip-flop keeps the RTL's next-state logic,
  ``prompt_epoch``, which is 0 while ``dp_rst_n`` is low, since
  ``track_shift`` and ``prompt_epoch_pending_q`` are held in reset. It
  differs from the RTL only between the fall of ``dp_rst_n`` and the next
  edge.
- Its readers are the count increment of ``range_counter``, held in reset
  at that edge, and the ``epoch_tag`` term of the register file's set
  terms, masked at that edge, since ``datapath_reset`` is high from the
  edge before ``dp_rst_n`` falls for a soft reset, a re-lock and a BIST
  alike.
- When ``rst_n`` falls, or in test mode where ``dp_rst_n`` follows
  ``rst_n``, the register file is in reset as well.

The mask has its own check: the step "soft reset at S(e')" fails on the
RTL before commit 91d47b7 (``status_irq`` rose once by W + 20 and
``IRQ_PENDING`` read 0x100), in a bench run of that RTL with the new bench,
and passes on the RTL after it. Mutant 104 joins 32 and 101 as argued and not proved
(``signoff/pending``, ``mutant_proofs``).

The mutants check of the release run ``signoff-12`` (commit 21bfda4, same
RTL and bench) gave the same counts with a different split: 26 of 30 (2
others proved equivalent) and 17 of 20 (3 others proved equivalent). Its
survivors were 1, 11, 13, 28, 92, 101 and 104. Mutant 13
(``pair_last_q`` in ``peak_search`` never reset) survived there, where the
run on 30083c4 proved it equivalent, and mutant 32 was not in that run's
table. The two runs differ only in load and output folder; the verdicts of
the tool's equivalence step were not looked into further.
