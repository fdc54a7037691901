.. ============================================================================
.. specification.rst
.. Design specification of the Roscoff-ISL baseband
.. ============================================================================

=========================
Roscoff-ISL specification
=========================

1 Design
========

Roscoff-ISL is the baseband of a Ka-band inter-satellite ranging and data
modem, one per crosslink terminal of a navigation satellite. It sits between
the crosslink converter's ADC and DAC. It takes 10-bit I and Q samples at 50
Msps, removes the carrier, tracks carrier and ranging code, searches the code
phase, decodes the spread data channel and time-tags code epochs against the
onboard time reference. Towards the DAC it sends a carrier that is coherent
with the received one through a programmable M/N ratio, modulated with the
ranging code and the transmit data, as 10-bit I and Q at 50 Msps.

The chip is one flat design in IHP SG13G2 with 73 pads and seven SRAMs. The
core clock ``clk`` runs at 100 MHz, twice the sample rate. A board controller
sets it up and moves frames over SPI at up to 10 MHz.

1.1 Data flow
-------------

The ADC pads on the west edge feed ``sample_input``, which captures one sample
every second cycle on the sample phase found from ``adc_strobe``. The receive
carrier NCO and ``carrier_mixer`` rotate the sample by the NCO phase. The
wiped sample goes to two consumers. The tracking channel correlates it with
the early, prompt and late taps of the tracking code and dumps its sums at
every tracking-code epoch. The dumps drive the carrier loop, the code loop and
the soft data symbols. The correlator bank correlates the same sample with N
half-chip spaced phases of its own search code, and the acquisition engine
accumulates the dwell magnitudes in ACQ0 and ACQ1 and finds the peak.

Soft symbols are paired and decoded by the Viterbi decoder, which keeps its
decisions in TB, and the decoded bits fill the receive frame buffers. On the
transmit side the encoder reads the transmit frame buffers. The turnaround
multiplies the applied receive NCO frequency by M/N, runs the transmit NCO and
modulates it with the tracking prompt code and the encoded data. The DAC
registers drive the east pads. The range counter tags each prompt epoch with
the clock count since the last ``epoch_in`` edge.

1.2 Units
---------

The core holds the units listed below. N is the correlator count
(``CORRELATORS``), 30 in this design, legal from 24 to 40 and even, and read
back in ``CONFIG[7:0]``.

======================  =====================================================================  =====================================
Unit                    Function                                                               Rate and structure
======================  =====================================================================  =====================================
``sample_input``        ADC capture, strobe lock and mismatch check                            one capture per sample
``carrier_nco`` (rx)    32-bit phase accumulator, 64-entry cosine and sine table               single-cycle accumulate
``carrier_mixer``       wipe-off by exp(-j theta)                                              pipelined, 3 cycles
``code_nco``            32-bit code phase accumulator, half-chip ticks                         at most one tick per sample
``ranging_code``        1,023-chip Gold code generator in half chips                           tracking and search copies
``code_slew``           tick hold for CODE_SLEW                                                counts skipped ticks
``code_delay_line``     half-chip spaced taps                                                  3 taps (tracking), N+1 taps (search)
``tracking_channel``    early, prompt and late integrate-and-dump, soft symbol                 one dump per code period
``carrier_loop``        Costas discriminator and loop filter                                   updates rx_freq on sample-phase edges
``code_loop``           early-minus-late discriminator and loop filter                         updates code_freq every cycle
``correlator_bank``     N correlators, search code, readout chain                              one sample per two cycles each
``acquisition_engine``  dwell control, ACQ read-modify-write, peak search                      one ACQ update per 4 cycles per macro
``viterbi_decoder``     K=7 rate 1/2, 64 states, 16 ACS units, traceback in TB                 one bit per 4 cycles
``conv_encoder``        K=7 rate 1/2 encoder, generators 171 and 133                           one bit per request
``range_counter``       epoch time tags, transmit code and epoch                               every prompt epoch
``turnaround``          ratio divider, frequency multiplier, tx NCO, modulator, DAC registers  fixed 10-cycle pipeline
``frame_buffers``       receive and transmit ping-pong buffers, SPI access port                one SRAM access per word or bit
``spi_slave``           SPI mode 0 frame logic                                                 ``spi_sclk`` domain
``register_file``       registers, interrupts, status pins, SPI receiver                       ``clk`` domain
``mbist``               March C- over the seven SRAMs                                          all macros in parallel
``reset_control``       16-cycle datapath reset counter                                        ``clk`` domain
======================  =====================================================================  =====================================

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
the wrappers ``sram_1024x32``, ``sram_256x64``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync``. The ports, registers and their timing as
seen from the board are specified in ``interface.rst``.

2 Clocks and timing references
==============================

2.1 Clocks
----------

The design has the two clocks listed below.

============  =====  ===========================  ========================================
Clock         Pad    Period                       Domain
============  =====  ===========================  ========================================
``clk``       west   10 ns (50 ns in scan shift)  all logic except the SPI frame logic
``spi_sclk``  north  100 ns or longer             SPI frame logic, asynchronous to ``clk``
============  =====  ===========================  ========================================

``clk`` is edge-aligned with the board's 50 MHz converter clock. In test mode
the SPI frame logic is clocked by ``clk`` through ``clock_mux``, so the whole
chip is one clock domain for scan. Every crossing between the two domains uses
a toggle synchronized by a ``sync_cell`` and a word register that is stable
while the toggle crosses.

2.2 Sample phase
----------------

Every sample owns two cycles. ``sample_en`` is high in the cycle that ends at
a sample-phase edge, and every sample-rate register loads only when it is
high. The sample phase is found from ``adc_strobe``, which toggles with every
new sample. The strobe register shows a new level one edge after the pad
changes, and the next edge is the sample phase, so a sample is captured two
edges after the converter launched it.

The lock is declared on the fifth strobe change when the four intervals before
it were exactly two cycles each. ``sample_en`` then alternates, and its first
high cycle ends two edges after the lock edge. Because the phase is taken from
the strobe every time, it falls on the same converter clock edge after every
reset, and all fixed latencies in this document are the same after every
reset.

2.3 Timing references
---------------------

Edges are rising ``clk`` edges. A signal "in the cycle ending at E" is sampled
by the flip-flops at edge E. After a lock the sample-phase edges are numbered
S(0), S(1) and so on, with S(k+1) = S(k) + 2. Sample k is the ADC word
captured at S(k), and step k is the update of the NCO accumulators at S(k).
The tracking generator position G(k) is the number of half chips it has
advanced, modulo 2,046, after the tick of step k. Half-chip position h belongs
to chip h/2 (rounded down).

3 Receive path
==============

3.1 Sample input
----------------

``adc_i`` and ``adc_q`` are captured at every sample-phase edge into
``sample_i`` and ``sample_q``. ``status_lock`` rises at edge S(0) - 1, so the
word on the ADC pins at the first edge at which ``status_lock`` is high is
sample 0. The first sample-phase edge comes 12 to 14 cycles after the datapath
reset is released, depending on the strobe level at the release.

After the lock every cycle is checked. A strobe change must be seen in each
``sample_en`` cycle and in no other cycle. The two cycles of sample k are its
``sample_en`` cycle, ending at S(k), and the cycle ending at S(k) + 1. The
lock change counts as the ``sample_en`` cycle of sample -1, so a strobe change
in the cycle ending at S(0) - 1 is a mismatch. A sample whose two cycles break this rule is a mismatch. One edge after the
sample's second cycle it sets ``IRQ_PENDING.strobe_mismatch`` and lowers
``status_lock``. ``status_lock`` stays low until the lock is lost and found
again, while ``STATUS.strobe_locked`` stays high. The fourth mismatching
sample in a row drops the lock and requests the 16-cycle datapath reset
(section 9), after which the lock is searched from the start. A strobe that
stays stuck after that reset gives no lock and no further reset, and the
datapath waits with ``sample_en`` low. A 10 ns slip of the converter clock is
seen at the next sample, and the four samples before the re-lock reset are
captured on the wrong edge.

3.2 Receive NCO and mixer
-------------------------

The receive NCO adds ``rx_freq`` to its 32-bit phase at every sample-phase
edge. Its cosine and sine registers load at the same edges with the table
entries of the phase held before the edge. The table address is
``phase[31:26]``. The entries are ``round(127 * cos(2 * pi * a / 64))`` and
``round(127 * sin(2 * pi * a / 64))``, 8-bit two's complement.

The mixer multiplies by exp(-j theta)::

    wiped_i = (I * cos + Q * sin) >>> 10
    wiped_q = (Q * cos - I * sin) >>> 10

The shift is arithmetic (floor), and the result fits 8 bits without
saturation. The products are registered at S(k+1) and the wiped sample at
S(k+1) + 1, three cycles after the capture, and ``wiped_valid`` is high in the
cycle ending at S(k+2). Sample k is rotated by the NCO phase after step k - 1,
and the phase before step 0 is 0. After a datapath reset ``rx_freq`` is 0
until S(0), so with a constant base frequency F sample k is rotated by (k - 1)
times F modulo 2^32 for k of 1 and more, and sample 0 by 0.

3.3 Code NCO and tracking code
------------------------------

The code NCO adds ``code_freq`` to its 32-bit phase at every sample-phase
edge. A carry out of the add is a half-chip tick of that step, and the
generator advances on the edge after it. The nominal ``code_freq`` 0x68C1_54CA
gives 20.46 MHz of ticks, 2,046 ticks in 5,000 steps with 2,384 left in the
accumulator per period.

The generator produces the 1,023-chip Gold code of G1 = 1 + x^3 + x^10 and G2
= 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10. The chip is G1 stage 10 xor G2 stage 10.
Chip value 0 stands for +1 and 1 for -1. Each chip lasts two ticks (half 0
and half 1). On the wrap from chip 1022 half 1 to chip 0 half 0, G1 is loaded
with all ones, G2 with ``CODE_SELECT`` (bit k to stage k + 1, so bit 9 is the
output stage) and the epoch pulse is raised. A ``CODE_SELECT`` write therefore
takes effect at the next tracking epoch. ``CODE_SELECT`` 0x3FF starts with ten
chips of 0, and 0x0DF gives C/A PRN 1 (first chips octal 1440).

After a datapath reset the generator sits at chip 0 half 0 with G1 all ones,
and the delay-line taps hold chip value 0 until ticks shift the code in. G2
takes ``CODE_SELECT`` in the first cycle after the reset, before the first
tick can come, so the first code period after a reset already uses
``CODE_SELECT``. No epoch is raised at the reset. The first tracking epoch is
therefore the 2,046th tick, which falls on step 4,999 at the nominal rate.

A ``CODE_SLEW`` write of n holds the tracking generator and its delay line for
the next n ticks, which delays the tracking replica by n half chips. A new
write replaces the count still to go, and a write of 0 ends a slew.

The tracking delay line holds three taps. Early is the generator output,
prompt lags it by one tick and late by two. The wiped sample k, valid in the
cycle ending at S(k+2), meets the taps of generator position G(k+1), so early
carries position G(k+1), prompt G(k+1) - 1 and late G(k+1) - 2.

The prompt epoch is the first tick after a tracking epoch that is not held by
a slew. Its shift moves chip 0 half 0 from the early tap into the prompt tap.
With the tracking epoch on step e, the prompt epoch falls on the step e' of
that tick, two or three steps later at the nominal rate (step 5,002 after a
reset). The range tags and the transmit epoch mark it (section 6).

3.4 Tracking channel
--------------------

Six 24-bit accumulators sum the wiped I and Q samples, negated where the tap
chip is 1, for early, prompt and late. The tracking epoch belongs to the step
e whose tick brings the generator to position 0, and it is high in the cycle
ending at S(e+1). The sample valid in that cycle (sample e - 1, whose early
position is 0) starts the new period, and the sums of the finished period load
the dump registers at S(e+1). ``dump`` is high in the next cycle, and
``TRACK_E_I`` to ``TRACK_L_Q`` read the last dump, sign-extended. A period
holds 5,000 samples at the nominal rate.

One soft symbol is made per dump, one cycle after it::

    symbol = clamp(P_I >>> SYMBOL_SHIFT, -8, 7)

It is 4-bit two's complement, positive for code bit 0.

3.5 Carrier loop
----------------

The carrier loop runs once per dump. With ``dump`` high in the cycle ending at
edge D (always one edge after a sample-phase edge), it computes::

    e = P_Q             if P_I >= 0
    e = -P_Q            if P_I <  0
    I = I + (e >>> k2)                       (edge D + 2)
    C = I + (e >>> k1)                       (edge D + 3, with the new I)
    rx_freq = RX_NCO_FREQ + C                (every sample-phase edge)

e, I and C are 32-bit two's complement and wrap. k1 is ``CARRIER_GAINS[4:0]``
(proportional) and k2 ``CARRIER_GAINS[12:8]`` (integral), with reset values 5
and 10. A new correction reaches ``rx_freq`` at D + 5, the third sample-phase
edge after D. While ``CONTROL.carrier_loop_en`` is 0, I and C are held at 0
and ``rx_freq`` follows ``RX_NCO_FREQ``.

``rx_freq`` loads only on sample-phase edges, so an ``RX_NCO_FREQ`` write is
applied at the first sample-phase edge after it reaches the register, and
``IRQ_PENDING.nco_step`` is set at that same edge. A write before the first
lock after a reset is applied at S(0). A write during a datapath reset is kept
in the register and applied at S(0) without ``nco_step``. ``CARRIER_FREQ``
reads ``rx_freq`` as applied, which is 0 from a datapath reset until S(0).

3.6 Code loop
-------------

The code loop runs once per dump with the same filter::

    e = (|E_I| + |E_Q|) - (|L_I| + |L_Q|)    (edge D + 2)
    I = I + (e >>> k2)                       (edge D + 4)
    C = I + (e >>> k1)                       (edge D + 5)
    code_freq = CODE_NCO_FREQ + C            (every edge, new at D + 6)

k1 is ``CODE_GAINS[4:0]`` and k2 ``CODE_GAINS[12:8]``, with reset values 8 and
12. The code NCO uses the new ``code_freq`` from the sample-phase edge D + 7.
While ``CONTROL.code_loop_en`` is 0, I and C are held at 0. ``CODE_FREQ``
reads ``code_freq``, which is 0 during a datapath reset and ``CODE_NCO_FREQ``
from the first edge after it.

4 Code search
=============

4.1 Correlator bank
-------------------

The bank has its own search code generator and an N+1 tap delay line, both
clocked by the code ticks, so a search never disturbs the tracking code.
Correlator k takes tap k + 1. A captured sample drives wiped I onto the bank's
sample bus in the next cycle and wiped Q in the cycle after, and each
correlator adds it, negated for chip 1, to its I or Q sum with one 24-bit
adder. The bus is zero in other cycles.

There are no dump registers. At the end of a dwell the sums shift out through
a chain in 2N cycles, correlator 0 first, and the magnitude ``|I| + |Q|`` (25
bits) of each correlator follows in index order. Zeros shift in behind, so the
bank is clear for the next dwell. One clock gate serves the search code and
readout, and one serves each group of up to eight correlators (five at N = 30). All
are open from the search start to the end of the last readout.

4.2 Search phase
----------------

The search generator restarts at chip 0 half 0 at a tracking epoch, in step
with the tracking generator, so its tap k + 1 carries position G - (k + 1),
which is the prompt position minus k. Between dwells the search generator and
its delay line skip exactly N ticks, so every dwell lags N half chips more. In
dwell d, correlator k therefore tests phase::

    p = d * N + k

and correlates sample m with half-chip position (G(m+1) - 1) - p, a replica
lagging the tracking prompt by p half chips. A signal whose code lags the
prompt by p half chips peaks at phase p. A pass has D = ceil(2046 / N) dwells
(69 at N = 30). In the last dwell, correlators whose phase is 2,046 or more
write nothing. The search code has no slew, so a ``CODE_SLEW`` write during a
search breaks this relation for the rest of the pass, and a ``CODE_SELECT``
write can leave the two generators on different codes.

4.3 Search timing
-----------------

A ``SEARCH_CONTROL`` write with bit 31 set starts a search when none runs, and
is ignored otherwise. A start pulse that ends at the edge at which
``STATUS.search_busy`` falls is ignored. The search latches the dwell length
L = ``SEARCH_CONTROL[15:0]`` samples (0 stands for 65,536) and the pass count
P = ``SEARCH_CONTROL[19:16]`` + 1. The dwell windows are these:

1. Each pass waits for a tracking epoch. The first pass takes the first epoch
   whose cycle begins at or after the edge that ends the start pulse. A
   later pass takes the first epoch of a step e of l + 2 or more, where l is
   the last sample of the previous pass.
2. The search generator restarts at S(e+1), the edge that ends the epoch cycle.
3. Dwell 0 takes samples j to j + L - 1, where step j holds the (N + 1)-th
   tick after step e.
4. After the last sample l of a dwell, the next N ticks from step l + 2 on are
   held. The next dwell takes samples t to t + L - 1, where step t holds the
   last held tick.

A dwell also waits until the readout of the previous dwell has ended
(2N + 4 cycles after S(l+2)). At the nominal code rate the ticks always come
later, and only at rates near one tick per sample can the readout delay a
dwell, which then starts with sample l + N + 3, the first whose wiped value is
valid after the readout ends. The replica relation of section 4.2 holds in
every case.

A pass at N = 32, L = 256 and the nominal code rate, with 64 dwells, took
about 21,400 samples (42,800 cycles) in a unit simulation, after a wait of up
to one code period for the epoch. At N = 30 a pass has 69 dwells.

4.4 Acquisition sums and peak search
------------------------------------

Phase p is kept in ACQ(p mod 2) at word p/2, one 32-bit word per phase. N is
even, so even correlators update ACQ0 and odd ones ACQ1, and each macro takes
one update per four cycles. The first pass of a search writes the magnitude
without reading, so earlier contents never reach the peak search. Later passes
read the word, add the magnitude and write the sum back (modulo 2^32). Words
1,023 and above are never written or read.

When the last readout is done, 2N + 5 cycles after S(l+2) (l being the
last sample of the search), the peak search reads words 0 to 1,022
of both macros, one word per cycle. It keeps the largest value over phases 0
to 2,045. A tie keeps the lower phase. It takes 1,027 cycles. It then loads
``SEARCH_PEAK_PHASE``, ``SEARCH_PEAK_VALUE`` and ``SEARCH_DWELLS`` (D), pulses
``search_done`` and clears ``STATUS.search_busy``. Only a datapath reset stops
a running search.

5 Data channel
==============

5.1 Decoder input
-----------------

Without loopback the decoder takes the tracking symbols in pairs. The first
symbol after a datapath reset is symbol 0 (generator 171) of a pair, and the
pair is presented one cycle after its second symbol. With ``CONTROL.loopback``
set the decoder takes the encoder's symbol pairs directly.
``CONTROL.decoder_en`` at 0 makes the decoder drop every pair and keep its
state.

5.2 Viterbi decoder
-------------------

The decoder is a K=7, rate 1/2 Viterbi decoder over 64 states with 16 ACS
units, four cycles per trellis step. A pair starts a step when no step runs or
the running step is in its last cycle. A pair that arrives one, two or three
cycles after an accepted pair is dropped.

The branch metric of a soft symbol y for code bit 0 is max(0, -y) and for code
bit 1 is max(0, y). The branch cost of a pair is the sum for both symbols (0
to 16). State s holds the six newest input bits with the newest in bit 5, so s
= {b, p[5:1]} for input b from predecessor p. The predecessors of s are p0 = 2 *
(s mod 32) and p1 = p0 + 1. The code bits of a branch are the parities of
{b, p} masked with 171 and 133 (octal). For each state::

    c0 = M[p0] + cost(p0 -> s)
    c1 = M[p1] + cost(p1 -> s)
    decision = bit 7 of (c1 - c0)
    M[s] = decision ? c1 : c0

Path metrics are 8 bits and wrap. The sign of the modulo difference orders
them, and a tie keeps p0. After a datapath reset state 0 starts at 0 and the
other states at 16, which keeps the spread inside the range of the modulo
compare.

5.3 Traceback and delivery
--------------------------

Each step writes its 64-bit decision word to TB at the step number modulo
256. Each step owns four TB cycles after its ACS cycles, one write and three
reads. A traceback starts every 32 steps, at step n = 32b + 95, in state 0 at
the newest word, and walks 96 words down::

    S = 0
    for m = n down to 32b:
        if m <= 32b + 31: bit[m] = S[5]
        S = ((S mod 32) << 1) | D[m][S]

The 96 reads spread over the next 32 steps. Bits are delivered in order, one
per step. Bit m is delivered in the cycle that ends 8 edges after pair m + 127
is accepted, so the latency at full rate is 127 * 4 + 8 = 516 cycles. The last
127 bits of a stream stay in the decoder until 127 more pairs arrive.

5.4 Encoder
-----------

The encoder starts in state 0 after a datapath reset. For each bit b it sends
g0 = parity({b, state} & 171) and g1 = parity({b, state} & 133), octal, with
the state holding the six previous bits (newest in bit 5), as soft symbols +7
for 0 and -7 for 1, one cycle after the bit. In loopback it takes one bit
every four cycles from the transmit frame buffer, in the first cycle after a
datapath reset and every fourth cycle after it, whether or not loopback is set
then, and the decoder accepts the bit's pair five edges after the edge that
ends that cycle. While ``CONTROL.loopback`` is 1 the turnaround's bit requests
are dropped. Otherwise it takes one bit each time the turnaround asks for one
(section 6.2).

5.5 Frame buffers
-----------------

Frame bit k is bit k mod 32 of word k/32. ``FRAME_WORDS`` sets the frame
length of both directions, and 0 or values above 1,024 act as 1,024.

The decoder fills the receive side it owns (RXFB0 after a datapath reset),
writing each word when its 32nd bit arrives. At the end of a frame the side
goes to software if the software side is free (holding no frame, or released
in the same cycle), ``rx_frame_ready`` is set and the decoder goes on in the
other side from word 0. If the software side is still full, the decoder side
is held full, every further decoded bit is dropped with ``rx_overflow``, and
the waiting frame is handed over at the ``RX_RELEASE`` write.

The modulator reads the transmit side it owns (TXFB0 after a datapath reset)
one bit at a time, reading the word again for each bit. Software writes the
other side and commits it with ``TX_COMMIT``. A modulator frame ends in the
cycle in which the modulator takes its last bit, and ``tx_frame_done`` or
``tx_underrun`` is set one edge later. At the end of each modulator frame a
committed side (committed before or in that cycle) is swapped in with
``tx_frame_done``. Without a commit the modulator keeps its side, sends zeros
for the next frame and sets ``tx_underrun``. The side that the modulator owns
after a datapath reset counts as not committed, so the first frame after every
datapath reset is sent as zeros and ends in ``tx_underrun`` or, with a commit,
in a swap.

SPI reaches every word of the four macros (receive buffers read-only). The
datapath has priority at a macro, and it never uses one macro in two
consecutive cycles.

6 Ranging and transmit
======================

6.1 Range counter
-----------------

``epoch_in`` passes a two-stage synchronizer. A 32-bit counter is cleared at
the second edge after the edge that first samples ``epoch_in`` high, and
counts ``clk`` cycles otherwise (wrapping). The synchronizer and the edge
history start high at every reset (``rst_n`` or datapath reset), so a rise
counts only after ``epoch_in`` has been seen low at a ``clk`` edge after the
reset ends. An edge during the reset is lost, and so is a level that is still
high when the reset ends.

The tags mark the prompt epoch of step e' (section 3.3), which is the
receiver's estimate of the code epoch at the antenna and the event that starts
the transmit epoch. At S(e') + 1, the edge that ends the cycle of its shift,
the counter value and the code NCO phase after step e' load
``RANGE_TAG_CYCLES`` and ``RANGE_TAG_PHASE``. ``RANGE_TAG_COUNT`` is
incremented one edge later, at S(e'+1), where ``epoch_tag`` is set. With ``epoch_in`` first
sampled high at edge A, ``RANGE_TAG_CYCLES`` is S(e'+1) - A - 4. The counter
and tags restart from 0 at every datapath reset. The first tag after a reset
marks the prompt epoch that follows the first tracking epoch. At the nominal
rate ``epoch_tag`` is then set at S(5,003) with ``RANGE_TAG_PHASE``
0x3A44_07AE.

6.2 Transmit code and data
--------------------------

The transmit code is the tracking prompt tap, so it follows every tick and
slew of the tracking generator. The DAC sample loaded at S(k+2) carries the
prompt chip of step k. A received sample captured at S(m) is despread with the
prompt chip that the DAC sends in the sample loaded at S(m+3).

The transmit epoch is the prompt epoch. The DAC sample loaded at S(e'+2)
carries the first half chip of chip 0, and ``epoch_out`` is high for exactly
that sample. It therefore rises two edges after the edge that sets
``epoch_tag``, after every reset and slew. ``epoch_out`` does not depend on
``CONTROL.tx_enable``.

Each transmitted data bit spans two transmit code periods. The turnaround asks
for one bit right after a datapath reset and one at every second transmit
epoch. The first transmit epoch after a reset starts a bit. The modulator
takes the first bit in the second cycle after a datapath reset, and the bit
requested by a transmit epoch e' that starts a bit in the cycle that ends at
S(e'+1) + 1. At a bit start the sign of the bit's symbol 0 is sent for one
code period and then the sign of symbol 1 for the next. The sign is the code
bit, and a code bit 1 inverts the sample. In loopback the encoder runs at full
rate and the transmitted data is not meaningful.

The baseband sample is::

    invert = (tx_code_en and chip) xor (tx_data_en and data)
    dac_i  = (invert ? -4 : 4) * cos_tx
    dac_q  = (invert ? -4 : 4) * sin_tx

With ``CONTROL.tx_enable`` at 0 the DAC registers load 0.

6.3 Turnaround ratio
--------------------

``RATIO_M`` and ``RATIO_N`` (16 bits, reset 1) are shadow registers. A write
to ``RATIO_COMMIT`` starts a restoring divider of 46 cycles with the values
held at that moment::

    RATIO_FACTOR = floor(M * 2^30 / N)        unsigned Q2.30
    RATIO_FACTOR = 0xFFFF_FFFF                if M / N >= 4

The factor loads at the first sample-phase edge after the divider finishes, 48
or 49 cycles after the commit reaches the register, and ``ratio_applied`` is
set at the same edge. ``STATUS.ratio_busy`` is high from the commit until the
factor loads. Without a lock the result waits. A commit with N = 0 is ignored.
A commit while a division runs, or while a result waits for its edge, restarts
the divider and the earlier result is never applied. The ratio registers, the
divider and the factor are reset by ``rst_n`` only, so a soft reset or re-lock
keeps the committed ratio, and the reset factor is 0x4000_0000 (1/1).

6.4 Turnaround pipeline
-----------------------

The transmit frequency is::

    tx_freq = floor(rx_freq * RATIO_FACTOR / 2^30) mod 2^32

with ``rx_freq`` taken as a two's complement value and the factor as an
unsigned one, so a negative receive offset gives a negative transmit offset.
The product is built in two passes over the two cycles of a sample, low factor
half in the ``sample_en`` cycle and high half in the next. The partial
products read ``rx_freq`` as unsigned, so for a negative ``rx_freq`` the factor
is subtracted from the product at bit 32 in the low half pass. The pipeline
below has no handshake and no stall, so its length is fixed. E0 is the
sample-phase edge at which ``rx_freq`` or the factor loads a new value.

=======  ==========================================================================================
Edge     Register
=======  ==========================================================================================
E0       ``rx_freq`` or ``RATIO_FACTOR`` (``nco_step`` or ``ratio_applied`` set at this edge)
E0 + 1   multiplier input registers
E0 + 2   partial products with the low factor half
E0 + 3   partial products with the high half, low half product
E0 + 4   high half product, low half product kept
E0 + 5   ``tx_freq``
E0 + 6   transmit NCO phase
E0 + 8   transmit cosine and sine registers
E0 + 10  DAC registers, first value that reflects the change
=======  ==========================================================================================

The transmit NCO uses the table of section 3.2, addressed by its phase[31:26].
The DAC registers and ``epoch_out`` load only on sample-phase edges, through a
datapath reset too (section 9.3). Their sample-phase register is on the system
reset and keeps alternating with the same parity while ``sample_en`` stops (at
a re-lock request or a datapath reset), so an ``epoch_out`` pulse in flight
keeps its two-cycle width. The two passes pair up only while ``sample_en``
alternates, which holds whenever ``rx_freq`` is not 0.

7 Control
=========

7.1 SPI
-------

The SPI is mode 0 with 56-bit frames (read or write bit, 15-bit word address,
8 turnaround bits, 32 data bits). The frame logic is reset while ``spi_cs_n``
is high. A completed request crosses into ``clk`` through a word register and
a request toggle, which are reset by ``rst_n`` only, so a chip-select edge
never replays or invents a transfer. A write commits only on a frame of at
least 56 edges. A read reply returns through an acknowledge toggle
synchronized into the ``spi_sclk`` domain by edge 23, else the frame returns
0xDEAD_BEEF. The frame format and timing are in ``interface.rst``.

7.2 Register file
-----------------

The register file is in the ``clk`` domain on the system reset. It holds the
control registers, the interrupt bits and the status pins, and it forwards
frame-buffer accesses to ``frame_buffers``. A register write takes effect at
the fourth or fifth ``clk`` edge after the toggle that carries it is launched.
While the datapath is in reset, frame-buffer reads return 0xDEAD_BEEF and
frame-buffer writes are dropped, while register accesses work. Status values
from the datapath read their reset values then.

7.3 Interrupts and status pins
------------------------------

Ten events set sticky bits of ``IRQ_PENDING``, which are cleared by writing
ones. ``status_irq`` is the OR of the pending and enabled bits, registered.
``status_lock`` is high while the strobe is locked and no mismatch has been
seen since the lock. Both pins are registered in the system reset domain.

The status registers load at most every other edge, because the output pad
alone takes about 5 ns into the 5 pF board load and the pins are therefore
timed as two-cycle paths (section 13.3). While the strobe is locked they load
on the edge after each sample-phase edge, so an event that sets its pending
bit at a sample-phase edge E shows on ``status_irq`` at E + 1. Before the lock
the strobe changes stand in for the sample phase, so ``status_lock`` rises at
the fixed edge S(0) - 1, and with no strobe at all the registers load on every
third edge. An event at any other edge shows one to three edges after its
pending bit.

8 Memories and BIST
===================

8.1 SRAM wrappers
-----------------

The seven SRAMs are IHP macros with BIST ports, each behind a wrapper that
registers the read data at the macro pins. A read issued at macro edge t is in
the wrapper's ``dout`` register after edge t + 1. ``A_DLY`` is tied to 1, the
bit masks to all ones, and ``A_BIST_CLK`` takes ``clk`` like ``A_CLK``. The
instances are listed below.

========================  ================================  =====================================
Instance                  Macro                             Use
========================  ================================  =====================================
``u_acq0``, ``u_acq1``    RM_IHPSG13_1P_1024x32_c2_bm_bist  acquisition sums, even and odd phases
``u_tb``                  RM_IHPSG13_1P_256x64_c2_bm_bist   Viterbi decisions, one word per step
``u_rxfb0``, ``u_rxfb1``  RM_IHPSG13_1P_1024x32_c2_bm_bist  receive frame ping-pong
``u_txfb0``, ``u_txfb1``  RM_IHPSG13_1P_1024x32_c2_bm_bist  transmit frame ping-pong
========================  ================================  =====================================

The macro forbids any access in the cycle before, the cycle of and the cycle
after an ``A_BIST_EN`` change. Each wrapper owns the switch. On a BIST request
it holds ``A_MEN`` and ``A_BIST_MEN`` low for those three cycles, changes
``A_BIST_EN`` in the middle one and reports ready. Functional accesses are
dropped from the request until the switch back ends, which loses nothing
because BIST holds the datapath in reset the whole time. An assertion in each
wrapper checks the rule on the enables as the macro sees them. The wrappers
run on the system reset.

While ``test_mode`` is high the read register takes a bypass word of the
macro's input pins and enable requests in place of ``A_DOUT``. The word comes
from ``sram_read_select``, a module of its own in each wrapper. Each address,
data and enable pin, and each of the two enable requests, reaches exactly one
bit of the word by an exclusive OR, as listed below for a macro of W data
bits. The functional request is ``men`` with the BIST switch's gating
(``men`` and not ``A_BIST_EN`` and not quiet), and the BIST request is
``bist_men`` with the same gating. ``A_MEN`` and ``A_BIST_MEN`` are these
requests gated by ``test_mode``, so both pins are 0 in test mode whatever
the requests are. Bits W/2 - 1 and W/2 are the data bits on either side of
the macro's address and enable pins (15 and 16 of the 1024x32 macros, 31 and
32 of the 256x64 macro). ``A_DLY`` and the bit masks are tied and are not part
of the word.

===========  ===============================================================================
Bit          Test-mode read data
===========  ===============================================================================
W/2 - 1      ``A_DIN ^ A_BIST_DIN`` of the bit, ^ the parity of the functional request,
             ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR``
W/2          ``A_DIN ^ A_BIST_DIN`` of the bit, ^ the parity of ``A_BIST_EN``, the BIST
             request, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_ADDR``
Each other   ``A_DIN[k] ^ A_BIST_DIN[k]``
===========  ===============================================================================

Since ``A_MEN`` and ``A_BIST_MEN`` are 0 in test mode, each parity bit shows
the request itself, and a pin net stuck at 1 flips it. The flow moves every
bypass input onto the net at the macro pin itself, behind every buffer and
delay cell that it puts in front of the pin, so the cells and wires at the
pins are observed too (section 12.2).

While ``test_mode`` is low the read register takes ``A_DOUT``, and the
wrappers behave as in releases 1.0 and 1.1.

8.2 Memory BIST
---------------

A write of 1 to ``BIST_CONTROL`` bit 0 starts March C- on all seven macros in
parallel at 100 MHz. The elements are up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and up r0, over 1,024 addresses. TB takes part while the address is
below 256, which keeps its order in the down elements. Each read is compared
in the cycle after it lands in the wrapper register, and a mismatch sets the
macro's fail bit. The run takes 10,240 cycles of test plus 15 cycles of
switching (section 9.2). At the end ``BIST_STATUS`` holds done, fail and the
failing macros, and ``bist_done`` is set. A start during a run is ignored.
Memory contents are undefined after BIST and after a reset during BIST.

9 Resets
========

9.1 Reset nets
--------------

The core has three reset nets. ``sys_rst_n`` comes from ``rst_n`` through a
``reset_sync`` (asserted at once, released at the second ``clk`` edge after
``rst_n`` rises). It resets the register file, the SPI receiver, the reset
counter, the ratio registers, divider and factor, the interrupt and status pin
logic, ``mbist``, the SRAM wrappers, and the DAC and ``epoch_out`` registers
with their sample-phase register in the turnaround. ``dp_rst_n`` comes from a
second ``reset_sync`` whose extra term is the reset counter or BIST. It resets
every other ``clk`` unit. The SPI frame reset is ``rst_n`` low or ``spi_cs_n``
high, asynchronous in both directions. The SPI word register, request toggle
and acknowledge synchronizer are on ``rst_n`` alone. Every flip-flop has an
asynchronous reset, and SRAM contents are never reset.

9.2 Each reset alone
--------------------

The resets below can each occur alone. Their lengths and releases are these.

==============  ==================================  =================================  ============================================================================================
Reset           Asserted by                         Length                             Release
==============  ==================================  =================================  ============================================================================================
``rst_n``       pad low                             at least 40 ns (4 ``clk`` cycles)  ``clk`` domain at the 2nd edge after the rise, SPI frame logic at the next ``spi_cs_n`` fall
SPI frame       ``spi_cs_n`` high                   at least 100 ns between frames     ``spi_cs_n`` fall, before the first rising ``spi_sclk`` edge
Soft reset      ``SOFT_RESET`` write of 1           16 cycles of ``dp_rst_n``          by itself
Strobe re-lock  fourth mismatching sample in a row  16 cycles of ``dp_rst_n``          by itself, then a new lock
BIST hold       ``BIST_CONTROL`` start              10,255 cycles                      2 edges after BIST ends
==============  ==================================  =================================  ============================================================================================

``rst_n`` clears every flip-flop of the chip asynchronously, so any low time
above the cells' minimum pulse clears every pipeline and handshake. 40 ns is
the specified minimum. ``rst_n`` must be released while ``spi_cs_n`` is high,
because the frame logic starts counting edges at its release. A frame cut by
``rst_n`` is lost and nothing is replayed.

The SPI frame reset clears the bit counter, the shift registers and
``spi_miso`` and nothing in the ``clk`` domain. Its release by the falling
``spi_cs_n`` is timed as recovery and removal against the first rising
``spi_sclk`` edge.

A soft-reset write makes a one-cycle request at edge W.
``STATUS.datapath_reset`` and ``SOFT_RESET`` read 1 from W + 1, ``dp_rst_n``
is low from W + 2 to W + 18 and both read 0 again from W + 18. A new request
during the count restarts it. The bit, the register file and the SPI receiver
stay out of reset, so the write that caused the reset is never seen again.

A re-lock request is made at S(k) + 1, the edge that ends the second cycle of
the fourth mismatching sample k, and is handled as a soft-reset request at
W = S(k) + 1. The datapath is then reset exactly as by a soft reset, so the
lock, and with it every latency, is the same as after any other reset.

With the ``BIST_CONTROL`` write taking effect at W, ``STATUS.bist_busy`` reads
1 from W + 1 and 0 again from W + 10,255, where ``BIST_STATUS`` loads.
``dp_rst_n`` falls at W + 2, ``IRQ_PENDING.bist_done`` is set at W + 10,256,
and the datapath leaves reset at W + 10,257. With a soft reset written during
BIST, the datapath leaves reset when both the BIST and the 16-cycle count have
ended.

9.3 Ports while their logic is in reset
---------------------------------------

No port accepts a transfer while the logic behind it is in reset. The ports
behave as listed below. "Datapath reset" covers the soft reset, the re-lock
and the BIST hold.

====================================  ================  =======================================================================================================================================  ==========================
Port                                  During ``rst_n``  During a datapath reset                                                                                                                  During the SPI frame reset
====================================  ================  =======================================================================================================================================  ==========================
``adc_i``, ``adc_q``, ``adc_strobe``  ignored           ignored, lock searched after release                                                                                                     not affected
``dac_i``, ``dac_q``, ``epoch_out``   0                 0 from the first sample-phase edge after ``dp_rst_n`` falls, also at the DAC load at S(0), and the carrier starts with the load at S(1)  not affected
``status_lock``                       0                 0 from its first load after ``dp_rst_n`` falls (section 7.3), one or three edges later, until S(0) - 1                                   not affected
``status_irq``                        0                 pending and enabled bits, as in operation                                                                                                not affected
``spi_miso``                          0                 as in operation                                                                                                                          0
``spi_mosi``                          ignored           register accesses served, frame buffers return 0xDEAD_BEEF or drop writes                                                                ignored
``epoch_in``                          ignored           ignored, an edge during the reset or a level still high at its end is lost                                                               not affected
====================================  ================  =======================================================================================================================================  ==========================

The first sample-phase edge after ``dp_rst_n`` falls is W + 3 or W + 4 for a
soft reset or BIST start taking effect at W, and S(k) + 4 for a re-lock
requested at S(k) + 1, because the sample phase keeps its parity (section
6.4). Until that edge the DAC pins and ``epoch_out`` hold their last value, so
the converter sees either that value or 0. ``rst_n`` clears them at once.

The first access after each reset is served normally. After ``rst_n`` the
first frame may start once ``spi_cs_n`` falls. After a datapath reset the
first cycle with ``STATUS.datapath_reset`` at 0 is also the first cycle with
the datapath out of reset, so a frame-buffer access decoded in it is served.

9.4 Resets in test mode
-----------------------

With ``test_mode`` high both ``reset_sync`` outputs follow the ``rst_n`` pad
directly, the counter and BIST terms are gated off inside ``reset_sync`` and
the ``spi_cs_n`` term is gated off in the frame logic, so a shifted pattern
cannot reset the chains.

10 Modes and test
=================

10.1 Modes
----------

The design is timed in the three modes below.

=========  ==================================  ===============================================
Mode       Clocks                              Case analysis
=========  ==================================  ===============================================
``func``   ``clk`` 10 ns, ``spi_sclk`` 100 ns  ``test_mode`` 0, ``scan_en`` 0, ``A_BIST_EN`` 0
``shift``  ``clk`` 50 ns                       ``test_mode`` 1, ``rst_n`` 1, ``scan_en`` free
``bist``   ``clk`` 10 ns, ``spi_sclk`` 100 ns  ``test_mode`` 0, ``scan_en`` 0, ``A_BIST_EN`` 1
=========  ==================================  ===============================================

The ``shift`` constraints leave ``scan_en`` free, so shift and capture paths
are both timed at 50 ns. With the SPI logic on ``clk`` there is only one clock
and no crossing exception in that mode.

10.2 Scan
---------

The flow replaces the flip-flops with scan flip-flops and stitches four
chains, balanced within one flip-flop and ordered by placement. Chain k is
entered from ``adc_i[k]`` and leaves on ``dac_i[k]`` through a kept
multiplexer selected by ``test_mode``. No chain ends on the first stage of a
synchronizer. The clock gates are transparent while ``scan_en`` is high. The
chains shift at 20 MHz.

While ``test_mode`` is high the SRAM wrappers hold both macro enables low, so
shifted patterns never write a macro or access one next to an ``A_BIST_EN``
change. The read registers capture the bypass word of section 8.1 instead of
the macro's undefined contents, so no flip-flop is masked at unload. Each of
the 697 address, data and enable pins of the seven macros (91 on each 1024x32
macro, 151 on the 256x64 macro) and each of the 14 enable requests is
observed in a capture through one read-register bit. A wrapper's read
register loads only if its ``read_pending_q`` flip-flop is shifted in as 1,
since that flip-flop's D input is 0 in test mode.

The memory BIST (section 10.3) drives the macros through their BIST port, so
it tests the arrays, the BIST port's pins and the request behind
``A_BIST_MEN``. Scan observes both requests, both values of every other pin
net, and the gated ``A_MEN`` and ``A_BIST_MEN`` nets stuck at 1. The BIST
reaches ``A_BIST_MEN`` stuck at 0. The SRAM-boundary faults that no production test reaches are the seven
``A_MEN`` pin nets stuck at 0: the net is 0 throughout test mode, and the
BIST does not use the functional port. A functional read after the BIST is
the only test that would reach them, and none is run in production.

Spare cells (section 12.2) are on no chain. Their flip-flops have their clock
pins tied low and are not scan flip-flops.

10.3 BIST
---------

The memory BIST runs in functional mode from SPI (section 8.2). The ``bist``
mode times the SRAM BIST ports with ``A_BIST_EN`` at 1. A BIST started while
``test_mode`` is high reaches no macro, since both enables are held at 0,
and the read registers hold. It writes nothing, every compare fails, and
``BIST_STATUS`` ends at 0x0000_7F03 with ``bist_done`` set. The memory
contents are kept.

11 Latency summary
==================

The fixed latencies of the datapath are summarized below, in ``clk`` cycles
and from the edge named.

=================================  =======================================================================================  ====================
From                               To                                                                                       Cycles
=================================  =======================================================================================  ====================
strobe change at the pad           capture of the sample it marks                                                           2
capture of sample k (S(k))         wiped sample registered                                                                  3
code NCO carry (S(k))              generator advance                                                                        1
tracking epoch cycle end (S(e+1))  dump registers and ``dump`` pulse                                                        0 and 1
``dump`` cycle end (D)             carrier correction, new ``rx_freq``                                                      3, 5
``dump`` cycle end (D)             new ``code_freq``                                                                        6
``rx_freq`` or factor load (E0)    first DAC register reflecting it                                                         10
``RATIO_COMMIT`` pulse             factor load                                                                              48 or 49
pair m + 127 accepted              decoded bit m delivered                                                                  8
S(l+2) of the last sample l        peak search start, ``search_done`` set                                                   2N + 5, 2N + 1,033
sample captured at S(m)            DAC sample with the prompt chip it met                                                   6 (loaded at S(m+3))
prompt epoch shift (S(e') + 1)     ``RANGE_TAG_CYCLES`` and ``RANGE_TAG_PHASE``; ``RANGE_TAG_COUNT`` and ``epoch_tag`` set  0; 1
``epoch_tag`` set (S(e'+1))        ``epoch_out`` rises                                                                      2
=================================  =======================================================================================  ====================

12 Floorplan
============

12.1 Pad ring
-------------

The ring has 73 pads: 53 signal pads, six core supply pads per rail and four
IOVDD and four IOVSS pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each edge holds the pads below, in order from south
to north and from west to east.

=====  ===========================================================================================================================================  =====
Edge   Pads                                                                                                                                         Count
=====  ===========================================================================================================================================  =====
West   ``adc_q[0..9]``, VSS, ``clk``, ``adc_strobe``, VDD, ``adc_i[0..9]``                                                                          24
East   IOVSS, ``dac_q[0..9]``, VSS, VDD, ``dac_i[0..9]``, IOVDD                                                                                     24
North  IOVDD, VDD, VSS, ``status_lock``, ``status_irq``, ``rst_n``, VDD, VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVSS, IOVDD  14
South  IOVDD, VDD, VSS, ``epoch_in``, ``epoch_out``, ``test_mode``, ``scan_en``, VDD, VSS, IOVSS, IOVSS                                             11
=====  ===========================================================================================================================================  =====

The pads of an edge are spread at equal pitch between the corners, so every
pad, and every supply pad in particular, has fillers on both sides. The west
edge carries only inputs, and its IO supply comes around the ring.

12.2 Placement
--------------

The floorplan follows the data flow from the ADC pads in the west to the DAC
pads in the east. Each SRAM faces its pin edge to the logic that uses it (R0
for pins facing south, MX for pins facing north). TB stays at R0 because a
quarter turn would lay its Metal4 supply pins parallel to the Metal5 stripes
that must cross them. The regions and macro origins below are in core
coordinates (um) with the origin at the south-west corner, and the origins are
snapped to the site and row grid.

===============  =============================  ==================================================================================================
Region or macro  Place                          Contents
===============  =============================  ==================================================================================================
West middle      x 0 to 700, y 400 to 1600      correlator bank between and east of ACQ0 and ACQ1, sample input and mixer at the west edge
ACQ1, ACQ0       (120, 460) MX, (120, 1200) R0  pins facing the correlator bank
Centre           x 700 to 1250, y 400 to 1300   tracking channel, loops, code NCO and generators, ACS array under TB
TB               (660, 1300) R0                 pins facing the ACS array
East middle      x 1250 to 1552, y 400 to 1300  turnaround, tx NCO, encoder, modulator and DAC registers beside the east pads
North band       y 1439 to 2003.4               RXFB0 (0, 1663.54) and RXFB1 (1136.16, 1663.54) at R0, SPI, register file, BIST and RX ports between them
South band       y 0 to 336.5                   TXFB0 (650.40, 0) and TXFB1 (1127.04, 0) at MX, range counter at x 0 to 700
===============  =============================  ==================================================================================================

Channels between macros are at least 60 um, and each macro has a 20 um halo.
Signals use Metal1 to Metal5, and only Metal5 crosses the SRAMs.

The receive frame buffers stand at the two ends of the north band, and their
pins face the channel above TB, which is 244 um high. The SPI slave, register
file, memory BIST and the receive side of the frame buffers are placed
between the two macros by their nets, without a placement region. TB leaves
channels of 123 um to ACQ0 in the west and 108 um to the core edge in the
east, so the band reaches the centre on both sides of TB. The channel above
TB is kept for routing, except four rows under the receive frame buffers'
pins, so that no part of the ACS array is placed across TB from the rest of
its loop. Every SRAM signal
pin whose nearest load (an output) or driver (an input) stands more than
40 um away gets a buffer of its own just outside the halo, so that the first
cell behind every pin stands at the pin. After the pin buffers, and after
every later repair that puts a cell in front of a macro input, the flow moves
the inputs of the test bypass (section 8.1) onto the net at the macro pin and
places the bypass cells along the pin edge.

Spare cells for metal-only changes stand in groups on a grid over the
standard-cell area. The core is cut into 8 by 10 tiles of 194.1 by 200.3 um,
and every tile whose free rows cover a quarter of it holds a group at the
middle of those rows. Further groups stand where rows would otherwise lie
more than 150 um from every group, along the macro edges and the channels
between them. Every placed cell then has a group within 150 um, centre to
centre. A group holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_a21oi_1``, one
``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and two ``sg13g2_dfrbp_1``, with
every input tied by the group's own tie cells and every output open. The
flip-flops' clock pins are tied low. The groups are inserted after scan
replacement and before global placement as fixed cells that no repair,
buffering, tie repair or chain stitching touches, outside the macro halos
and the Metal4 hot-spot straps. Their instance names start with ``spare_``,
so that a later metal-only change can name them as the only cells whose
connections may differ. They are counted apart from the logic cells.

12.3 Clock tree
---------------

The ``clk`` pad sits in the middle of the west edge and the root buffer at the
core centre. Leaf clusters hold at most eight sinks. The limits are 3.5 ns of
insertion delay from the clock pad and 0.7 ns of skew over all sinks, SRAM
clock pins included, with design targets of 3.0 ns and 0.5 ns at the slow
corner. SRAM clock pins may arrive early within the skew limit. The clock
buffers at the correlator bank are spread across the IR hot spot while both
limits hold. The ``spi_sclk`` tree is local to the SPI logic. In ``shift`` the
multiplexer's ``clk`` input is taken from an early node of the ``clk`` tree so
that the SPI flip-flops land inside the skew limit. Insertion delay and skew
are reported for every mode and corner.

The ``clk`` pad's core-side output drives a buffer next to the pad, which
drives the wire to the root. No leaf holds sinks on two sides of a macro and
its halo. The tree script finds such leaves after clustering, by their
geometry, and splits them, so the rule holds wherever placement puts the
sinks. The slew at every pin of the tree, from the pad's core-side output to
every flip-flop, clock gate, multiplexer and SRAM clock pin, is at most
150 ps at every corner and in every mode. It is checked on global-route
parasitics before detailed routing and on the extracted final layout.

12.4 Power grid
---------------

Each core rail has six pads: one on the west edge, one on the east edge and
two on each of the north and south edges. A TopMetal1 and TopMetal2 core ring
joins them. TopMetal1 carries vertical stripes and TopMetal2 horizontal ones.
Metal5 stripes cross every SRAM to reach its Metal4 supply pins (VDD!,
VDDARRAY! and VSS!), and Metal1 rails follow the cell rows. Metal4 straps are
added only at the hot spots, the correlator bank and the ACS array beside ACQ0
and ACQ1.

13 Sizes and margins
====================

Figures taken from the Liberty of the kit and not yet measured on the layout
are marked as estimates.

13.1 Die and core
-----------------

Utilization is the standard-cell area after scan insertion and before clock
tree synthesis, plus the macro area, over the core area. It is fixed at 52% at
RTL freeze. The core size follows from it, as listed below; the figures of
the frozen netlist come from the placement of run ``freeze-place``.

======================================  =======================================================================
Item                                    Value
======================================  =======================================================================
ACQ0, ACQ1, RXFB0, RXFB1, TXFB0, TXFB1  6 x 416.64 x 336.46 um = 0.841 mm2
TB                                      784.48 x 118.78 um = 0.093 mm2
SRAMs                                   0.934 mm2
Standard cells after scan insertion     0.683 mm2 (683,334 um2 placed, frozen netlist)
Core at 52%                             (0.934 + 0.683) / 0.52 = 3.111 mm2
Core outline                            1,552.80 x 2,003.40 um on the site and row grid (3,235 sites, 530 rows), 3.111 mm2
======================================  =======================================================================

The die follows the pads. The longest columns are the west and east ones, 24
pads of 80 um each, 1,920 um of pads plus fillers beside the supply pads,
about 2,000 um in all. The pad ring lies 140 um inside the die edge (70 um
bond pad and 70 um for the seal ring), the pads are 180 um long and the corner
cells 180 um square. With 60 um more for the core ring and the route from pad
to core, the core lies about 380 um inside the die edge. The die sizes are
listed below.

==================================  ==============================================================
Item                                Value
==================================  ==============================================================
Die                                 379.68 + 1,552.80 + 380.16 = 2,312.64 um wide, 2,760 um tall (6.383 mm2)
West and east span between corners  2,760 - 2 x (140 + 180) = 2,120 um for 24 pads, pitch 88.3 um
North span                          2,312.64 - 640 = 1,672.64 um for 14 pads, pitch 119.5 um
South span                          1,672.64 um for 11 pads, pitch 152.1 um
==================================  ==============================================================

The die is taller than wide, as the west and east columns require. The outline
was recomputed from the frozen netlist at RTL freeze: the core kept its
height and lost 47.5 um of width, and TXFB0 and TXFB1 moved west with the
east edge.

Release 2.0 keeps this outline. The test bypass (about 11,000 um2 of cells in
release 1.1) and the spare cells come after the RTL freeze. The plan
estimated about 50 groups and 10,000 um2 of spares and a utilization of
about 52.7%. The trial placement of release 2.0 had 65 groups of 13 cells
(845 cells, 13,091 um2) and a utilization of 52.97%, 52.55% without the
spares, against 52.1% at the freeze (``runs/trial-2.0.rst``).

13.2 SRAM read and hold
-----------------------

The macro's clock-to-output time is 7.32 ns at the slow corner, so every read
is registered at the macro pins before any logic. The read budget is below.

=============================================================  =====
Item                                                           ns
=============================================================  =====
Clock period                                                   10.00
Setup uncertainty                                              -0.30
SRAM clock to ``A_DOUT``, slow corner                          -7.32
Capture flip-flop setup, slow corner (estimate)                -0.19
Left for the route to the wrapper register and for clock skew  2.19
=============================================================  =====

An SRAM clock pin that arrives early by a adds a to this budget, and the same
advance helps the input hold. The hold needs at the slow corner, with sharp
edges and the 0.05 ns hold uncertainty added, are listed below.

=========================================  ============  ========================================
Inputs                                     Liberty hold  Data must stay after the SRAM clock edge
=========================================  ============  ========================================
``A_ADDR`` (both macros)                   0.85 ns       0.90 ns
``A_DIN``, ``A_BM`` of the 1024x32 macros  0.91 ns       0.96 ns
``A_DIN``, ``A_BM`` of TB (256x64)         1.05 ns       1.10 ns
=========================================  ============  ========================================

The launching flip-flop gives about 0.29 ns of clock-to-output at the slow
corner (estimate). With the design skew of 0.5 ns used as advance, about 0.17
ns (0.31 ns at TB) must come from wire and hold buffers. The fast corner needs
less (0.34 ns for addresses and 0.36 ns for data). The advance costs the SRAM
input setup (0.97 ns on ``A_MEN``), which still leaves more than 7 ns for
those paths.

13.3 Converter interface
------------------------

The converter ports are timed against the clock at its pad. ADC data and DAC
data change every other edge and their registers load only on the sample
phase, so they are two-cycle paths. ``adc_strobe`` is captured every cycle and
is a single-cycle path. The budgets are listed below, with L the clock
insertion delay at the register.

================================================================  ==============================  =============================================================================
Path                                                              Budget                          Left for pad, route and register
================================================================  ==============================  =============================================================================
``adc_i``, ``adc_q`` (9 ns in, two cycles)                        20.0 - 9.0 - 0.3 = 10.7 ns + L  pad 0.2 and setup 0.19 (estimates), about 10.3 ns + L for the route
``adc_strobe`` (9 ns in, one cycle)                               10.0 - 9.0 - 0.3 = 0.7 ns + L   about L + 0.3 ns for the route, met because L exceeds the pad delay
``dac_i``, ``dac_q``, ``epoch_out`` (8 ns out, 5 pF, two cycles)  20.0 - 8.0 - 0.3 = 11.7 ns      L 3.5, clock to output 0.6, pad 3.4 at 5 pF (estimates), 4.2 ns for the route
``status_lock``, ``status_irq`` (5 ns out, 5 pF, two cycles)      20.0 - 5.0 - 0.3 = 14.7 ns      L 3.0, clock to output 0.6, pad 5.0 at 5 pF (placed design), 6.1 ns for the route
================================================================  ==============================  =============================================================================

The DAC must load on the sample phase. On the other edges the register would
load 10 ns before the converter edge and miss its budget by about 5 ns, and
the ADC-to-DAC delay would move by 10 ns. The strobe lock and the mismatch
check keep the phase.

13.4 SPI interface
------------------

The master launches ``spi_cs_n`` and ``spi_mosi`` on the falling edge and the
chip captures them on the rising edge. ``spi_miso`` is launched on the rising
edge and captured by the master on the next one. The budgets at 100 ns are
below, with Ls the insertion of the local ``spi_sclk`` tree.

=========================================================  ===================================================================================================
Path                                                       Budget
=========================================================  ===================================================================================================
``spi_cs_n``, ``spi_mosi`` (40 ns after the falling edge)  50 - 40 - 0.3 = 9.7 ns + Ls for pad, route and setup
``spi_cs_n`` release of the frame reset                    the same 9.7 ns + Ls, as recovery against the first rising edge
``spi_miso`` (45 ns, 5 pF)                                 100 - 45 - 0.3 = 54.7 ns for Ls, clock to output and pad
Read reply (acknowledge toggle)                            edge 16 to edge 22, 600 ns, against about 60 ns (register) or 110 ns (frame buffer) of ``clk`` work
=========================================================  ===================================================================================================

13.5 Turnaround latency
-----------------------

The requirement allows 11 cycles from a receive NCO update to the DAC output
register. The pipeline takes 10 (section 6.4), one cycle inside the limit. The
count is even because the update and the DAC load both fall on sample-phase
edges. It is identical after every reset because the pipeline has fixed stages
with no handshake, the sample phase after every lock is two edges after a
strobe change at the pad, and the ratio and factor are not touched by soft
resets or re-locks.

13.6 Clock tree
---------------

The insertion limit of 3.5 ns and the skew limit of 0.7 ns come from the
converter budgets. The DAC path above leaves 4.2 ns of route at the limit and
0.5 ns more at the 3.0 ns target. The strobe path needs the insertion to
exceed the pad and route delay. Skew costs every core path directly, which
leaves 10.0 - 0.3 - 0.5 = 9.2 ns for logic at the 0.5 ns target. Leaf clusters
of eight sinks follow the library's fanout limit.

Release 1.0 drove about 836 um of wire from the ``clk`` pad to the root
buffer, about 320 ps of slew at the slow corner and 205 ps at the typical one
(estimates), and one leaf of correlator taps reached around ACQ0 with 1,145 um
of wire, 166 ps at its slowest clock pin. A buffer at the pad splits the root
wire into a short pad net and a net driven by a cell of the tree library, and
splitting leaves at the macros keeps every leaf within its 80 um cluster
diameter. The 150 ps limit holds at the slow corner, where slews are largest.

13.7 IR drop
------------

The limit is a static drop of 2% per rail at every cell and SRAM pin at 1.25
times the power of the power-virus run. The static drop is linear in current,
so the same limit is 2% / 1.25 = 1.6% at the virus power itself, which is how
it is locked. The power corner is the typical one at 1.20 V, so the limits in
volts are as follows.

==================  =====  =========
Load                Limit  At 1.20 V
==================  =====  =========
1.25 x virus power  2.0%   24.0 mV
Virus power         1.6%   19.2 mV
==================  =====  =========

The design is one level, so the whole drop applies to the chip's grid from the
pads to each pin. IR maps are kept from before and after the hot-spot straps.

14 Verification
===============

The reference model (``model/roscoff_model.py``) computes the port-visible
results of the datapath, and ``model/make_cases.py`` writes the test cases in
``tests/cases``. The self-checking testbench ``tb/roscoff_tb.sv`` observes
only ports. Its workload run is the power virus. It lasts under 50,000 cycles
with full-scale random samples, searches of 64-sample dwells restarted as soon
as each one is done, tracking, the decoder at full rate in loopback and every
SRAM in use. The code NCO runs at one tick per sample, which gives the
shortest gaps between dwells. The bench prints the figures below, and for each
SRAM an access rate over the busy window (``acq0_access_percent`` and so on),
computed from the access rules of this specification and the events seen at
the ports.

=====================================  =====================================
Figure                                 Goal
=====================================  =====================================
``decoder_cycles_per_bit``             at most 4
``correlator_cycles_per_sample``       at most 2
``search_dwells`` and ``correlators``  2,046 phases in ceil(2046 / N) dwells
``turnaround_cycles``                  at most 11, the same in every run
=====================================  =====================================
