.. ============================================================================
.. interface.rst
.. Ports, SPI frame, registers and frame buffers
.. ============================================================================

=====================
Roscoff-ISL interface
=====================

Roscoff-ISL connects to the crosslink converter through a 10-bit I and Q ADC
port on the west edge and a DAC port on the east edge, to the board controller
through SPI and two status pins on the north edge, and to the onboard time
reference through ``epoch_in`` and ``epoch_out`` on the south edge. Converter
and status timing is referred to the ``clk`` pad. Section numbers of the form
"specification 6.4" refer to ``specification.rst``.

1 Ports
=======

The ports of ``roscoff_chip`` are listed below. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``. Delays are board budgets against the
named edge, and output loads are 5 pF. The reset value is the value during
``rst_n`` and right after it. The last column gives the behaviour while the
logic behind the port is in reset (the system reset for the status pins, the
datapath reset for the converter ports and ``epoch_in``, the SPI frame reset
for the SPI pins).

===============  ===  =====  =====  =============================  =========================================================================  ===========  ============================================================
Port             Dir  Width  Pad    Edge                           Timing                                                                     Reset value  While its logic is in reset
===============  ===  =====  =====  =============================  =========================================================================  ===========  ============================================================
``clk``          in   1      west   rising                         10 ns period (50 ns in scan shift), edge-aligned with the converter clock  none         keeps running
``rst_n``        in   1      north  asynchronous                   low for at least 40 ns, released with ``spi_cs_n`` high                    none         resets the chip
``adc_i``        in   10     west   rising ``clk``, sample phase   input delay 9 ns, two cycles                                               none         ignored
``adc_q``        in   10     west   rising ``clk``, sample phase   input delay 9 ns, two cycles                                               none         ignored
``adc_strobe``   in   1      west   every rising ``clk``           input delay 9 ns, one cycle                                                none         ignored
``dac_i``        out  10     east   rising ``clk``, sample phase   output delay 8 ns, two cycles                                              0            0 from the next sample-phase edge
``dac_q``        out  10     east   rising ``clk``, sample phase   output delay 8 ns, two cycles                                              0            0 from the next sample-phase edge
``epoch_out``    out  1      south  rising ``clk``, sample phase   output delay 8 ns, two cycles                                              0            0 from the next sample-phase edge
``status_lock``  out  1      north  rising ``clk``                 output delay 5 ns, two cycles                                              0            0
``status_irq``   out  1      north  rising ``clk``                 output delay 5 ns, two cycles                                              0            0
``spi_sclk``     in   1      north  rising                         period 100 ns or longer, mode 0                                            none         may run
``spi_cs_n``     in   1      north  master's falling ``spi_sclk``  input delay 40 ns                                                          none         high holds the frame logic in reset
``spi_mosi``     in   1      north  rising ``spi_sclk``            input delay 40 ns from the falling edge                                    none         ignored
``spi_miso``     out  1      north  rising ``spi_sclk``            output delay 45 ns                                                         0            0
``epoch_in``     in   1      south  asynchronous, rising edge      two-stage synchronizer, levels as in 2.4                                   none         ignored, an edge in reset or a level high at its end is lost
``test_mode``    in   1      south  static                         0 in functional use                                                        none         none
``scan_en``      in   1      south  rising ``clk`` in shift        0 in functional use                                                        none         none
===============  ===  =====  =====  =============================  =========================================================================  ===========  ============================================================

In test mode ``adc_i[3:0]`` are the inputs of scan chains 0 to 3 and
``dac_i[3:0]`` show their outputs. The other ports keep their functions.

2 Converter interface
=====================

2.1 Receive samples
-------------------

The converter toggles ``adc_strobe`` with every new sample and changes
``adc_i`` and ``adc_q`` at the same converter clock edge. The word is captured
two ``clk`` edges later (the sample-phase edge), so each word must be valid
from 9 ns after its launching edge until the capture edge. Samples are 10-bit
two's complement. The lock and the mismatch check are described in
specification 3.1. Sample 0 after a lock is the word on the pins at the first
``clk`` edge at which ``status_lock`` is high.

2.2 Transmit samples
--------------------

The DAC registers and ``epoch_out`` load only on sample-phase edges, so each
value is held for two cycles and meets the converter edge that follows it by
the 8 ns budget. ``dac_i`` and ``dac_q`` are 10-bit two's complement, four
times the transmit cosine and sine table entries (up to 508), negated when the
code chip or data symbol inverts the sample (specification 6.2). They are 0
while ``CONTROL.tx_enable`` is 0, and after a reset until the carrier starts
with the DAC load at S(1) after the next lock. ``rst_n`` clears them at once,
and a datapath reset at the first sample-phase edge after it starts, so every
value lasts two cycles (specification 9.3). ``epoch_out`` is high for the one
sample that carries the first half chip of chip 0 of the transmit code,
whatever ``tx_enable`` holds. It rises exactly two ``clk`` edges after the
edge that sets ``IRQ_PENDING.epoch_tag`` for the same epoch. A change of
``rx_freq`` or of the ratio factor at sample-phase edge E0 first shows in the
DAC registers at E0 + 10 after every reset. E0 is also the edge that sets
``nco_step`` or ``ratio_applied``.

2.3 Status pins
---------------

``status_lock`` is high while the strobe is locked and no mismatch has been
seen since the lock. After a single mismatch it stays low until the next lock,
which follows a soft reset or a re-lock. ``status_irq`` is the registered OR
of the ``IRQ_PENDING`` bits enabled in ``IRQ_ENABLE``. Both pins load at most
every other edge: on the edge after each sample-phase edge while the strobe
is locked, on the edge after each strobe change before the lock, and on every
third edge while no strobe changes.

2.4 Time reference
------------------

A rising edge of ``epoch_in`` clears the range counter (specification 6.1).
The input is asynchronous. Each high and low level must last at least 20 ns
(two ``clk`` periods), or an edge may be missed.

3 SPI
=====

3.1 Frame
---------

The SPI is mode 0. The master drives ``spi_cs_n`` low for a frame, launches
``spi_mosi`` on the falling edge of ``spi_sclk`` and samples ``spi_miso`` on
the rising edge. The rising edges of a frame are numbered from 1, and a frame
has 56 of them, as listed below.

========  ==========================================  ===============================================
Edges     ``spi_mosi``                                ``spi_miso``
========  ==========================================  ===============================================
1         R/W, 1 for a read                           0
2 to 16   word address bits 14 to 0                   0
17 to 24  ignored (turnaround)                        0 until edge 24, which launches read bit 31
25 to 56  write data bits 31 to 0, ignored in a read  read data, bit j launched at edge 24 + (31 - j)
========  ==========================================  ===============================================

The master samples read bit j at edge 25 + (31 - j). ``spi_miso`` returns to 0
at edge 56, and it is 0 in write frames, while ``spi_cs_n`` is high and while
``rst_n`` is low. Between frames ``spi_cs_n`` must stay high for at least 100
ns (one ``spi_sclk`` period), and ``spi_sclk`` may run or stop.

3.2 Writes
----------

A write is committed at edge 56. Edges after 56 are ignored, so a longer frame
writes the same word once. A frame that ends before edge 56 writes nothing.
The word then crosses into ``clk`` and reaches its register at the fourth or
fifth ``clk`` edge after edge 56 (within about 50 ns). A frame-buffer word is
written at the macro about 60 ns after edge 56, or one cycle later when the
datapath uses that macro.

3.3 Reads
---------

A read is requested at edge 16, and the ``clk`` side reads the register at the
fourth or fifth ``clk`` edge after it. A frame-buffer word is read at the
macro about 60 ns after edge 16. The reply returns with an acknowledge toggle
that the ``spi_sclk`` side synchronizes in two stages, and it is loaded at
edge 24. The reply reads 0xDEAD_BEEF in these cases:

- The address is a frame buffer and the datapath is in reset (soft reset,
  re-lock or BIST) when the request is decoded, or the reset starts before
  the word is returned.
- The acknowledge has not reached the first synchronizer stage by edge 22
  (600 ns after edge 16 at 10 MHz). A register read needs about 60 ns and a
  frame-buffer read about 110 ns, so this happens only with a faster
  ``spi_sclk`` or when ``rst_n`` cuts the exchange.
- The frame buffers have not answered within 48 ``clk`` cycles. The datapath
  never holds a macro for two cycles in a row, so this does not happen in
  operation.

A read frame cut after edge 16 still performs the read, which has no side
effect in this register map. A read cut before edge 16 does nothing.

3.4 Resets and the SPI
----------------------

The frame logic (edge counter, shift registers and ``spi_miso``) is reset
while ``spi_cs_n`` is high or ``rst_n`` is low, and released by the falling
``spi_cs_n``. The word register and request toggle that carry a finished frame
into ``clk`` are reset by ``rst_n`` only, so chip-select edges never replay or
invent a transfer. ``rst_n`` must be released while ``spi_cs_n`` is high. A
frame cut by ``rst_n`` is lost, and the next frame after the release is served
normally.

4 Register map
==============

4.1 Map
-------

Addresses are 15-bit word addresses. The registers are listed below. Addresses
0x1000 to 0x17FF and 0x2000 to 0x27FF are frame buffers. Every other address
not listed reads 0 and ignores writes, and unused bits of a register read 0.
Access W means write-only (reads 0), RO read-only (writes ignored) and R/W1C
read, write one to clear. Registers marked "dp" come from the datapath and
read their reset values during every datapath reset, except ``CODE_FREQ``,
which reads 0. All other registers are reset by ``rst_n`` only.

=======  =================  ======  ===========  ======================================================================================================
Address  Name               Access  Reset        Fields
=======  =================  ======  ===========  ======================================================================================================
0x0000   ID                 RO      0x524F_5331  chip identifier
0x0001   CONFIG             RO      0x0000_101E  [7:0] CORRELATORS (30), [15:8] ACS units (16)
0x0002   CONTROL            RW      0x0000_0000  [6:0] enables, see 4.2
0x0003   SOFT_RESET         W, RO   0x0000_0000  [0] write 1 to start the 16-cycle datapath reset, reads 1 while the datapath is in reset for any cause
0x0004   STATUS             RO      0x0000_0020  [8:0] status, see 4.3
0x0005   IRQ_PENDING        R/W1C   0x0000_0000  [9:0] pending events, see 5
0x0006   IRQ_ENABLE         RW      0x0000_0000  [9:0] enables of the same bits
0x0008   RX_NCO_FREQ        RW      0x0000_0000  [31:0] receive NCO base frequency, phase step per sample
0x0009   CARRIER_GAINS      RW      0x0000_0A05  [4:0] k1 proportional shift, [12:8] k2 integral shift
0x000A   CODE_NCO_FREQ      RW      0x68C1_54CA  [31:0] code NCO base frequency, phase step per sample
0x000B   CODE_GAINS         RW      0x0000_0C08  [4:0] k1 proportional shift, [12:8] k2 integral shift
0x000C   CODE_SLEW          W       none         [10:0] delay the tracking replica by this many half chips
0x000D   CODE_SELECT        RW      0x0000_03FF  [9:0] G2 initial state, bit k to stage k + 1
0x000E   SYMBOL_SHIFT       RW      0x0000_0008  [4:0] right shift of P_I for the soft symbol
0x000F   FRAME_WORDS        RW      0x0000_0400  [10:0] words per frame, 1 to 1,024, other values act as 1,024
0x0010   RATIO_M            RW      0x0000_0001  [15:0] turnaround numerator (shadow)
0x0011   RATIO_N            RW      0x0000_0001  [15:0] turnaround denominator (shadow)
0x0012   RATIO_COMMIT       W       none         any write starts the divider with RATIO_M and RATIO_N
0x0013   RATIO_FACTOR       RO      0x4000_0000  [31:0] applied factor, unsigned Q2.30
0x0018   SEARCH_CONTROL     RW      0x0000_0100  [15:0] dwell samples (0 is 65,536), [19:16] passes - 1, [31] start (write 1, reads 0)
0x0019   SEARCH_PEAK_PHASE  RO dp   0x0000_0000  [10:0] phase of the peak, 0 to 2,045
0x001A   SEARCH_PEAK_VALUE  RO dp   0x0000_0000  [31:0] sum at the peak
0x001B   SEARCH_DWELLS      RO dp   0x0000_0000  [15:0] dwells per pass of the last search, ceil(2046 / N)
0x0020   TRACK_E_I          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0021   TRACK_E_Q          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0022   TRACK_P_I          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0023   TRACK_P_Q          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0024   TRACK_L_I          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0025   TRACK_L_Q          RO dp   0x0000_0000  last dump, 24 bits sign-extended
0x0026   CARRIER_FREQ       RO dp   0x0000_0000  [31:0] ``rx_freq`` as applied
0x0027   CODE_FREQ          RO dp   0x68C1_54CA  [31:0] ``code_freq`` as applied, 0 during a datapath reset
0x0028   RANGE_TAG_CYCLES   RO dp   0x0000_0000  [31:0] cycles since the last ``epoch_in`` edge at the last prompt epoch
0x0029   RANGE_TAG_PHASE    RO dp   0x0000_0000  [31:0] code NCO phase at the last prompt epoch
0x002A   RANGE_TAG_COUNT    RO dp   0x0000_0000  [31:0] prompt epochs since the datapath reset
0x0030   RX_RELEASE         W       none         any write releases the software receive side
0x0031   TX_COMMIT          W       none         any write commits the software transmit side
0x0032   DECODED_BITS       RO dp   0x0000_0000  [31:0] bits decoded since the end of the last datapath reset
0x0038   BIST_CONTROL       W       none         [0] write 1 to start the memory BIST
0x0039   BIST_STATUS        RO      0x0000_0000  see 4.4
0x1000   RXFB0              RO      undefined    words 0 to 1,023 at 0x1000 to 0x13FF
0x1400   RXFB1              RO      undefined    words 0 to 1,023 at 0x1400 to 0x17FF
0x2000   TXFB0              RW      undefined    words 0 to 1,023 at 0x2000 to 0x23FF
0x2400   TXFB1              RW      undefined    words 0 to 1,023 at 0x2400 to 0x27FF
=======  =================  ======  ===========  ======================================================================================================

Writes to RXFB0 and RXFB1 are dropped. The datapath-sourced registers take
effect and read as described in the specification sections named below:
tracking and loops in 3.4 to 3.6, search in 4.3 and 4.4, range tags in 6.1 and
the turnaround ratio in 6.3.

4.2 CONTROL
-----------

The bits of ``CONTROL`` are listed below.

===  ===============  ===============================================================================
Bit  Name             Function when 1
===  ===============  ===============================================================================
0    carrier_loop_en  carrier loop correction added to ``rx_freq``, else I and C held at 0
1    code_loop_en     code loop correction added to ``code_freq``, else I and C held at 0
2    tx_enable        DAC registers load the modulated carrier, else 0
3    tx_code_en       transmit code chip inverts the sample
4    tx_data_en       transmit data symbol inverts the sample
5    loopback         encoder reads the transmit buffer at one bit per 4 cycles and feeds the decoder
6    decoder_en       decoder accepts symbol pairs, else drops them and keeps its state
===  ===============  ===============================================================================

4.3 STATUS
----------

The bits of ``STATUS`` are listed below with their values after ``rst_n`` and
the first lock.

===  ===============  ==========  ================================================================
Bit  Name             After lock  Meaning
===  ===============  ==========  ================================================================
0    strobe_locked    1           strobe lock held (stays 1 after a single mismatch)
1    search_busy      0           code search running
2    bist_busy        0           memory BIST running
3    datapath_reset   0           datapath in reset (soft reset, re-lock or BIST)
4    ratio_busy       0           division running or factor waiting for its sample-phase edge
5    rx_sw_side       1           receive side owned by software, 0 for RXFB0 and 1 for RXFB1
6    rx_sw_full       0           software receive side holds a frame not yet released
7    tx_hw_side       0           transmit side read by the modulator, 0 for TXFB0 and 1 for TXFB1
8    tx_sw_committed  0           software transmit side committed and not yet taken
===  ===============  ==========  ================================================================

``STATUS`` reads 0x0000_0020 from ``rst_n`` until the lock and 0x0000_0021
after it. Bits 0, 1 and 5 to 8 come from the datapath and read 0, 0, 1, 0, 0,
0 during a datapath reset.

4.4 BIST_STATUS
---------------

The bits of ``BIST_STATUS`` are listed below. Done and the fail bits are
cleared when a BIST starts.

===  ==========  =============================
Bit  Name        Meaning
===  ==========  =============================
0    done        the last BIST has finished
1    fail        OR of bits 14 to 8
8    fail ACQ0   a read of ACQ0 did not match
9    fail ACQ1   a read of ACQ1 did not match
10   fail TB     a read of TB did not match
11   fail RXFB0  a read of RXFB0 did not match
12   fail RXFB1  a read of RXFB1 did not match
13   fail TXFB0  a read of TXFB0 did not match
14   fail TXFB1  a read of TXFB1 did not match
===  ==========  =============================

5 Interrupts
============

Each event sets its bit of ``IRQ_PENDING`` at the edge given below. The bits
stay set until a write of 1 clears them, and an event in the cycle of the
clearing write stays pending. Datapath resets do not clear them.
``status_irq`` rises one edge after an enabled bit that is set at a
sample-phase edge while the strobe is locked, and one to three edges after any
other enabled bit.

===  ===============  =============================================================================================================
Bit  Name             Set at
===  ===============  =============================================================================================================
0    strobe_mismatch  one edge after the second cycle of each mismatching sample
1    search_done      2N + 1,033 edges after the edge S(l+2) of the last search sample l
2    bist_done        the end of each BIST, pass or fail
3    rx_frame_ready   one edge after a receive frame is handed to software
4    tx_frame_done    one edge after a transmit frame ends with the software side committed (swap)
5    rx_overflow      one edge after each decoded bit dropped because both receive sides are full
6    tx_underrun      one edge after a transmit frame ends with nothing committed, including the first frame after a datapath reset
7    nco_step         the sample-phase edge at which ``rx_freq`` takes a written ``RX_NCO_FREQ``
8    epoch_tag        one edge after the range tags load at a prompt epoch
9    ratio_applied    the sample-phase edge at which ``RATIO_FACTOR`` loads
===  ===============  =============================================================================================================

From the edge at which ``dp_rst_n`` falls (W + 2 for a request at W, S(k) + 3
for a re-lock), events that come from the datapath set no bit. An
``epoch_tag`` whose range tags loaded at the edge before is therefore dropped,
and the reset clears the tags as well.

6 Frame buffers
===============

6.1 Layout
----------

Each direction has two 1,024-word sides. Frame bit k is bit k mod 32 of word
k/32, so a frame of ``FRAME_WORDS`` words holds 32 times as many bits. The
same ``FRAME_WORDS`` serves both directions.

6.2 Receive
-----------

After a datapath reset the decoder owns RXFB0 and software owns RXFB1, which
is empty. The decoder writes each word when its 32nd bit arrives. At the end
of a frame it hands its side to software if the software side is free, sets
``rx_frame_ready`` and goes on in the other side. Software reads the side that
``STATUS.rx_sw_side`` names and then writes ``RX_RELEASE``. A release when
software holds no frame has no effect.

If a frame ends while software still holds the other side, the decoder's side
stays full and every further bit is dropped with ``rx_overflow``. The release
then hands the waiting frame over at once, and the decoder resumes at word 0
of the released side with the next bit. Bits decoded in between are lost,
including one that arrives in the cycle of the release, which also sets
``rx_overflow``.

6.3 Transmit
------------

After a datapath reset the modulator owns TXFB0, which counts as not
committed, and software owns TXFB1. Software writes the side that is not
``STATUS.tx_hw_side`` and writes ``TX_COMMIT``. At the end of every modulator
frame (specification 5.5) the committed side is swapped in with
``tx_frame_done``, and the side that the modulator leaves becomes the software
side. Without a commit the modulator keeps its side, sends zeros for the next
frame and sets ``tx_underrun``. The first frame after every datapath reset is
therefore sent as zeros. A commit when the software side is already committed
has no effect.

The modulator reads the word again for every bit, one bit every four cycles in
loopback and one bit per two transmit code periods otherwise.

6.4 SPI access
--------------

SPI can read every word of the four macros and write every word of TXFB0 and
TXFB1, whichever side the datapath owns. The datapath has priority at a macro,
and SPI waits one cycle when both want it in the same cycle. All accesses are
whole 32-bit words. While the datapath is in reset frame-buffer reads return
0xDEAD_BEEF and writes are dropped. Frame-buffer contents survive soft resets
and re-locks and are undefined after BIST.

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

===============================================================================  ====================================================================================================================================================================================================================================================================================================================================================
Requests                                                                         Outcome
===============================================================================  ====================================================================================================================================================================================================================================================================================================================================================
SPI read of a receive word that the decoder is writing                           The read returns the whole word from before or after the write, never a mix. In the same cycle the decoder goes first and the read returns the new word. Otherwise the order is free.
SPI read or write of the transmit side the modulator reads                       Each bit uses the word as it is at its own read. In the same cycle the modulator reads first. Otherwise the order is free.
Receive frame ends while software holds the other side                           Overflow as in 6.2. The frame is handed over at the release.
``RX_RELEASE`` in the cycle of a receive frame end                               The frame is handed over in that cycle, and ``rx_sw_full`` stays 1.
Transmit frame ends without a commit                                             Underrun as in 6.3. A ``TX_COMMIT`` in the frame-end cycle counts for that end.
SPI access and datapath access on one SRAM in one cycle                          The datapath goes first and the SPI access is issued in the next cycle. The SPI sees one cycle more latency and no error. ACQ0, ACQ1 and TB have no SPI path.
BIST start during functional traffic                                             The datapath is held in reset for the whole BIST. A running search, the frame buffer state, the decoder and the DAC output are lost. Frame-buffer accesses return 0xDEAD_BEEF or are dropped, and one in flight at the start returns 0xDEAD_BEEF with its write possibly done. Register accesses are served. SRAM contents are undefined afterwards.
``BIST_CONTROL`` start while BIST runs                                           Ignored.
``SOFT_RESET`` during BIST                                                       Both run, and the datapath leaves reset when both have ended.
``SOFT_RESET`` during a soft reset                                               The 16-cycle count restarts from the new write.
Register write during a datapath reset                                           The register takes the value. One-cycle commands to the datapath (``CODE_SLEW``, search start, ``RX_RELEASE``, ``TX_COMMIT``) are lost. ``RATIO_COMMIT`` and ``BIST_CONTROL`` act normally. Frame-buffer writes are dropped.
``RX_NCO_FREQ`` write during a datapath reset                                    The value is kept and applied at the first sample-phase edge after the lock, without ``nco_step``.
Frame-buffer access in flight when a datapath reset starts                       A read returns 0xDEAD_BEEF. A write may or may not reach the macro.
``CODE_SLEW`` write during a search                                              The search completes, but its results are undefined because the search code does not follow the slew.
``CODE_SLEW`` write during a slew                                                The new count replaces the remaining one, and 0 ends the slew.
``CODE_SELECT`` write during a search                                            Tracking takes it at its next epoch and the search code at its next restart or wrap. The search completes with undefined results.
Search start while a search runs                                                 Ignored. The new dwell and pass fields are stored for the next search.
``RATIO_COMMIT`` during a division or while a result waits                       The divider restarts with the present M and N, and the earlier result is never applied.
``RATIO_COMMIT`` with ``RATIO_N`` at 0                                           Ignored, including by a division that runs or a result that waits.
``RATIO_COMMIT`` during a datapath reset, or a datapath reset during a division  The division runs on, and the factor loads at the first sample-phase edge after the lock.
``rst_n`` during a division                                                      The factor returns to 0x4000_0000 and M and N to 1. No ``ratio_applied`` follows.
Clearing write to ``IRQ_PENDING`` in the cycle of a new event                    The event's bit stays set.
``FRAME_WORDS`` write while frames run                                           Takes effect at once. A frame ends at the first completed word at or beyond the new last word.
``epoch_in`` edge in the cycle of a prompt epoch                                 The tag takes the count from before the clear.
``rst_n`` during an SPI frame                                                    The frame is lost and every register returns to its reset value.
===============================================================================  ====================================================================================================================================================================================================================================================================================================================================================

8 Test pins
===========

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` at 1
the SPI frame logic runs on ``clk``, the reset synchronizers follow ``rst_n``
directly, the soft reset, re-lock, BIST and ``spi_cs_n`` reset terms are gated
off, and ``dac_i[3:0]`` show the scan chain outputs. The frame logic then
counts ``clk`` edges from the release of ``rst_n``, whatever ``spi_cs_n``
does, so it serves one frame per ``rst_n`` pulse. ``scan_en`` selects shift in
the scan flip-flops and opens every clock gate. The tester holds ``rst_n``
high while it shifts and captures, with ``clk`` at 50 ns.

The tester drives every input (``adc_i``, ``adc_q``, ``adc_strobe``,
``spi_cs_n``, ``spi_mosi`` and ``scan_en``) so that it changes between 5 ns
and 10 ns after the rising edge of ``clk`` at its pin, and strobes the outputs
in the last 40 ns of the 50 ns cycle (at least 10 ns after the edge). The
5 ns hold window covers the clock insertion delay of the chip (below 3.5 ns),
so the inputs need no hold delay cells in front of the scan flip-flops.

The SRAMs keep their contents in test mode, because the wrappers hold both
macro enables low. A capture loads each wrapper's read register (``dout``)
with the test-mode read data below, if the wrapper's ``read_pending_q``
flip-flop was shifted in as 1; otherwise the register holds. W is 32 for
``u_acq0``, ``u_acq1``, ``u_rxfb0``, ``u_rxfb1``, ``u_txfb0`` and ``u_txfb1``
and 64 for ``u_tb``, and the pins are those of the wrapper's macro.

===========  =========================================================================
Bit          Test-mode read data
===========  =========================================================================
W/2 - 1      ``A_DIN ^ A_BIST_DIN`` of the bit, ^ the parity of the functional enable
             request, ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR``
W/2          ``A_DIN ^ A_BIST_DIN`` of the bit, ^ the parity of ``A_BIST_EN``, the
             BIST enable request, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and
             ``A_BIST_ADDR``
Each other   ``A_DIN[k] ^ A_BIST_DIN[k]``
===========  =========================================================================

The enable requests are the wrapper's enables ahead of the ``test_mode``
gate (specification 8.1). ``A_MEN`` and ``A_BIST_MEN`` are 0 in test mode,
so each parity bit shows its request. With ``test_mode`` at 0 the read
register takes the macro output as in functional use.

A BIST started over SPI while ``test_mode`` is 1 reaches no macro, since both
enables are 0. It writes nothing, every compare sees a read register that
holds, and at its end ``BIST_STATUS`` reads 0x0000_7F03 (done, fail and all
seven macros failed) and ``bist_done`` is set. The SRAM contents are kept. The
result of a BIST started in test mode is read after ``test_mode`` returns to 0
without a reset.
