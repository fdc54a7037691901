// =============================================================================
// roscoff_tb.sv
// Self-checking top-level testbench of Roscoff-ISL
// =============================================================================

`timescale 1ns/1ps

module roscoff_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [14:0] REG_ID                = 15'h0000;
  localparam logic [14:0] REG_CONFIG            = 15'h0001;
  localparam logic [14:0] REG_CONTROL           = 15'h0002;
  localparam logic [14:0] REG_SOFT_RESET        = 15'h0003;
  localparam logic [14:0] REG_STATUS            = 15'h0004;
  localparam logic [14:0] REG_IRQ_PENDING       = 15'h0005;
  localparam logic [14:0] REG_IRQ_ENABLE        = 15'h0006;
  localparam logic [14:0] REG_RX_NCO_FREQ       = 15'h0008;
  localparam logic [14:0] REG_CARRIER_GAINS     = 15'h0009;
  localparam logic [14:0] REG_CODE_NCO_FREQ     = 15'h000A;
  localparam logic [14:0] REG_CODE_GAINS        = 15'h000B;
  localparam logic [14:0] REG_CODE_SLEW         = 15'h000C;
  localparam logic [14:0] REG_CODE_SELECT       = 15'h000D;
  localparam logic [14:0] REG_SYMBOL_SHIFT      = 15'h000E;
  localparam logic [14:0] REG_FRAME_WORDS       = 15'h000F;
  localparam logic [14:0] REG_RATIO_M           = 15'h0010;
  localparam logic [14:0] REG_RATIO_N           = 15'h0011;
  localparam logic [14:0] REG_RATIO_COMMIT      = 15'h0012;
  localparam logic [14:0] REG_RATIO_FACTOR      = 15'h0013;
  localparam logic [14:0] REG_SEARCH_CONTROL    = 15'h0018;
  localparam logic [14:0] REG_SEARCH_PEAK_PHASE = 15'h0019;
  localparam logic [14:0] REG_SEARCH_PEAK_VALUE = 15'h001A;
  localparam logic [14:0] REG_SEARCH_DWELLS     = 15'h001B;
  localparam logic [14:0] REG_TRACK_E_I         = 15'h0020;
  localparam logic [14:0] REG_TRACK_E_Q         = 15'h0021;
  localparam logic [14:0] REG_TRACK_P_I         = 15'h0022;
  localparam logic [14:0] REG_TRACK_P_Q         = 15'h0023;
  localparam logic [14:0] REG_TRACK_L_I         = 15'h0024;
  localparam logic [14:0] REG_TRACK_L_Q         = 15'h0025;
  localparam logic [14:0] REG_CARRIER_FREQ      = 15'h0026;
  localparam logic [14:0] REG_CODE_FREQ         = 15'h0027;
  localparam logic [14:0] REG_RANGE_TAG_CYCLES  = 15'h0028;
  localparam logic [14:0] REG_RANGE_TAG_PHASE   = 15'h0029;
  localparam logic [14:0] REG_RANGE_TAG_COUNT   = 15'h002A;
  localparam logic [14:0] REG_RX_RELEASE        = 15'h0030;
  localparam logic [14:0] REG_TX_COMMIT         = 15'h0031;
  localparam logic [14:0] REG_DECODED_BITS      = 15'h0032;
  localparam logic [14:0] REG_BIST_CONTROL      = 15'h0038;
  localparam logic [14:0] REG_BIST_STATUS       = 15'h0039;
  localparam logic [14:0] RXFB0_BASE            = 15'h1000;
  localparam logic [14:0] RXFB1_BASE            = 15'h1400;
  localparam logic [14:0] TXFB0_BASE            = 15'h2000;
  localparam logic [14:0] TXFB1_BASE            = 15'h2400;

  // CONTROL fields
  localparam logic [31:0] CARRIER_LOOP_EN = 32'h01;
  localparam logic [31:0] CODE_LOOP_EN    = 32'h02;
  localparam logic [31:0] TX_ENABLE       = 32'h04;
  localparam logic [31:0] TX_CODE_EN      = 32'h08;
  localparam logic [31:0] TX_DATA_EN      = 32'h10;
  localparam logic [31:0] LOOPBACK        = 32'h20;
  localparam logic [31:0] DECODER_EN      = 32'h40;

  // STATUS fields
  localparam int STATUS_STROBE_LOCKED   = 0;
  localparam int STATUS_SEARCH_BUSY     = 1;
  localparam int STATUS_BIST_BUSY       = 2;
  localparam int STATUS_DATAPATH_RESET  = 3;
  localparam int STATUS_RATIO_BUSY      = 4;
  localparam int STATUS_RX_SW_SIDE      = 5;
  localparam int STATUS_RX_SW_FULL      = 6;
  localparam int STATUS_TX_HW_SIDE      = 7;
  localparam int STATUS_TX_SW_COMMITTED = 8;

  // Interrupt bits
  localparam logic [31:0] IRQ_STROBE_MISMATCH = 32'h001;
  localparam logic [31:0] IRQ_SEARCH_DONE     = 32'h002;
  localparam logic [31:0] IRQ_BIST_DONE       = 32'h004;
  localparam logic [31:0] IRQ_RX_FRAME_READY  = 32'h008;
  localparam logic [31:0] IRQ_TX_FRAME_DONE   = 32'h010;
  localparam logic [31:0] IRQ_RX_OVERFLOW     = 32'h020;
  localparam logic [31:0] IRQ_TX_UNDERRUN     = 32'h040;
  localparam logic [31:0] IRQ_NCO_STEP        = 32'h080;
  localparam logic [31:0] IRQ_EPOCH_TAG       = 32'h100;
  localparam logic [31:0] IRQ_RATIO_APPLIED   = 32'h200;
  localparam logic [31:0] IRQ_ALL             = 32'h3FF;

  // Fixed values
  localparam logic [31:0] CHIP_ID            = 32'h524F_5331;
  localparam logic [31:0] DATAPATH_BUSY_WORD = 32'hDEAD_BEEF;
  localparam logic [31:0] NOMINAL_CODE_FREQ  = 32'h68C1_54CA;
  localparam logic [31:0] FASTEST_CODE_FREQ  = 32'hFFFF_FFFF;
  localparam logic [31:0] FACTOR_ONE         = 32'h4000_0000;
  localparam int          HALF_CHIPS         = 2046;
  localparam int          PERIOD_SAMPLES     = 5000;
  localparam int          TURNAROUND_LIMIT   = 11;
  localparam int          SOFT_RESET_CYCLES  = 16;
  localparam int          RESET_LOW_MIN_NS   = 40;

  // ===========================================================================
  // Chip and its ports
  // ===========================================================================

  logic       clk        = 1'b0;
  logic       rst_n      = 1'b0;
  logic [9:0] adc_i      = '0;
  logic [9:0] adc_q      = '0;
  logic       adc_strobe = 1'b0;
  logic       spi_sclk   = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  logic       epoch_in   = 1'b0;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  wire  [9:0] dac_i;
  wire  [9:0] dac_q;
  wire        status_lock;
  wire        status_irq;
  wire        spi_miso;
  wire        epoch_out;

  roscoff_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_strobe  (adc_strobe),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .status_lock (status_lock),
    .status_irq  (status_irq),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .epoch_in    (epoch_in),
    .epoch_out   (epoch_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string test_name    = "workload";
  string step_name    = "start";
  int    seed         = 1;
  int    errors       = 0;
  real   clk_period   = 10.0;
  real   watchdog_us  = 4000.0;
  int    correlators  = 32;
  int    dwells       = 64;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %s/%s at %0.1f ns: %s", test_name, step_name, $realtime, message);
  endtask

  task automatic note(input string message);
    $display("NOTE  %s/%s at %0.1f ns: %s", test_name, step_name, $realtime, message);
  endtask

  task automatic step(input string name);
    step_name = name;
    $display("STEP  %s/%s at %0.1f ns", test_name, step_name, $realtime);
  endtask

  task automatic check_word(input string what, input logic [31:0] got, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    if ((got & mask) !== (expected & mask))
      fail($sformatf("%s is 0x%08h, expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  initial begin : watchdog
    while ($realtime < watchdog_us * 1000.0)
      #(5000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  // ===========================================================================
  // Core clock, converter clock, strobe and ADC samples
  // ===========================================================================

  // The converter launches data and strobe 9 ns after its rising edge, the
  // input delay of the port budget, so the edge after that is the sample phase.
  typedef enum int {SOURCE_ZERO, SOURCE_RANDOM, SOURCE_STREAM, SOURCE_SIGNAL, SOURCE_CONSTANT} source_t;

  longint  edge_number      = 0;
  real     edge_time        = 0.0;
  bit      conv_edge        = 1'b0;
  logic    conv_clk         = 1'b0;
  int      edges_since_conv = 0;
  longint  last_conv_edge   = 0;
  int      slip_pending     = 0;
  bit      strobe_base      = 1'b0;
  int      skip_toggles     = 0;
  bit      glitch_armed     = 1'b0;
  int      stuck_level      = -1;
  int      stuck_samples    = 0;
  longint  launched         = 0;
  longint  sample_on_pins   = 0;
  source_t sample_source    = SOURCE_RANDOM;
  logic [19:0] constant_word = '0;
  event    tick;

  // acquisition stream, presented from the sample on the pins at lock
  logic [31:0] stream_words [0:4999];
  bit          stream_wait_lock = 1'b0;
  bit          stream_locked    = 1'b0;
  longint      stream_origin    = 0;

  // every launched sample, for the bench's own correlation
  localparam int SENT = 32768;
  logic [19:0] sent_samples [0:SENT-1];

  // synthesized ranging signal, aligned like the stream; at one code tick
  // per sample the prompt position of sample n is simply n
  bit  signal_fast        = 1'b0;
  int  signal_amplitude   = 150;
  int  signal_noise       = 0;
  int  signal_delay       = 0;
  real signal_carrier_hz  = 0.0;
  real signal_phase_rad   = 0.0;

  // With signal_data set, code period m of the fast signal takes the signed
  // amplitude data_amplitude[m] instead of signal_amplitude. The periods are
  // cut as the tracking channel sums them (samples 2046m - 1 to 2046m + 2044).
  bit  signal_data        = 1'b0;
  int  data_amplitude [0:255];

  // bench copies of the carrier table and the ranging code
  int cos_table [0:63];
  int sin_table [0:63];
  bit code_chips [0:1022];

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int saturate_10(input int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic logic [19:0] signal_sample(input longint index);
    longint position;
    int     half_chip;
    int     sign;
    real    angle;
    int     value_i;
    int     value_q;
    position  = index - stream_origin;
    half_chip = int'((((position % PERIOD_SAMPLES) + PERIOD_SAMPLES) % PERIOD_SAMPLES + 2) * HALF_CHIPS + 500) / PERIOD_SAMPLES;
    half_chip = ((half_chip - 1 - signal_delay) % HALF_CHIPS + HALF_CHIPS) % HALF_CHIPS;
    if (signal_fast)
      half_chip = int'(((position - signal_delay) % HALF_CHIPS + HALF_CHIPS) % HALF_CHIPS);
    sign      = code_chips[half_chip / 2] ? -1 : 1;
    if (signal_data)
      sign *= (position + 1) / HALF_CHIPS < $size(data_amplitude) ? data_amplitude[int'((position + 1) / HALF_CHIPS)] : 0;
    angle     = 2.0 * 3.14159265358979 * signal_carrier_hz * real'(position) / 50.0e6 + signal_phase_rad;
    value_i   = int'(real'((signal_data ? 1 : signal_amplitude) * sign) * $cos(angle));
    value_q   = int'(real'((signal_data ? 1 : signal_amplitude) * sign) * $sin(angle));
    if (signal_noise > 0) begin
      value_i += $urandom_range(2 * signal_noise) - signal_noise;
      value_q += $urandom_range(2 * signal_noise) - signal_noise;
    end
    value_i = saturate_10(value_i);
    value_q = saturate_10(value_q);
    return {value_i[9:0], value_q[9:0]};
  endfunction

  function automatic logic [19:0] next_sample(input longint index);
    longint position;
    case (sample_source)
      SOURCE_ZERO:
        return 20'h0;
      SOURCE_RANDOM:
        return 20'($urandom);
      SOURCE_CONSTANT:
        return constant_word;
      SOURCE_STREAM: begin
        if (!stream_locked)
          return 20'($urandom);
        position = ((index - stream_origin) % PERIOD_SAMPLES + PERIOD_SAMPLES) % PERIOD_SAMPLES;
        return stream_words[position][19:0];
      end
      default:
        return stream_locked ? signal_sample(index) : 20'($urandom);
    endcase
  endfunction

  // Port history, indexed by edge: the value that each edge loaded
  localparam int HISTORY = 8192;

  logic [19:0] dac_history    [0:HISTORY-1];
  bit          epoch_history  [0:HISTORY-1];
  bit          irq_history    [0:HISTORY-1];
  bit          lock_history   [0:HISTORY-1];
  bit          conv_history   [0:HISTORY-1];
  bit          strobe_history [0:HISTORY-1];

  int     irq_rises        = 0;
  longint irq_rise_edge    = -1;
  int     lock_rises       = 0;
  longint lock_rise_edge   = -1;
  int     lock_falls       = 0;
  longint lock_fall_edge   = -1;
  int     epoch_out_rises  = 0;
  longint epoch_out_edge   = -1;
  int     dac_zero_starts  = 0;
  longint dac_zero_edge    = -1;
  int     dac_live_starts  = 0;
  longint dac_live_edge    = -1;
  bit     timing_checks    = 1'b0;
  bit     timing_paused    = 1'b0;
  int     timing_faults    = 0;

  function automatic logic [19:0] dac_at(input longint at_edge);
    return dac_history[int'(at_edge % HISTORY)];
  endfunction

  function automatic bit epoch_at(input longint at_edge);
    return epoch_history[int'(at_edge % HISTORY)];
  endfunction

  function automatic bit conv_at(input longint at_edge);
    return conv_history[int'(at_edge % HISTORY)];
  endfunction

  // strobe level on the pad as the edge samples it
  function automatic bit strobe_at(input longint at_edge);
    return strobe_history[int'((at_edge - 1) % HISTORY)];
  endfunction

  task automatic timing_fault(input string message);
    timing_faults++;
    if (timing_faults <= 10)
      fail(message);
  endtask

  always @(posedge clk) begin : edge_process
    longint      loaded;
    logic [19:0] word;
    logic [19:0] word_before;
    bit          source_value;
    logic [19:0] sample;
    int          level;

    edge_number++;
    edge_time = $realtime;

    // converter clock: two core cycles per sample, shifted by a requested slip
    edges_since_conv++;
    conv_edge = (edges_since_conv >= 2 + slip_pending);
    if (conv_edge) begin
      edges_since_conv = 0;
      slip_pending     = 0;
      last_conv_edge   = edge_number;
    end
    conv_clk = conv_edge;
    conv_history[int'(edge_number % HISTORY)] = conv_edge;

    // outputs loaded by the previous edge
    loaded = edge_number - 1;
    word   = {dac_i, dac_q};
    dac_history[int'(loaded % HISTORY)]   = word;
    epoch_history[int'(loaded % HISTORY)] = epoch_out;
    irq_history[int'(loaded % HISTORY)]   = status_irq;
    lock_history[int'(loaded % HISTORY)]  = status_lock;

    if (loaded >= 2) begin
      word_before = dac_at(loaded - 1);
      if (status_irq === 1'b1 && irq_history[int'((loaded - 1) % HISTORY)] === 1'b0) begin
        irq_rises++;
        irq_rise_edge = loaded;
      end
      if (status_lock === 1'b1 && lock_history[int'((loaded - 1) % HISTORY)] === 1'b0) begin
        lock_rises++;
        lock_rise_edge = loaded;
      end
      if (status_lock === 1'b0 && lock_history[int'((loaded - 1) % HISTORY)] === 1'b1) begin
        lock_falls++;
        lock_fall_edge = loaded;
      end
      if (epoch_out === 1'b1 && !epoch_at(loaded - 1)) begin
        epoch_out_rises++;
        epoch_out_edge = loaded;
      end
      if (word == 20'h0 && word_before != 20'h0) begin
        dac_zero_starts++;
        dac_zero_edge = loaded;
      end
      if (word != 20'h0 && word_before == 20'h0) begin
        dac_live_starts++;
        dac_live_edge = loaded;
      end

      // DAC and epoch_out load on sample-phase edges only, that is on the
      // converter's rising edges, and a datapath reset clears them there too
      if (timing_checks && !timing_paused && rst_n && (word != word_before || epoch_out !== epoch_at(loaded - 1))) begin
        if (!conv_at(loaded))
          timing_fault($sformatf("DAC or epoch_out changed on edge %0d, between converter edges (dac 0x%05h -> 0x%05h, epoch_out %0b -> %0b)",
                                 loaded, word_before, word, epoch_at(loaded - 1), epoch_out));
      end
      if (timing_checks && !timing_paused && rst_n && epoch_out === 1'b0 && epoch_at(loaded - 1)) begin
        if (!epoch_at(loaded - 2) || epoch_at(loaded - 3))
          timing_fault($sformatf("epoch_out high for other than one sample, falling at edge %0d", loaded));
      end
    end

    // acquisition stream origin
    if (stream_wait_lock && status_lock === 1'b1) begin
      stream_origin    = sample_on_pins;
      stream_locked    = 1'b1;
      stream_wait_lock = 1'b0;
    end

    // strobe level for the slot starting 9 ns after this edge
    if (conv_edge) begin
      if (skip_toggles > 0)
        skip_toggles--;
      else
        strobe_base = ~strobe_base;
      if (stuck_samples > 0)
        stuck_samples--;
      else
        stuck_level = -1;
    end
    level = strobe_base;
    if (glitch_armed && !conv_edge) begin
      level        = ~strobe_base;
      glitch_armed = 1'b0;
    end
    if (stuck_level >= 0)
      level = stuck_level;
    strobe_history[int'(edge_number % HISTORY)] = level[0];
    if (conv_edge) begin
      launched++;
      sample = next_sample(launched);
      sent_samples[int'(launched % SENT)] = sample;
    end

    -> tick;

    #(clk_period * 0.9);
    adc_strobe = level[0];
    if (conv_edge) begin
      adc_i          = sample[19:10];
      adc_q          = sample[9:0];
      sample_on_pins = launched;
    end
  end

  // Outputs change only in the time step of a clk edge, unless rst_n is low
  always @(dac_i or dac_q or epoch_out) begin
    if (timing_checks && !timing_paused && rst_n && $realtime != edge_time)
      timing_fault("DAC or epoch_out changed between clk edges");
  end

  // spi_cs_n has no reset term in test mode
  always @(spi_miso) begin
    if (spi_cs_n === 1'b1 && spi_miso !== 1'b0 && rst_n && !test_mode)
      fail("spi_miso is not 0 while spi_cs_n is high");
  end

  // outputs at their reset values while rst_n is low
  always @(negedge rst_n) begin
    #(1.0);
    if (!rst_n && ({dac_i, dac_q} !== 20'h0 || epoch_out !== 1'b0 || status_lock !== 1'b0
                   || status_irq !== 1'b0 || spi_miso !== 1'b0))
      fail("an output is not at its reset value 1 ns into rst_n");
  end

  // ===========================================================================
  // Waiting on the clock
  // ===========================================================================

  task automatic wait_cycles(input longint count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_number < target)
      @(tick);
  endtask

  task automatic wait_lock(input int timeout_cycles, input string what = "status_lock");
    int waited;
    waited = 0;
    while (status_lock !== 1'b1 && waited < timeout_cycles) begin
      @(tick);
      waited++;
    end
    if (status_lock !== 1'b1)
      fail($sformatf("%s: status_lock not high after %0d cycles", what, timeout_cycles));
  endtask

  // next status_irq rise after the call; returns E, the edge that set the pending bit
  task automatic wait_irq(input int timeout_cycles, output longint event_edge, input string what);
    int start;
    int waited;
    start  = irq_rises;
    waited = 0;
    while (irq_rises == start && waited < timeout_cycles) begin
      @(tick);
      waited++;
    end
    if (irq_rises == start) begin
      fail($sformatf("%s: no status_irq rise within %0d cycles", what, timeout_cycles));
      event_edge = -1;
    end else
      event_edge = irq_rise_edge - 1;
  endtask

  // ===========================================================================
  // SPI master
  // ===========================================================================

  // Mode 0 at 10 MHz. Each frame starts at a fresh fraction of the clk period,
  // so over a run the sclk edges fall in every part of the clk cycle.
  localparam real SCLK_HALF_NS = 50.0;
  localparam real CS_GAP_NS    = 100.0;

  bit     spi_busy      = 1'b0;
  int     spi_frames    = 0;
  int     spi_edge      = 0;
  real    spi_offset_ns = 0.0;
  real    spi_cs_hold   = 50.0;
  real    spi_next_gap  = -1.0;
  longint spi_commit_edge = 0;

  // one request at a time, served by the frame process below
  int          spi_requests = 0;
  int          spi_served   = 0;
  bit          spi_read     = 1'b0;
  logic [14:0] spi_address  = '0;
  logic [31:0] spi_data     = '0;
  logic [31:0] spi_result   = '0;
  int          spi_edges    = 56;
  real         spi_hold     = 50.0;
  event        spi_go;
  event        spi_done;
  event        spi_rise;

  task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, input int edges = 56, input real hold_ns = -1.0);
    int number;
    while (spi_busy)
      #(SCLK_HALF_NS);
    spi_busy    = 1'b1;
    spi_read    = read;
    spi_address = address;
    spi_data    = write_data;
    spi_edges   = edges;
    spi_hold    = (hold_ns < 0.0) ? spi_cs_hold : hold_ns;
    spi_requests++;
    number = spi_requests;
    -> spi_go;
    while (spi_served != number)
      @(spi_done);
    read_data = spi_result;
    spi_busy  = 1'b0;
  endtask

  initial begin : spi_master
    logic [55:0] frame;
    bit          sampled;
    forever begin
      if (spi_requests == spi_served)
        @(spi_go);
      frame      = {spi_read, spi_address, 8'($urandom), spi_read ? 32'($urandom) : spi_data};
      spi_result = '0;
      spi_offset_ns = spi_offset_ns + 3.71;
      if (spi_offset_ns >= 10.0)
        spi_offset_ns = spi_offset_ns - 10.0;
      if (spi_offset_ns < 0.0)
        spi_offset_ns = spi_offset_ns + 10.0;
      if (spi_next_gap >= 0.0) begin
        #(spi_next_gap);
        spi_next_gap = -1.0;
      end else
        #(CS_GAP_NS + spi_offset_ns);

      if (spi_miso !== 1'b0 && rst_n)
        fail("spi_miso is not 0 before the frame");
      spi_cs_n = 1'b0;
      spi_mosi = frame[55];
      spi_edge = 0;
      for (int e = 1; e <= spi_edges; e++) begin
        #(SCLK_HALF_NS);
        sampled = spi_miso;
        if (e >= 25 && e <= 56) begin
          spi_result[56 - e] = sampled;
          if (!spi_read && sampled !== 1'b0 && rst_n)
            fail($sformatf("spi_miso is %b at edge %0d of a write frame", sampled, e));
        end else if (sampled !== 1'b0 && rst_n && e <= 24)
          fail($sformatf("spi_miso is %b at edge %0d, before the read data", sampled, e));
        spi_sclk = 1'b1;
        spi_edge = e;
        if (e == 56)
          spi_commit_edge = edge_number;
        -> spi_rise;
        #(SCLK_HALF_NS);
        spi_sclk = 1'b0;
        if (e < 56)
          spi_mosi = frame[55 - e];
        else
          spi_mosi = 1'($urandom);
      end
      if (spi_edges >= 56 && spi_miso !== 1'b0 && rst_n)
        fail("spi_miso not back to 0 after edge 56");
      if (spi_hold > SCLK_HALF_NS)
        #(spi_hold - SCLK_HALF_NS);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_edge = 0;
      spi_frames++;
      spi_served++;
      -> spi_done;
    end
  end

  task automatic wait_sclk_edge(input int number);
    while (spi_edge != number)
      @(spi_rise);
  endtask

  task automatic reg_write(input logic [14:0] address, input logic [31:0] data, input real hold_ns = -1.0);
    logic [31:0] ignored;
    spi_frame(1'b0, address, data, ignored, 56, hold_ns);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    check_word(what == "" ? $sformatf("register 0x%04h", address) : what, data, expected, mask);
  endtask

  task automatic clear_irqs(input logic [31:0] bits = IRQ_ALL);
    reg_write(REG_IRQ_PENDING, bits);
  endtask

  // wait for a bit of a register, polling over SPI
  task automatic poll_reg(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int tries, input string what);
    logic [31:0] data;
    int          count;
    count = 0;
    reg_read(address, data);
    while ((data & mask) != value && count < tries) begin
      reg_read(address, data);
      count++;
    end
    if ((data & mask) != value)
      fail($sformatf("%s: register 0x%04h reads 0x%08h after %0d polls", what, address, data, tries));
  endtask

  // ===========================================================================
  // Reference tables and case files
  // ===========================================================================

  logic [31:0] acq_case        [0:4095];
  logic [31:0] decoder_case    [0:255];
  logic [31:0] turnaround_case [0:1023];
  logic [31:0] gold_case       [0:1023];
  logic [31:0] range_case      [0:255];

  int          turn_segments = 0;
  int          turn_words    = 0;
  int          turn_latency  = 10;
  logic [19:0] turn_idle     = '0;
  int          latency_min   = 1000;
  int          latency_max   = -1;

  function automatic void make_tables();
    for (int k = 0; k < 64; k++) begin
      cos_table[k] = int'(127.0 * $cos(2.0 * 3.14159265358979 * real'(k) / 64.0));
      sin_table[k] = int'(127.0 * $sin(2.0 * 3.14159265358979 * real'(k) / 64.0));
    end
  endfunction

  // CODE_SELECT bit k is the initial state of G2 stage k + 1
  function automatic void make_code(input logic [9:0] select);
    logic [9:0] g1;
    logic [9:0] g2;
    logic       feedback_1;
    logic       feedback_2;
    g1 = '1;
    g2 = select;
    for (int c = 0; c < 1023; c++) begin
      code_chips[c] = g1[9] ^ g2[9];
      feedback_1 = g1[2] ^ g1[9];
      feedback_2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], feedback_1};
      g2 = {g2[8:0], feedback_2};
    end
  endfunction

  function automatic logic [19:0] dac_pair(input int index, input int sign);
    int value_i;
    int value_q;
    value_i = sign * cos_table[index & 63] * 4;
    value_q = sign * sin_table[index & 63] * 4;
    return {value_i[9:0], value_q[9:0]};
  endfunction

  // table index of a DAC word sent with sign +1, or -1
  function automatic int dac_index(input logic [19:0] word);
    for (int k = 0; k < 64; k++)
      if (dac_pair(k, 1) == word)
        return k;
    return -1;
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/acq_expect.mem", acq_case);
    $readmemh("tests/cases/acq_samples.mem", stream_words);
    $readmemh("tests/cases/decoder_frames.mem", decoder_case);
    $readmemh("tests/cases/turnaround.mem", turnaround_case);
    $readmemh("tests/cases/gold_chips.mem", gold_case);
    $readmemh("tests/cases/range_tags.mem", range_case);
    turn_segments = int'(turnaround_case[0]);
    turn_words    = int'(turnaround_case[1]);
    turn_latency  = int'(turnaround_case[2]);
    turn_idle     = turnaround_case[3][19:0];
    if (turn_segments < 1 || turn_words < 8 || turn_latency != 10 || acq_case[2] != PERIOD_SAMPLES)
      fail("case files missing or not in the expected format");
  endtask

  // ===========================================================================
  // Common procedures
  // ===========================================================================

  real    release_time = 0.0;
  longint release_edge = 0;

  // rst_n low for low_ns; released while spi_cs_n is high
  task automatic chip_reset(input real low_ns = 100.0);
    while (spi_busy || spi_cs_n !== 1'b1)
      #(7.0);
    rst_n = 1'b0;
    if (sample_source == SOURCE_STREAM || sample_source == SOURCE_SIGNAL) begin
      stream_locked    = 1'b0;
      stream_wait_lock = 1'b1;
    end
    #(low_ns);
    rst_n         = 1'b1;
    release_time  = $realtime;
    release_edge  = edge_number;
  endtask

  task automatic read_config();
    logic [31:0] data;
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
    reg_read(REG_CONFIG, data);
    correlators = int'(data[7:0]);
    if (correlators < 24 || correlators > 40 || correlators % 2 != 0) begin
      fail($sformatf("CONFIG reports %0d correlators, outside 24..40 even", correlators));
      correlators = 32;
    end
    if (data[15:8] != 8'd16)
      fail($sformatf("CONFIG reports %0d ACS units, expected 16", data[15:8]));
    dwells = (HALF_CHIPS + correlators - 1) / correlators;
  endtask

  // Edge at which status_lock rises after the datapath leaves reset at edge
  // `released`. The strobe register restarts from 0 and samples the pad from
  // the next edge on. A change is seen one edge after the register takes it,
  // the lock is declared on the fifth change after four intervals of two
  // cycles, and status_lock rises one edge after the lock edge, at S(0) - 1.
  function automatic longint expected_lock_rise(input longint released);
    bit     previous;
    bit     level;
    longint last_change;
    int     regular;
    previous    = 1'b0;
    last_change = -100;
    regular     = 0;
    for (longint t = released + 1; t < released + 300; t++) begin
      level = strobe_at(t);
      if (level != previous) begin
        regular     = (t - last_change == 2) ? regular + 1 : 0;
        last_change = t;
        if (regular == 4)
          return t + 2;
      end
      previous = level;
    end
    return -1;
  endfunction

  task automatic check_lock_after_release(input longint released, input string what);
    longint expected;
    expected = expected_lock_rise(released);
    if (lock_rise_edge != expected)
      fail($sformatf("%s: status_lock rose %0d cycles after the datapath release on edge %0d (a converter edge: %0d, strobe %0b), expected %0d",
                     what, lock_rise_edge - released, released, conv_at(released), strobe_at(released + 1),
                     expected - released));
  endtask

  // rst_n at its minimum length, released so that the datapath leaves reset
  // at an edge A of the given phase: A is a converter edge in phases 0 and 1
  // and the edge before one in phases 2 and 3, and the strobe sampled at
  // A + 1 is high in phases 0 and 2
  task automatic reset_at_phase(input int phase);
    longint released;
    longint launch;
    bit     high;
    while (spi_busy || spi_cs_n !== 1'b1)
      #(7.0);
    @(tick);
    released = edge_number + 10;
    forever begin
      launch = released - (released - last_conv_edge) % 2;
      high   = strobe_base ^ 1'(((launch - last_conv_edge) / 2) % 2);
      if ((launch == released) == (phase < 2) && high == (phase % 2 == 0))
        break;
      released++;
    end
    wait_until_edge(released - 6);
    #(clk_period * 0.3);
    chip_reset(RESET_LOW_MIN_NS);
    wait_until_edge(released + 1);
    if (release_edge + 2 != released || conv_at(released) != (phase < 2) || strobe_at(released + 1) != (phase % 2 == 0))
      fail($sformatf("bench timing: rst_n release phase %0d missed (edge %0d, planned %0d)", phase, release_edge + 2, released));
  endtask

  task automatic bring_up(input source_t source, input real low_ns = 100.0, input int phase = -1);
    sample_source = source;
    if (phase >= 0)
      reset_at_phase(phase);
    else
      chip_reset(low_ns);
    wait_lock(400, "lock after rst_n");
    check_lock_after_release(release_edge + 2, "rst_n");
    timing_checks = 1'b1;
    read_config();
  endtask

  task automatic soft_reset(input real hold_ns = -1.0);
    reg_write(REG_SOFT_RESET, 32'h1, hold_ns);
    poll_reg(REG_SOFT_RESET, 32'h1, 32'h0, 4, "SOFT_RESET clears itself");
    wait_lock(400, "lock after soft reset");
  endtask

  // status_irq rises counted from a mark taken before the request
  task automatic wait_irq_since(input int mark, input int timeout_cycles, output longint event_edge, input string what);
    int waited;
    waited = 0;
    while (irq_rises == mark && waited < timeout_cycles) begin
      @(tick);
      waited++;
    end
    if (irq_rises == mark) begin
      fail($sformatf("%s: no status_irq rise within %0d cycles", what, timeout_cycles));
      event_edge = -1;
    end else
      event_edge = irq_rise_edge - 1;
  endtask

  task automatic record_latency(input int latency, input string where);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    note($sformatf("turnaround %0d cycles (%s)", latency, where));
    if (latency != turn_latency)
      fail($sformatf("turnaround latency %0d cycles %s, expected %0d", latency, where, turn_latency));
  endtask

  // Step the rx NCO from 0 to the segment's frequency with only nco_step
  // enabled. With check_words set the tx NCO must rest at phase 0.
  task automatic turnaround_step(input int segment, input bit check_words, input string where,
                                 input bit check_stop = 1'b0);
    logic [31:0] freq;
    logic [31:0] data;
    int          base;
    int          mark;
    int          mismatches;
    longint      e0;
    longint      first_change;
    longint      last_change;
    logic [19:0] expected;

    base = 4 + segment * (5 + turn_words);
    freq = turnaround_case[base];
    reg_write(REG_IRQ_ENABLE, IRQ_NCO_STEP);
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_RX_NCO_FREQ, freq);
    wait_irq_since(mark, 3000, e0, "nco_step after an RX_NCO_FREQ write");
    if (e0 < 0)
      return;
    if (!conv_at(e0))
      fail($sformatf("nco_step set on edge %0d, which is not a sample-phase edge", e0));
    if (e0 - spi_commit_edge < 5 || e0 - spi_commit_edge > 7)
      fail($sformatf("nco_step set %0d edges after SPI edge 56, expected 5 to 7", e0 - spi_commit_edge));
    wait_until_edge(e0 + 14 + 2 * turn_words);

    first_change = -1;
    for (longint e = e0 - 40; e <= e0 + 60 && first_change < 0; e++)
      if (dac_at(e) != dac_at(e - 1))
        first_change = e;
    if (first_change < 0) begin
      fail($sformatf("no DAC change after the rx NCO step (%s)", where));
      return;
    end
    record_latency(int'(first_change - e0), where);

    if (check_words) begin
      mismatches = 0;
      for (longint e = e0 - 40; e <= e0 + 9; e++)
        if (dac_at(e) != turn_idle)
          mismatches++;
      for (int m = 0; m < turn_words; m++) begin
        expected = turnaround_case[base + 5 + m][19:0];
        if (dac_at(e0 + 10 + 2 * m) != expected || dac_at(e0 + 11 + 2 * m) != expected) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("segment %0d DAC sample %0d is 0x%05h, expected 0x%05h (%s)", segment, m,
                           dac_at(e0 + 10 + 2 * m), expected, where));
        end
      end
      if (mismatches > 0)
        fail($sformatf("segment %0d: %0d DAC words differ from the model (%s)", segment, mismatches, where));
    end
    expect_reg(REG_CARRIER_FREQ, freq, 32'hFFFF_FFFF, "CARRIER_FREQ after the step");

    // back to rest; the last change comes two cycles before E0 + 10
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    wait_irq_since(mark, 3000, e0, "nco_step after writing 0");
    if (e0 < 0)
      return;
    wait_until_edge(e0 + 40);
    if (check_stop) begin
      last_change = -1;
      for (longint e = e0 - 10; e <= e0 + 38; e++)
        if (dac_at(e) != dac_at(e - 1))
          last_change = e;
      if (last_change + 2 != e0 + turn_latency)
        fail($sformatf("rx NCO stop reached the DAC at edge E0+%0d, expected E0+%0d", last_change + 2 - e0, turn_latency));
    end
  endtask

  task automatic commit_ratio(input logic [15:0] ratio_m, input logic [15:0] ratio_n, input logic [31:0] factor);
    int     mark;
    longint applied;
    reg_write(REG_RATIO_M, {16'h0, ratio_m});
    reg_write(REG_RATIO_N, {16'h0, ratio_n});
    reg_write(REG_IRQ_ENABLE, IRQ_RATIO_APPLIED);
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_RATIO_COMMIT, 32'h1);
    wait_irq_since(mark, 4000, applied, "ratio_applied after RATIO_COMMIT");
    if (applied >= 0 && !conv_at(applied))
      fail($sformatf("ratio_applied set on edge %0d, not a sample-phase edge", applied));
    if (applied >= 0 && (applied - spi_commit_edge < 52 || applied - spi_commit_edge > 54))
      fail($sformatf("factor applied %0d edges after SPI edge 56, expected 52 to 54", applied - spi_commit_edge));
    expect_reg(REG_RATIO_FACTOR, factor, 32'hFFFF_FFFF, "RATIO_FACTOR after commit");
  endtask

  // Ratio of a segment, then a soft reset so that the tx NCO rests at phase 0
  task automatic prepare_segment(input int segment);
    int base;
    base = 4 + segment * (5 + turn_words);
    reg_write(REG_CONTROL, TX_ENABLE);
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    commit_ratio(turnaround_case[base + 1][15:0], turnaround_case[base + 2][15:0], turnaround_case[base + 3]);
    soft_reset();
    if (dac_at(edge_number - 1) != turn_idle)
      fail($sformatf("DAC holds 0x%05h after the soft reset, expected the idle word 0x%05h",
                     dac_at(edge_number - 1), turn_idle));
  endtask

  // Number of steps from an accumulator value until `ticks` carries
  function automatic longint steps_for_ticks(input logic [31:0] phase, input logic [31:0] freq, input longint ticks);
    longint      steps;
    longint      carries;
    logic [32:0] sum;
    logic [31:0] value;
    steps   = 0;
    carries = 0;
    value   = phase;
    while (carries < ticks) begin
      sum   = {1'b0, value} + {1'b0, freq};
      value = sum[31:0];
      carries += sum[32];
      steps++;
    end
    return steps;
  endfunction

  task automatic print_figures_common();
    if (latency_max >= 0)
      $display("FIGURE turnaround_cycles %0d", latency_max);
  endtask

  // strobe stuck at a level for a number of samples
  task automatic strobe_stuck(input int level, input int samples);
    @(tick);
    stuck_samples = samples;
    stuck_level   = level;
  endtask

  // First edge at or after `from` that follows a converter edge launching a
  // high strobe. A strobe stuck high from the cycle of that edge misses its
  // very next change, so the re-lock reset starts a fixed number of cycles
  // later whatever the strobe did before.
  function automatic longint strobe_high_edge(input longint from);
    longint candidate;
    longint toggles;
    candidate = from + 1 - (from - last_conv_edge) % 2;
    toggles   = (candidate - 1 - last_conv_edge) / 2;
    if ((strobe_base ^ toggles[0]) == 1'b0)
      candidate += 2;
    return candidate;
  endfunction

  // strobe stuck high from the converter edge after `at_edge`, which
  // strobe_high_edge chose
  task automatic stick_high_at(input longint at_edge, input int samples);
    wait_until_edge(at_edge - 1);
    strobe_stuck(1, samples);
    if (edge_number != at_edge || adc_strobe !== 1'b1 || !conv_at(at_edge - 1))
      fail($sformatf("bench timing: strobe not high after a converter edge when it sticks at edge %0d", at_edge));
  endtask

  task automatic converter_slip(input int direction);
    @(tick);
    while (!conv_edge)
      @(tick);
    slip_pending = direction;
  endtask

  task automatic irq_pending_expect(input logic [31:0] set_bits, input logic [31:0] clear_bits, input string what);
    logic [31:0] data;
    reg_read(REG_IRQ_PENDING, data);
    if ((data & set_bits) != set_bits)
      fail($sformatf("%s: IRQ_PENDING 0x%03h lacks bits 0x%03h", what, data, set_bits));
    if ((data & clear_bits) != 0)
      fail($sformatf("%s: IRQ_PENDING 0x%03h has unexpected bits 0x%03h", what, data, data & clear_bits));
  endtask

  // A datapath reset that starts after edge F must reach the DAC and
  // epoch_out at the first sample-phase edge after F, never at an off-phase
  // F + 1, and an epoch_out pulse already loaded keeps both of its cycles.
  task automatic check_reset_at_pins(input int zeros, input longint fall, input string what);
    longint expected;
    string  phase;
    expected = sample_phase_edge(fall + 1) ? fall + 1 : fall + 2;
    phase    = sample_phase_edge(fall) ? "a sample-phase edge" : "an off-phase edge";
    wait_until_edge(expected + 2);
    note($sformatf("%s: dp_rst_n fell after edge %0d (%s), DAC 0 from edge %0d, epoch_out %0b%0b%0b%0b from edge %0d",
                   what, fall, phase, dac_zero_edge,
                   epoch_at(fall - 1), epoch_at(fall), epoch_at(fall + 1), epoch_at(fall + 2), fall - 1));
    if (dac_zero_starts != zeros + 1)
      fail($sformatf("%s: DAC cleared %0d times, expected once", what, dac_zero_starts - zeros));
    else if (dac_zero_edge != expected)
      fail($sformatf("%s: DAC 0 from edge F + %0d after dp_rst_n fell at F, expected F + %0d, the next sample-phase edge",
                     what, dac_zero_edge - fall, expected - fall));
    if (epoch_at(expected))
      fail($sformatf("%s: epoch_out high after the datapath reset reached the pins", what));
  endtask

  // ===========================================================================
  // Run: spi
  // ===========================================================================

  typedef struct {
    logic [14:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    string       name;
  } register_t;

  register_t writable [0:12];

  task automatic define_registers();
    writable[0]  = '{REG_CONTROL,        32'h0000_0000, 32'h0000_007F, "CONTROL"};
    writable[1]  = '{REG_IRQ_ENABLE,     32'h0000_0000, 32'h0000_03FF, "IRQ_ENABLE"};
    writable[2]  = '{REG_RX_NCO_FREQ,    32'h0000_0000, 32'hFFFF_FFFF, "RX_NCO_FREQ"};
    writable[3]  = '{REG_CARRIER_GAINS,  32'h0000_0A05, 32'h0000_1F1F, "CARRIER_GAINS"};
    writable[4]  = '{REG_CODE_NCO_FREQ,  NOMINAL_CODE_FREQ, 32'hFFFF_FFFF, "CODE_NCO_FREQ"};
    writable[5]  = '{REG_CODE_GAINS,     32'h0000_0C08, 32'h0000_1F1F, "CODE_GAINS"};
    writable[6]  = '{REG_CODE_SELECT,    32'h0000_03FF, 32'h0000_03FF, "CODE_SELECT"};
    writable[7]  = '{REG_SYMBOL_SHIFT,   32'h0000_0008, 32'h0000_001F, "SYMBOL_SHIFT"};
    writable[8]  = '{REG_FRAME_WORDS,    32'h0000_0400, 32'h0000_07FF, "FRAME_WORDS"};
    writable[9]  = '{REG_RATIO_M,        32'h0000_0001, 32'h0000_FFFF, "RATIO_M"};
    writable[10] = '{REG_RATIO_N,        32'h0000_0001, 32'h0000_FFFF, "RATIO_N"};
    writable[11] = '{REG_SEARCH_CONTROL, 32'h0000_0100, 32'h000F_FFFF, "SEARCH_CONTROL"};
    writable[12] = '{REG_SOFT_RESET,     32'h0000_0000, 32'h0000_0001, "SOFT_RESET"};
  endtask

  function automatic logic [31:0] legal_value(input int index);
    logic [31:0] value;
    value = $urandom;
    case (index)
      0:  value = value & 32'h3B;
      8:  value = 32'($urandom_range(1, 1024));
      11: value = {12'h0, 4'($urandom), 16'($urandom_range(64, 5000))};
      default: value = value & writable[index].mask;
    endcase
    return value;
  endfunction

  task automatic check_reset_values(input string when);
    for (int r = 0; r < 13; r++)
      expect_reg(writable[r].address, writable[r].reset_value, writable[r].mask,
                 $sformatf("%s %s", writable[r].name, when));
    expect_reg(REG_RATIO_FACTOR, FACTOR_ONE, 32'hFFFF_FFFF, $sformatf("RATIO_FACTOR %s", when));
    expect_reg(REG_IRQ_PENDING, 32'h0, 32'h2FF, $sformatf("IRQ_PENDING %s", when));
    expect_reg(REG_SEARCH_PEAK_PHASE, 32'h0, 32'hFFFF_FFFF, $sformatf("SEARCH_PEAK_PHASE %s", when));
    expect_reg(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("BIST_STATUS %s", when));
  endtask

  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] kept;
    logic [14:0] unmapped [0:9];
    int          cut_lengths [0:7];
    int          falls;
    int          rises;
    int          zeros;
    int          lives;
    longint      lock_delay [0:3];
    longint      reset_cycles;
    longint      reset_fall;

    watchdog_us = 2600.0;

    // first frame after rst_n: a read, then a write, back to back
    step("first frame after rst_n");
    sample_source = SOURCE_RANDOM;
    chip_reset(100.0);
    spi_next_gap = 1.0;
    reg_read(REG_ID, data);
    check_word("ID in the first frame after rst_n", data, CHIP_ID);
    reg_write(REG_IRQ_ENABLE, 32'h155);
    expect_reg(REG_IRQ_ENABLE, 32'h155, 32'h3FF, "IRQ_ENABLE written in the second frame");
    wait_lock(400, "lock after rst_n");
    timing_checks = 1'b1;
    read_config();

    // reset values, read before the first epoch updates the tags
    step("reset values");
    define_registers();
    expect_reg(REG_RANGE_TAG_COUNT, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_COUNT after reset");
    expect_reg(REG_RANGE_TAG_CYCLES, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_CYCLES after reset");
    expect_reg(REG_TRACK_P_I, 32'h0, 32'hFFFF_FFFF, "TRACK_P_I after reset");
    expect_reg(REG_CODE_FREQ, NOMINAL_CODE_FREQ, 32'hFFFF_FFFF, "CODE_FREQ after reset");
    expect_reg(REG_CARRIER_FREQ, 32'h0, 32'hFFFF_FFFF, "CARRIER_FREQ after reset");
    expect_reg(REG_DECODED_BITS, 32'h0, 32'hFFFF_FFFF, "DECODED_BITS after reset");
    expect_reg(REG_STATUS, 32'h0000_0021, 32'h0000_01FF, "STATUS after reset");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_reset_values("after rst_n");

    // every writable register, random values, with cs held 50 ns and 1 us
    step("write and read back");
    for (int pass = 0; pass < 2; pass++) begin
      spi_cs_hold = (pass == 0) ? 50.0 : 1000.0;
      for (int r = 0; r < 12; r++) begin
        value = legal_value(r);
        kept  = $urandom & ~writable[r].mask & ~32'h8000_0000;
        reg_write(writable[r].address, value | kept);
        expect_reg(writable[r].address, value & writable[r].mask, 32'hFFFF_FFFF, writable[r].name);
      end
    end
    spi_cs_hold = 50.0;
    for (int r = 0; r < 12; r++)
      reg_write(writable[r].address, writable[r].reset_value);

    // read-only and unmapped addresses
    step("read-only and unmapped");
    reg_write(REG_ID, 32'h0BAD_F00D);
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    reg_read(REG_CONFIG, kept);
    reg_write(REG_CONFIG, ~kept);
    expect_reg(REG_CONFIG, kept, 32'hFFFF_FFFF, "CONFIG after a write");
    reg_write(REG_RATIO_FACTOR, 32'h1234_5678);
    expect_reg(REG_RATIO_FACTOR, FACTOR_ONE, 32'hFFFF_FFFF, "RATIO_FACTOR after a write");
    reg_write(REG_DECODED_BITS, 32'h55);
    expect_reg(REG_DECODED_BITS, 32'h0, 32'hFFFF_FFFF, "DECODED_BITS after a write");
    unmapped[0] = 15'h0007;
    unmapped[1] = 15'h0014;
    unmapped[2] = 15'h001C;
    unmapped[3] = 15'h002B;
    unmapped[4] = 15'h0033;
    unmapped[5] = 15'h003A;
    unmapped[6] = 15'h0FFF;
    unmapped[7] = 15'h1800;
    unmapped[8] = 15'h2800;
    unmapped[9] = 15'h7FFF;
    for (int u = 0; u < 10; u++) begin
      reg_write(unmapped[u], $urandom | 32'h1);
      expect_reg(unmapped[u], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address 0x%04h", unmapped[u]));
    end
    clear_irqs();
    check_reset_values("after writes to read-only and unmapped addresses");

    // frames cut short write nothing, and the next frame is aligned
    step("frames cut short");
    cut_lengths = '{1, 2, 16, 17, 24, 25, 40, 55};
    reg_write(REG_CONTROL, 32'h0000_0010);
    for (int c = 0; c < 8; c++) begin
      spi_frame(1'b0, REG_CONTROL, 32'h0000_0023, data, cut_lengths[c]);
      expect_reg(REG_CONTROL, 32'h0000_0010, 32'h7F, $sformatf("CONTROL after a write cut at edge %0d", cut_lengths[c]));
      spi_frame(1'b1, REG_ID, 32'h0, data, cut_lengths[c]);
      expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, $sformatf("ID after a read cut at edge %0d", cut_lengths[c]));
    end

    // frames longer than 56 edges commit at edge 56
    step("long frames");
    spi_frame(1'b0, REG_CONTROL, 32'h0000_0021, data, 57);
    expect_reg(REG_CONTROL, 32'h0000_0021, 32'h7F, "CONTROL after a 57-edge write");
    spi_frame(1'b0, REG_RX_NCO_FREQ, 32'hA5A5_0F0F, data, 64);
    expect_reg(REG_RX_NCO_FREQ, 32'hA5A5_0F0F, 32'hFFFF_FFFF, "RX_NCO_FREQ after a 64-edge write");
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    reg_write(REG_CONTROL, 32'h0);

    // sclk phase against clk: reads at many offsets
    step("sclk phase sweep");
    for (int p = 0; p < 12; p++) begin
      value = $urandom;
      reg_write(REG_RX_NCO_FREQ, value);
      expect_reg(REG_RX_NCO_FREQ, value, 32'hFFFF_FFFF, $sformatf("RX_NCO_FREQ at sclk offset %0.2f ns", spi_offset_ns));
    end
    reg_write(REG_RX_NCO_FREQ, 32'h0);

    // write-one-to-clear interrupts
    step("interrupt pending bits");
    reg_write(REG_IRQ_ENABLE, IRQ_NCO_STEP);
    clear_irqs();
    reg_write(REG_RX_NCO_FREQ, 32'h0100_0000);
    wait_cycles(20);
    if (status_irq !== 1'b1)
      fail("status_irq not high with nco_step pending and enabled");
    irq_pending_expect(IRQ_NCO_STEP, 32'h0, "after an RX_NCO_FREQ write");
    reg_write(REG_IRQ_PENDING, 32'h0);
    irq_pending_expect(IRQ_NCO_STEP, 32'h0, "after writing 0 to IRQ_PENDING");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(4);
    if (status_irq !== 1'b0)
      fail("status_irq high with no interrupt enabled");
    reg_write(REG_IRQ_PENDING, IRQ_NCO_STEP);
    irq_pending_expect(32'h0, IRQ_NCO_STEP, "after clearing nco_step");
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    clear_irqs();

    // lock delay after rst_n released in each phase of the strobe
    step("lock delay after rst_n");
    reg_write(REG_CONTROL, TX_ENABLE);
    for (int phase = 0; phase < 4; phase++) begin
      rises = lock_rises;
      reset_at_phase(phase);
      wait_lock(400, "lock after rst_n");
      check_lock_after_release(release_edge + 2, $sformatf("rst_n released in strobe phase %0d", phase));
      lock_delay[phase] = (lock_rises == rises + 1) ? lock_rise_edge - (release_edge + 2) : -1;
      reg_write(REG_CONTROL, TX_ENABLE);
    end
    note($sformatf("status_lock %0d, %0d, %0d and %0d edges after a datapath release in strobe phases 0 to 3",
                   lock_delay[0], lock_delay[1], lock_delay[2], lock_delay[3]));

    // soft reset: one datapath reset of 16 cycles, with cs rising 50 ns and
    // 1 us after the last edge, and W + 2 off and on the sample phase
    step("soft reset");
    calibrate_write_delay();
    for (int pass = 0; pass < 2; pass++) begin
      wait_cycles(50);
      falls = lock_falls;
      rises = lock_rises;
      zeros = dac_zero_starts;
      lives = dac_live_starts;
      reset_fall = edge_number + 600 + write_delay + 2;
      if (sample_phase_edge(reset_fall) != (pass == 1))
        reset_fall++;
      soft_reset_at(reset_fall - 2, (pass == 0) ? 50.0 : 1000.0);
      wait_cycles(300);
      if (lock_falls != falls + 1 || lock_rises != rises + 1)
        fail($sformatf("soft reset with cs held %0s: status_lock fell %0d and rose %0d times, expected once",
                       (pass == 0) ? "50 ns" : "1 us", lock_falls - falls, lock_rises - rises));
      if (dac_live_starts != lives + 1)
        fail($sformatf("soft reset with cs held %0s: DAC back %0d times, expected once",
                       (pass == 0) ? "50 ns" : "1 us", dac_live_starts - lives));
      check_reset_at_pins(zeros, reset_fall, $sformatf("soft reset with cs held %0s", (pass == 0) ? "50 ns" : "1 us"));

      // dp_rst_n falls after W + 2 and rises at W + 18; the lock then comes
      // 11 to 13 cycles later on the sample grid
      reset_cycles = lock_rise_edge - reset_fall;
      note($sformatf("lock back %0d cycles after dp_rst_n fell", reset_cycles));
      if (reset_cycles < SOFT_RESET_CYCLES + 11 || reset_cycles > SOFT_RESET_CYCLES + 13)
        fail($sformatf("lock back %0d cycles after dp_rst_n fell: not one datapath reset of %0d cycles",
                       reset_cycles, SOFT_RESET_CYCLES));
      else
        check_lock_after_release(reset_fall + SOFT_RESET_CYCLES, "soft reset");
      expect_reg(REG_SOFT_RESET, 32'h0, 32'h1, "SOFT_RESET after the reset");
      expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS after the soft reset");
      expect_reg(REG_CONTROL, TX_ENABLE, 32'h7F, "CONTROL kept by the soft reset");
    end

    // rst_n while a frame is in flight: the write is dropped and nothing is replayed
    step("rst_n during a frame");
    reg_write(REG_CONTROL, 32'h0);
    fork
      reg_write(REG_CARRIER_GAINS, 32'h0000_0101, 50.0);
      begin
        wait_sclk_edge(40);
        rst_n = 1'b0;
        while (spi_cs_n !== 1'b1)
          @(posedge spi_cs_n);
        #(20.0);
        rst_n = 1'b1;
      end
    join
    wait_lock(400, "lock after rst_n");
    expect_reg(REG_CARRIER_GAINS, 32'h0000_0A05, 32'h1F1F, "CARRIER_GAINS after a write cut by rst_n");
    expect_reg(REG_CARRIER_GAINS, 32'h0000_0A05, 32'h1F1F, "CARRIER_GAINS read twice");

    print_figures_common();
  endtask

  // ===========================================================================
  // Run: turnaround
  // ===========================================================================

  // Table steps of the DAC words in a window, sent with sign +1: every step
  // equals step_before up to switch_edge and step_after from there on
  task automatic ratio_window(input longint from_edge, input longint to_edge, input int step_before,
                              input int step_after, output longint switch_edge);
    int index;
    int previous;
    int delta;
    int changes;
    switch_edge = -1;
    changes     = 0;
    previous    = -1;
    for (longint e = from_edge; e <= to_edge; e++) begin
      if (!conv_at(e)) begin
        if (dac_at(e) != dac_at(e - 1))
          fail($sformatf("DAC changed on edge %0d off the sample phase", e));
        continue;
      end
      index = dac_index(dac_at(e));
      if (index < 0) begin
        fail($sformatf("DAC word 0x%05h at edge %0d is not a table entry", dac_at(e), e));
        return;
      end
      if (previous >= 0) begin
        delta = (index - previous + 64) % 64;
        if (switch_edge < 0 && delta == step_after && step_after != step_before)
          switch_edge = e;
        if (switch_edge < 0 && delta != step_before) begin
          changes++;
          if (changes <= 3)
            fail($sformatf("tx NCO stepped %0d table entries at edge %0d, expected %0d", delta, e, step_before));
        end
        if (switch_edge >= 0 && delta != step_after) begin
          changes++;
          if (changes <= 3)
            fail($sformatf("tx NCO stepped %0d table entries at edge %0d after the ratio change, expected %0d",
                           delta, e, step_after));
        end
      end
      previous = index;
    end
  endtask

  task automatic run_turnaround();
    longint applied;
    longint window_start;
    longint switch_edge;
    longint relock_edge;
    int     mark;
    int     base;
    logic [31:0] data;

    watchdog_us = 2500.0;
    bring_up(SOURCE_RANDOM);

    // segments of the model: ratio, soft reset, step, 48 DAC words
    for (int s = 0; s < turn_segments; s++) begin
      step($sformatf("segment %0d", s));
      prepare_segment(s);
      turnaround_step(s, 1'b1, $sformatf("segment %0d after a soft reset", s), s == 0);
    end

    // M and N in separate frames, one clean step at the commit
    step("ratio change");
    commit_ratio(16'd1, 16'd1, FACTOR_ONE);
    reg_write(REG_RX_NCO_FREQ, 32'h1000_0000);
    wait_cycles(40);
    window_start = edge_number;
    reg_write(REG_RATIO_M, 32'd3);
    reg_write(REG_RATIO_N, 32'd2);
    expect_reg(REG_RATIO_FACTOR, FACTOR_ONE, 32'hFFFF_FFFF, "RATIO_FACTOR before the commit");
    reg_write(REG_IRQ_ENABLE, IRQ_RATIO_APPLIED);
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_RATIO_COMMIT, 32'h1);
    wait_irq_since(mark, 4000, applied, "ratio_applied");
    wait_cycles(60);
    ratio_window(window_start, edge_number - 2, 4, 6, switch_edge);
    if (switch_edge < 0)
      fail("the tx NCO never took the new ratio");
    else if (applied >= 0 && switch_edge != applied + turn_latency)
      fail($sformatf("new ratio reached the DAC %0d cycles after ratio_applied was set, expected %0d",
                     switch_edge - applied, turn_latency));
    if (applied >= 0 && !conv_at(applied))
      fail($sformatf("ratio_applied set on edge %0d, not a sample-phase edge", applied));
    expect_reg(REG_RATIO_FACTOR, 32'h6000_0000, 32'hFFFF_FFFF, "RATIO_FACTOR of 3/2");

    // a soft reset and a strobe re-lock keep the committed ratio
    step("soft reset keeps the ratio");
    soft_reset();
    wait_cycles(60);
    ratio_window(edge_number - 40, edge_number - 2, 6, 6, switch_edge);
    expect_reg(REG_RATIO_FACTOR, 32'h6000_0000, 32'hFFFF_FFFF, "RATIO_FACTOR after a soft reset");
    expect_reg(REG_RATIO_M, 32'd3, 32'hFFFF, "RATIO_M after a soft reset");
    expect_reg(REG_RATIO_N, 32'd2, 32'hFFFF, "RATIO_N after a soft reset");

    step("re-lock keeps the ratio");
    strobe_stuck(1, 30);
    wait_cycles(200);
    wait_lock(400, "lock after the stuck strobe");
    wait_cycles(60);
    ratio_window(edge_number - 40, edge_number - 2, 6, 6, switch_edge);
    expect_reg(REG_RATIO_FACTOR, 32'h6000_0000, 32'hFFFF_FFFF, "RATIO_FACTOR after a re-lock");

    // a re-lock during the division: the factor waits for the lock
    step("re-lock during a division");
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    reg_write(REG_RATIO_M, 32'd880);
    reg_write(REG_RATIO_N, 32'd749);
    reg_write(REG_IRQ_ENABLE, IRQ_RATIO_APPLIED);
    clear_irqs();
    mark = irq_rises;
    fork
      reg_write(REG_RATIO_COMMIT, 32'h1);
      begin
        wait_sclk_edge(54);
        strobe_stuck(0, 60);
      end
    join
    wait_irq_since(mark, 4000, applied, "ratio_applied after the re-lock");
    relock_edge = lock_rise_edge;
    if (applied >= 0 && applied < relock_edge - 2)
      fail($sformatf("factor applied on edge %0d, before the lock returned on edge %0d", applied, relock_edge));
    expect_reg(REG_RATIO_FACTOR, 32'h4B31_8F35, 32'hFFFF_FFFF, "RATIO_FACTOR of 880/749 after a re-lock");
    soft_reset();
    turnaround_step(2, 1'b1, "880/749 committed across a re-lock");

    // rst_n during a division restores 1/1
    // rst_n across each cycle of the commit crossing and of the division
    step("rst_n during a division");
    for (int k = 0; k < 12; k++) begin
      reg_write(REG_RATIO_M, 32'd240);
      reg_write(REG_RATIO_N, 32'd221);
      fork
        reg_write(REG_RATIO_COMMIT, 32'h1, 50.0);
        reset_in_frame(56, (k < 10) ? 10.0 * real'(k) + 3.37 : 150.0 * real'(k - 8) + 0.37, RESET_LOW_MIN_NS);
      join
      wait_lock(400, "lock after rst_n");
      wait_cycles(100);
      expect_reg(REG_RATIO_FACTOR, FACTOR_ONE, 32'hFFFF_FFFF, $sformatf("RATIO_FACTOR after rst_n in a division (%0d)", k));
      expect_reg(REG_RATIO_M, 32'd1, 32'hFFFF, "RATIO_M after rst_n");
      expect_reg(REG_IRQ_PENDING, 32'h0, IRQ_RATIO_APPLIED, "ratio_applied after rst_n");
    end
    reg_write(REG_CONTROL, TX_ENABLE);
    turnaround_step(0, 1'b1, "after rst_n during a division");

    // same latency after rst_n released at each strobe phase
    step("latency after each reset phase");
    for (int k = 0; k < 4; k++) begin
      if (k == 2)
        converter_slip(1);
      @(tick);
      #(clk_period * (0.21 + 0.5 * k));
      chip_reset(RESET_LOW_MIN_NS + 3.3 * k);
      wait_lock(400, "lock after rst_n");
      reg_write(REG_CONTROL, TX_ENABLE);
      turnaround_step(0, 1'b1, $sformatf("after rst_n at phase %0d", k));
    end
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: strobe
  // ===========================================================================

  task automatic expect_relock(input string what, input int zeros, input int falls);
    wait_lock(2000, what);
    if (dac_zero_starts != zeros + 1)
      fail($sformatf("%s: %0d datapath resets seen at the DAC, expected one re-lock", what, dac_zero_starts - zeros));
    if (lock_falls == falls)
      fail($sformatf("%s: status_lock never fell", what));
  endtask

  task automatic run_strobe();
    int zeros;
    int falls;
    logic [31:0] data;

    watchdog_us = 1500.0;
    bring_up(SOURCE_RANDOM);
    reg_write(REG_CONTROL, TX_ENABLE);
    step("baseline");
    turnaround_step(0, 1'b1, "after rst_n", 1'b1);
    irq_pending_expect(32'h0, IRQ_STROBE_MISMATCH, "before any fault");

    // single faults: status_lock falls, the sticky bit is set, no re-lock
    for (int fault = 0; fault < 2; fault++) begin
      step(fault == 0 ? "one-cycle glitch" : "missing toggle");
      clear_irqs();
      zeros = dac_zero_starts;
      falls = lock_falls;
      @(tick);
      if (fault == 0)
        glitch_armed = 1'b1;
      else
        skip_toggles = 1;
      wait_cycles(200);
      if (lock_falls != falls + 1)
        fail("status_lock did not fall once on a single strobe fault");
      if (status_lock !== 1'b0)
        fail("status_lock came back without a re-lock");
      if (dac_zero_starts != zeros)
        fail("a single strobe fault restarted the datapath");
      irq_pending_expect(IRQ_STROBE_MISMATCH, 32'h0, "after a single fault");
      expect_reg(REG_STATUS, 32'h1, 32'h9, "STATUS keeps the lock after a single fault");
      turnaround_step(0, 1'b0, "after a single strobe fault");
      soft_reset();
    end

    // stuck strobe: four mismatches restart the lock
    for (int level = 1; level >= 0; level--) begin
      step(level == 1 ? "strobe stuck high" : "strobe stuck low");
      clear_irqs();
      zeros = dac_zero_starts;
      falls = lock_falls;
      strobe_stuck(level, 700);
      wait_cycles(300);
      expect_reg(REG_STATUS, 32'h0, 32'h1, "STATUS while the strobe is stuck");
      if (status_lock !== 1'b0)
        fail("status_lock high while the strobe is stuck");
      expect_relock(level == 1 ? "strobe stuck high" : "strobe stuck low", zeros, falls);
      irq_pending_expect(IRQ_STROBE_MISMATCH, 32'h0, "after a stuck strobe");
      turnaround_step(0, 1'b1, level == 1 ? "after re-lock from stuck high" : "after re-lock from stuck low");
    end

    // 10 ns slips of the converter clock in both directions
    for (int direction = 1; direction >= -1; direction -= 2) begin
      step(direction == 1 ? "slip of +10 ns" : "slip of -10 ns");
      clear_irqs();
      zeros = dac_zero_starts;
      falls = lock_falls;
      timing_paused = 1'b1;
      converter_slip(direction);
      wait_cycles(12);
      wait_lock(400, "re-lock after a slip");
      wait_cycles(2);
      timing_paused = 1'b0;
      expect_relock(direction == 1 ? "slip of +10 ns" : "slip of -10 ns", zeros, falls);
      irq_pending_expect(IRQ_STROBE_MISMATCH, 32'h0, "after a slip");
      turnaround_step(0, 1'b1, direction == 1 ? "after re-lock from a +10 ns slip" : "after re-lock from a -10 ns slip");
    end
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: range
  // ===========================================================================

  // epoch_in first high at a given edge, held for a while
  task automatic epoch_in_pulse(input longint first_high_edge, input int high_cycles);
    wait_until_edge(first_high_edge - 1);
    #(clk_period * 0.37);
    epoch_in = 1'b1;
    wait_cycles(high_cycles);
    #(clk_period * 0.61);
    epoch_in = 1'b0;
  endtask

  // SPI write whose edge 56 comes 0.3 clk periods after clk edge commit_edge
  task automatic write_at_edge(input logic [14:0] address, input logic [31:0] data, input longint commit_edge,
                               input real hold_ns = -1.0);
    real    frame_ns;
    longint lead;
    frame_ns = SCLK_HALF_NS * 111.0;
    lead     = longint'($ceil(frame_ns / clk_period));
    if (spi_busy || edge_number > commit_edge - lead - 20)
      fail($sformatf("bench timing: no room for a write committed at edge %0d", commit_edge));
    wait_until_edge(commit_edge - lead);
    spi_next_gap = (real'(lead) + 0.3) * clk_period - frame_ns;
    reg_write(address, data, hold_ns);
    if (spi_commit_edge != commit_edge)
      fail($sformatf("bench timing: SPI edge 56 after clk edge %0d, planned %0d", spi_commit_edge, commit_edge));
  endtask

  // Edges from SPI edge 56 to the register for writes placed by
  // write_at_edge. RX_NCO_FREQ is applied, and nco_step set, at the first
  // sample-phase edge after the register loads, so with commit + 5 on the
  // sample phase nco_step comes at commit + 5 for a delay of 4 and at
  // commit + 7 for a delay of 5. RX_NCO_FREQ is left at 0.
  int write_delay = -1;

  function automatic bit sample_phase_edge(input longint at_edge);
    return ((at_edge - last_conv_edge) % 2) == 0;
  endfunction

  task automatic calibrate_write_delay();
    longint commit;
    longint applied;
    int     mark;
    reg_write(REG_IRQ_ENABLE, IRQ_NCO_STEP);
    for (int pass = 0; pass < 2; pass++) begin
      clear_irqs();
      mark   = irq_rises;
      commit = edge_number + 600;
      if (!sample_phase_edge(commit + 5))
        commit++;
      write_at_edge(REG_RX_NCO_FREQ, (pass == 0) ? 32'h0100_0000 : 32'h0, commit);
      wait_irq_since(mark, 100, applied, "nco_step for the write delay");
      if (applied - commit != 5 && applied - commit != 7)
        fail($sformatf("bench timing: nco_step %0d edges after SPI edge 56 on the sample phase", applied - commit));
      else if (pass == 1 && write_delay != (applied - commit == 5 ? 4 : 5))
        fail("bench timing: write delay differs between two writes at the same phase");
      write_delay = (applied - commit == 5) ? 4 : 5;
    end
    note($sformatf("a write placed 0.3 cycles after clk edge c reaches its register at c + %0d", write_delay));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // SOFT_RESET written to take effect at edge W, so dp_rst_n falls after W + 2
  task automatic soft_reset_at(input longint reset_edge, input real hold_ns = -1.0);
    write_at_edge(REG_SOFT_RESET, 32'h1, reset_edge - write_delay, hold_ns);
  endtask

  // the same, returning once the datapath is locked again
  task automatic soft_reset_relock(input longint reset_edge);
    soft_reset_at(reset_edge);
    wait_until_edge(reset_edge + SOFT_RESET_CYCLES + 2);
    wait_lock(400, "lock after the soft reset");
  endtask

  // tx code on the DAC after an epoch_out pulse, one pulse after the call
  task automatic check_gold(input int value_index, input int pulses, input string where);
    int     base;
    int     chips;
    int     start;
    int     mismatches;
    longint pulse;
    longint sample_edge;
    logic [19:0] expected;
    chips = int'(gold_case[1]);
    base  = 2 + value_index * (1 + 2 * chips);
    start = epoch_out_rises;
    while (epoch_out_rises < start + pulses)
      @(tick);
    pulse = epoch_out_edge;
    wait_until_edge(pulse + 2 * int'(gold_case[base + 2 * chips - 1]) + 4);
    mismatches = 0;
    for (int j = 0; j < chips; j++) begin
      sample_edge = pulse + 2 * int'(gold_case[base + 1 + 2 * j]);
      expected    = gold_case[base + 2 + 2 * j][0] ? 20'h81000 : 20'h7F000;
      if (dac_at(sample_edge) != expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("CODE_SELECT 0x%03h chip %0d: DAC 0x%05h, expected 0x%05h (%s)", gold_case[base][9:0], j,
                         dac_at(sample_edge), expected, where));
      end
    end
    if (mismatches > 0)
      fail($sformatf("CODE_SELECT 0x%03h: %0d of %0d chips wrong on the DAC (%s)", gold_case[base][9:0], mismatches, chips, where));
  endtask

  // First RANGE_TAG_CYCLES after a datapath reset whose last edge is R. With
  // held set, epoch_in rises inside the reset and stays high 40 cycles past
  // R: the edge is lost and the counter runs from R. Otherwise epoch_in is
  // sampled low at R + 1 and high at R + 2, an edge that clears the counter.
  task automatic epoch_in_around_reset(input bit by_rst_n, input bit held);
    longint      released;
    longint      first_high;
    longint      tag;
    longint      expected;
    int          mark;
    logic [31:0] cycles;
    logic [31:0] count;
    string       what;

    what = held ? "epoch_in held high across " : "epoch_in rising 2 edges after ";
    what = {what, by_rst_n ? "rst_n" : "a soft reset"};
    if (by_rst_n) begin
      if (held)
        fork
          begin
            wait (rst_n === 1'b0);
            #(clk_period * 2.37);
            epoch_in = 1'b1;
          end
        join_none
      chip_reset(100.0);
      released   = release_edge + 2;
      first_high = released + 2;
      fork
        if (held) begin
          wait_until_edge(released + 40);
          #(clk_period * 0.61);
          epoch_in = 1'b0;
        end else
          epoch_in_pulse(first_high, 40);
      join_none
      wait_lock(400, "lock after rst_n");
      reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
      reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    end else begin
      // dp_rst_n low from W + 2 to W + 18, epoch_in first high at W + 6
      released   = edge_number + 700 + write_delay + SOFT_RESET_CYCLES + 2;
      first_high = held ? released - SOFT_RESET_CYCLES + 4 : released + 2;
      fork
        epoch_in_pulse(first_high, held ? 40 + SOFT_RESET_CYCLES : 40);
      join_none
      soft_reset_relock(released - SOFT_RESET_CYCLES - 2);
    end
    clear_irqs();
    mark = irq_rises;
    wait_irq_since(mark, 14000, tag, "first epoch_tag after the reset");
    reg_read(REG_RANGE_TAG_COUNT, count);
    reg_read(REG_RANGE_TAG_CYCLES, cycles);
    expected = held ? tag - 2 - released : tag - first_high - 4;
    note($sformatf("%s: RANGE_TAG_CYCLES 0x%08h, expected 0x%08h (epoch_tag %0d edges after the release)",
                   what, cycles, 32'(expected), tag - released));
    check_word($sformatf("RANGE_TAG_COUNT, %s", what), count, 32'h1);
    check_word($sformatf("RANGE_TAG_CYCLES, %s", what), cycles, 32'(expected));
  endtask

  task automatic run_range();
    int          epochs;
    int          rows;
    int          mark;
    int          first_row_epoch;
    longint      epoch_edge [0:15];
    longint      target;
    longint      steps;
    longint      first_high;
    longint      lock_start;
    longint      collision_edge;
    logic [31:0] tag_cycles [0:15];
    logic [31:0] tag_phase  [0:15];
    logic [31:0] data;
    bit          pulsed     [0:15];
    int          zeros;
    longint      tag_edge;
    longint      next_edge;
    longint      commit;
    logic [31:0] phase_before;
    logic [31:0] phase_after;
    string       where;

    watchdog_us = 3000.0;
    epochs = int'(range_case[0]);
    rows   = int'(range_case[1]);
    first_row_epoch = epochs - rows + 1;
    for (int k = 0; k < 16; k++)
      pulsed[k] = 1'b0;

    bring_up(SOURCE_RANDOM);
    lock_start = lock_rise_edge;
    reg_write(REG_CONTROL, TX_ENABLE | TX_CODE_EN);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    clear_irqs();
    mark = irq_rises;

    for (int k = 1; k <= epochs + 2; k++) begin
      step($sformatf("epoch %0d", k));
      wait_irq_since(mark, 14000, epoch_edge[k], "epoch_tag");
      mark = irq_rises;
      if (epoch_edge[k] < 0)
        return;

      // epoch_out rises two edges after the edge that sets epoch_tag
      while (epoch_out_edge < epoch_edge[k] && edge_number < epoch_edge[k] + 100)
        @(tick);
      if (epoch_out_edge < epoch_edge[k])
        fail("no epoch_out pulse after the epoch");
      else if (epoch_out_edge - epoch_edge[k] != 2)
        fail($sformatf("epoch_out rose %0d edges after epoch_tag was set, expected 2", epoch_out_edge - epoch_edge[k]));
      if (k == 1 && epoch_edge[1] != lock_start + 1 + 2 * longint'(range_case[2 + 1]))
        fail($sformatf("first epoch_tag %0d edges after S(0), expected %0d", epoch_edge[1] - lock_start - 1,
                       2 * range_case[2 + 1]));

      // epoch_in pulses scheduled from the predicted epoch edges
      for (int r = 0; r < rows; r++) begin
        int     row_epoch;
        longint predicted;
        row_epoch = first_row_epoch + r;
        if (pulsed[row_epoch] || row_epoch > epochs || row_epoch < k + 1 || row_epoch > k + 2)
          continue;
        predicted = epoch_edge[k];
        for (int j = k + 1; j <= row_epoch; j++)
          predicted += 2 * longint'(range_case[2 + 3 * (j - 1) + 1]);
        target = predicted - longint'(range_case[2 + 3 * epochs + 2 * r]);
        if (target > edge_number + 4) begin
          pulsed[row_epoch] = 1'b1;
          fork
            epoch_in_pulse(target, 40);
          join_none
        end
      end

      if (k == 3)
        check_gold(0, 0, "reset CODE_SELECT");
      if (k == 5)
        check_gold(1, 0, "second CODE_SELECT");
      if (k == epochs + 2)
        check_gold(1, 0, "after a slew");

      clear_irqs(IRQ_EPOCH_TAG);
      reg_read(REG_RANGE_TAG_COUNT, data);
      reg_read(REG_RANGE_TAG_PHASE, tag_phase[k]);
      reg_read(REG_RANGE_TAG_CYCLES, tag_cycles[k]);
      // epoch_in clears the counter in the edge that loads the tags of this epoch
      if (k == epochs) begin
        collision_edge = epoch_edge[k] + (epoch_edge[k] - epoch_edge[k - 1]) - 3;
        fork
          epoch_in_pulse(collision_edge, 40);
        join_none
      end
      if (k == epochs + 1) begin
        check_word("RANGE_TAG_COUNT with epoch_in cleared in the tag edge", data, 32'(k));
        check_word("RANGE_TAG_CYCLES with epoch_in cleared in the tag edge", tag_cycles[k],
                   tag_cycles[k - 1] + 32'(epoch_edge[k] - epoch_edge[k - 1]));
      end else if (k <= epochs) begin
        check_word($sformatf("RANGE_TAG_COUNT of epoch %0d", k), data, range_case[2 + 3 * (k - 1)]);
        check_word($sformatf("RANGE_TAG_PHASE of epoch %0d", k), tag_phase[k], range_case[2 + 3 * (k - 1) + 2]);
        if (k >= 2 && epoch_edge[k] - epoch_edge[k - 1] != 2 * longint'(range_case[2 + 3 * (k - 1) + 1]))
          fail($sformatf("epoch %0d came %0d cycles after the previous one, expected %0d", k,
                         epoch_edge[k] - epoch_edge[k - 1], 2 * range_case[2 + 3 * (k - 1) + 1]));
        if (k >= first_row_epoch)
          check_word($sformatf("RANGE_TAG_CYCLES of epoch %0d, epoch_in %0d cycles before", k,
                               range_case[2 + 3 * epochs + 2 * (k - first_row_epoch)]),
                     tag_cycles[k], range_case[2 + 3 * epochs + 2 * (k - first_row_epoch) + 1]);
        else if (k >= 2)
          check_word($sformatf("RANGE_TAG_CYCLES of epoch %0d, counting on from epoch %0d", k, k - 1),
                     tag_cycles[k], tag_cycles[k - 1] + 32'(epoch_edge[k] - epoch_edge[k - 1]));
      end else begin
        check_word("RANGE_TAG_COUNT after the slew", data, 32'(k));
        check_word("RANGE_TAG_CYCLES after epoch_in in the tag edge", tag_cycles[k],
                   32'(epoch_edge[k] - (collision_edge + 3) - 1));
        steps = steps_for_ticks(tag_phase[k - 1], NOMINAL_CODE_FREQ, HALF_CHIPS + 100);
        if (epoch_edge[k] - epoch_edge[k - 1] != 2 * steps)
          fail($sformatf("slewed epoch came %0d cycles after the previous one, expected %0d",
                         epoch_edge[k] - epoch_edge[k - 1], 2 * steps));
        check_word("RANGE_TAG_PHASE after the slew", tag_phase[k], tag_phase[k - 1] + 32'(steps) * NOMINAL_CODE_FREQ);
      end

      // tx code on the DAC for the two code selections, one epoch_out after the write
      if (k == 1)
        reg_write(REG_CODE_SELECT, gold_case[2]);
      if (k == 3)
        reg_write(REG_CODE_SELECT, gold_case[2 + 1 + 2 * int'(gold_case[1])]);
      if (k == epochs + 1)
        reg_write(REG_CODE_SLEW, 32'd100);
    end

    // A soft reset that takes effect at the sample-phase edge of the shift,
    // W = S(e'): the tags load at W + 1 and dp_rst_n falls at W + 2, the edge
    // that would set epoch_tag. From that edge no datapath event sets its
    // bit, so with every interrupt enabled status_irq stays low, IRQ_PENDING
    // reads 0 and so do the tags. A first soft reset gives a known lock.
    step("soft reset at S(e')");
    calibrate_write_delay();
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    soft_reset_at(edge_number + 700);
    wait_cycles(20);
    wait_lock(400, "lock before the soft reset at S(e')");
    tag_edge = lock_rise_edge + 2 * longint'(range_case[2 + 1]);
    clear_irqs();
    wait_until_edge(tag_edge - 800);
    zeros = dac_zero_starts;
    mark  = irq_rises;
    soft_reset_at(tag_edge - 1);
    wait_cycles(20);
    note($sformatf("soft reset at S(e') = edge %0d: status_irq rose %0d times by W + 20", tag_edge - 1,
                   irq_rises - mark));
    if (irq_rises != mark)
      fail($sformatf("soft reset at S(e'): status_irq rose %0d times by W + 20, expected none", irq_rises - mark));
    wait_lock(400, "lock after the soft reset at S(e')");
    check_reset_at_pins(zeros, tag_edge + 1, "soft reset at S(e')");
    if (!sample_phase_edge(tag_edge - 1))
      fail("bench timing: the soft reset at S(e') took effect at an off-phase edge");
    expect_reg(REG_IRQ_PENDING, 32'h0, 32'hFFFF_FFFF, "IRQ_PENDING after a soft reset at S(e')");
    expect_reg(REG_RANGE_TAG_COUNT, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_COUNT after a soft reset at S(e')");
    expect_reg(REG_RANGE_TAG_CYCLES, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_CYCLES after a soft reset at S(e')");
    expect_reg(REG_RANGE_TAG_PHASE, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_PHASE after a soft reset at S(e')");

    // A datapath reset that starts in the edge that loads the tags clears
    // them and drops their epoch_tag.
    step("soft reset in the tag edge");
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    soft_reset_at(edge_number + 700);
    wait_cycles(20);
    wait_lock(400, "lock after soft reset");
    tag_edge = lock_rise_edge + 2 * longint'(range_case[2 + 1]);
    clear_irqs();
    wait_until_edge(tag_edge - 800);
    zeros = dac_zero_starts;
    soft_reset_at(tag_edge - 2);
    wait_cycles(20);
    wait_lock(400, "lock after the soft reset in the tag edge");
    check_reset_at_pins(zeros, tag_edge, "soft reset in the tag edge");
    expect_reg(REG_IRQ_PENDING, 32'h0, IRQ_EPOCH_TAG, "epoch_tag after a reset in the tag edge");
    expect_reg(REG_RANGE_TAG_COUNT, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_COUNT after a reset in the tag edge");
    expect_reg(REG_RANGE_TAG_CYCLES, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_CYCLES after a reset in the tag edge");
    expect_reg(REG_RANGE_TAG_PHASE, 32'h0, 32'hFFFF_FFFF, "RANGE_TAG_PHASE after a reset in the tag edge");

    // dp_rst_n falling after the edge that raises epoch_out, a sample-phase
    // edge, and after the edge that follows it: the pulse keeps both cycles
    // and the pins clear at the next sample-phase edge
    step("soft reset during an epoch_out pulse");
    for (int late = 0; late < 2; late++) begin
      wait_lock(400, "lock before the reset in a pulse");
      tag_edge = lock_rise_edge + 2 * longint'(range_case[2 + 1]);
      wait_until_edge(tag_edge - 800);
      zeros = dac_zero_starts;
      mark  = epoch_out_rises;
      soft_reset_at(tag_edge + 3 + late - 2);
      wait_cycles(20);
      if (epoch_out_rises != mark + 1 || epoch_out_edge != tag_edge + 3 || !epoch_at(tag_edge + 4))
        fail($sformatf("epoch_out with dp_rst_n falling after edge P + %0d of its pulse: high after edges %0b%0b%0b%0b from P - 1, expected 0110",
                       late, epoch_at(tag_edge + 2), epoch_at(tag_edge + 3), epoch_at(tag_edge + 4), epoch_at(tag_edge + 5)));
      check_reset_at_pins(zeros, tag_edge + 3 + late, $sformatf("soft reset after edge P + %0d of an epoch_out pulse", late));
    end

    // A slew of 100 delays the next epoch by exactly 100 ticks, whether its
    // write lands on a sample-phase edge or between two. The write reaches
    // the register write_delay edges after SPI edge 56.
    step("slews written on both sample edges");
    clear_irqs();
    mark = irq_rises;
    wait_irq_since(mark, 14000, tag_edge, "first epoch_tag after the reset");
    if (tag_edge < 0)
      return;
    reg_read(REG_RANGE_TAG_PHASE, phase_before);
    for (int parity = 0; parity < 2; parity++) begin
      clear_irqs(IRQ_EPOCH_TAG);
      mark   = irq_rises;
      commit = edge_number + 600;
      if ((commit + write_delay - tag_edge) % 2 != parity)
        commit++;
      write_at_edge(REG_CODE_SLEW, 32'd100, commit);
      wait_irq_since(mark, 14000, next_edge, "epoch_tag after the slew");
      if (next_edge < 0)
        return;
      steps = steps_for_ticks(phase_before, NOMINAL_CODE_FREQ, HALF_CHIPS + 100);
      where = (parity == 0) ? "on a sample-phase edge" : "between sample-phase edges";
      if (next_edge - tag_edge != 2 * steps)
        fail($sformatf("epoch after a slew written %s came %0d cycles after the previous one, expected %0d",
                       where, next_edge - tag_edge, 2 * steps));
      reg_read(REG_RANGE_TAG_PHASE, phase_after);
      check_word($sformatf("RANGE_TAG_PHASE after a slew written %s", where), phase_after,
                 phase_before + 32'(steps) * NOMINAL_CODE_FREQ);
      tag_edge     = next_edge;
      phase_before = phase_after;
    end

    // epoch_in high from the first cycle after rst_n ends
    // epoch_in across the end of a datapath reset, at one code tick per sample
    step("epoch_in across a reset");
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
    for (int by_rst_n = 0; by_rst_n < 2; by_rst_n++)
      for (int held = 1; held >= 0; held--)
        epoch_in_around_reset(by_rst_n, held);
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: acquisition
  // ===========================================================================

  int     irq_handled = 0;
  longint last_epoch  = -1;
  longint prev_epoch  = -1;
  logic [31:0] last_tag_count = 0;
  logic [31:0] last_tag_cycles = 0;
  logic [31:0] last_tag_phase = 0;
  bit     tags_valid  = 1'b0;
  bit     serve_epochs = 1'b1;
  bit     phase_checks = 1'b1;
  bit     phase_valid = 1'b0;
  logic [31:0] tag_freq = NOMINAL_CODE_FREQ;

  // Serve one status_irq rise: read and clear the pending bits and, on an
  // epoch, read the range tags and check that they continue
  task automatic serve_irq(input int timeout_cycles, output logic [31:0] bits, output longint event_edge);
    logic [31:0] count;
    logic [31:0] cycles;
    logic [31:0] phase;
    longint      steps;
    int          waited;
    waited = 0;
    while (irq_rises == irq_handled && waited < timeout_cycles) begin
      @(tick);
      waited++;
    end
    bits = 0;
    event_edge = -1;
    if (irq_rises == irq_handled) begin
      fail($sformatf("no interrupt within %0d cycles", timeout_cycles));
      return;
    end
    irq_handled = irq_rises;
    event_edge  = irq_rise_edge - 1;
    reg_read(REG_IRQ_PENDING, bits);
    reg_write(REG_IRQ_PENDING, bits);
    if (bits[8] && serve_epochs) begin
      prev_epoch = last_epoch;
      last_epoch = event_edge;
      reg_read(REG_RANGE_TAG_COUNT, count);
      reg_read(REG_RANGE_TAG_CYCLES, cycles);
      reg_read(REG_RANGE_TAG_PHASE, phase);
      if (tags_valid && (bits & ~IRQ_EPOCH_TAG & IRQ_ALL) == 0) begin
        steps = (last_epoch - prev_epoch) / 2;
        check_word("RANGE_TAG_COUNT continues", count, last_tag_count + 1);
        check_word("RANGE_TAG_CYCLES continues", cycles, last_tag_cycles + 32'(last_epoch - prev_epoch));
        if (phase_valid && phase_checks)
          check_word("RANGE_TAG_PHASE continues", phase, last_tag_phase + 32'(steps) * tag_freq);
      end
      tags_valid      = (bits & ~IRQ_EPOCH_TAG & IRQ_ALL) == 0;
      phase_valid     = tags_valid;
      last_tag_count  = count;
      last_tag_cycles = cycles;
      last_tag_phase  = phase;
    end
  endtask

  task automatic wait_epoch(input int timeout_cycles);
    logic [31:0] bits;
    longint      event_edge;
    bits = 0;
    while (!bits[8] && errors < 50) begin
      serve_irq(timeout_cycles, bits, event_edge);
      if (event_edge < 0)
        return;
    end
  endtask

  // a write that must complete 1000 to 3000 samples after the last epoch
  task automatic write_after_epoch(input logic [14:0] address, input logic [31:0] data);
    if (edge_number < last_epoch + 2200)
      wait_until_edge(last_epoch + 2200);
    reg_write(address, data);
    if (spi_commit_edge - last_epoch < 2000 || spi_commit_edge - last_epoch > 6000)
      fail($sformatf("bench timing: write completed %0d samples after the epoch", (spi_commit_edge - last_epoch) / 2));
  endtask

  task automatic check_search(input int case_number, input string what);
    logic [31:0] phase;
    logic [31:0] value;
    logic [31:0] count;
    int          cases;
    int          rows;
    int          base;
    int          matched;
    bit          expected_found;
    cases = int'(acq_case[0]);
    rows  = int'(acq_case[1]);
    reg_read(REG_SEARCH_PEAK_PHASE, phase);
    reg_read(REG_SEARCH_PEAK_VALUE, value);
    reg_read(REG_SEARCH_DWELLS, count);
    note($sformatf("%s: peak phase %0d value %0d dwells %0d", what, phase, value, count));
    expected_found = 1'b0;
    matched = 999;
    for (int r = 0; r < rows; r++) begin
      base = 3 + 6 * cases + 6 * r;
      if (int'(acq_case[base]) != case_number || int'(acq_case[base + 1]) != correlators)
        continue;
      if (acq_case[base + 2] == 0) begin
        expected_found = 1'b1;
        check_word($sformatf("%s SEARCH_PEAK_PHASE", what), phase, acq_case[base + 3]);
        check_word($sformatf("%s SEARCH_PEAK_VALUE", what), value, acq_case[base + 4]);
        check_word($sformatf("%s SEARCH_DWELLS", what), count, acq_case[base + 5]);
      end
      if (phase == acq_case[base + 3] && value == acq_case[base + 4] && count == acq_case[base + 5] && matched == 999)
        matched = int'(signed'(acq_case[base + 2]));
    end
    if (!expected_found)
      fail($sformatf("no expected row for case %0d with %0d correlators", case_number, correlators));
    if (matched != 0 && matched != 999)
      note($sformatf("%s matches the model with the ADC-to-correlator alignment %0d samples off", what, matched));
    if (matched == 999)
      for (int r = 0; r < rows; r++) begin
        base = 3 + 6 * cases + 6 * r;
        if (int'(acq_case[base]) == case_number && int'(acq_case[base + 1]) == correlators)
          note($sformatf("model with alignment %0d samples off: peak phase %0d value %0d", int'(signed'(acq_case[base + 2])),
                         acq_case[base + 3], acq_case[base + 4]));
      end
  endtask

  // One search started after an epoch, timed from the epoch that starts it
  // to the edge that sets search_done
  task automatic timed_search(input logic [31:0] control, input bit restart_check, output longint duration,
                              output logic [31:0] phase, output logic [31:0] value);
    logic [31:0] bits;
    longint      start_epoch;
    longint      done_edge;
    wait_epoch(14000);
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | control);
    wait_epoch(9000);
    start_epoch  = last_epoch;
    serve_epochs = 1'b0;
    tags_valid   = 1'b0;
    reg_write(REG_IRQ_ENABLE, IRQ_SEARCH_DONE);
    if (restart_check) begin
      // a start while the search runs is ignored, and its fields are kept
      reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | 32'd96);
      expect_reg(REG_SEARCH_CONTROL, 32'd96, 32'hFFFF_FFFF, "SEARCH_CONTROL written during a search");
    end
    bits      = 0;
    done_edge = -1;
    while (!bits[1] && errors < 50)
      serve_irq(80000, bits, done_edge);
    duration = done_edge - start_epoch;
    reg_read(REG_SEARCH_PEAK_PHASE, phase);
    reg_read(REG_SEARCH_PEAK_VALUE, value);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG | IRQ_SEARCH_DONE);
    clear_irqs();
    irq_handled  = irq_rises;
    serve_epochs = 1'b1;
  endtask

  // Largest code sum over a window of consecutive half chips
  function automatic int window_imbalance(input int length);
    int largest;
    int sum;
    largest = 0;
    for (int start = 0; start < HALF_CHIPS; start++) begin
      sum = 0;
      for (int k = 0; k < length; k++)
        sum += code_chips[((start + k) % HALF_CHIPS) / 2] ? -1 : 1;
      if (sum > largest || -sum > largest)
        largest = (sum < 0) ? -sum : sum;
    end
    return largest;
  endfunction

  task automatic run_acquisition();
    logic [31:0] bits;
    logic [31:0] phase;
    logic [31:0] value;
    logic [31:0] doubled;
    longint      event_edge;
    longint      duration [0:1];
    longint      single;
    int          cases;
    int          imbalance;
    int          wiped;

    watchdog_us = 4500.0;
    cases = int'(acq_case[0]);
    bring_up(SOURCE_STREAM);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG | IRQ_SEARCH_DONE);
    clear_irqs();
    irq_handled = irq_rises;

    // case 0: two passes, started after the first epoch
    step("search case 0");
    wait_epoch(14000);
    write_after_epoch(REG_SEARCH_CONTROL, acq_case[3 + 1] | 32'h8000_0000);
    bits = 0;
    while (!bits[1] && errors < 50)
      serve_irq(60000, bits, event_edge);
    check_search(0, "case 0");

    // case 1: slewed by 701 half-chips, peak in the last dwell
    step("search case 1");
    wait_epoch(14000);
    write_after_epoch(REG_CODE_SLEW, acq_case[3 + 6 + 2]);
    phase_valid = 1'b0;
    wait_epoch(16000);
    write_after_epoch(REG_SEARCH_CONTROL, acq_case[3 + 6 + 1] | 32'h8000_0000);
    bits = 0;
    while (!bits[1] && errors < 50)
      serve_irq(60000, bits, event_edge);
    check_search(1, "case 1");

    // the correlators' rate from two searches of zeros with dwells of 64 and 128
    // samples at one code tick per sample; zeros also show that the first pass
    // writes over the sums of earlier searches
    step("correlator rate");
    sample_source = SOURCE_ZERO;
    wait_epoch(14000);
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
    phase_valid = 1'b0;
    tag_freq    = FASTEST_CODE_FREQ;
    timed_search(32'd64, 1'b1, duration[0], phase, value);
    check_word("SEARCH_PEAK_VALUE of a search over zeros", value, 32'h0);
    check_word("SEARCH_PEAK_PHASE of a search over zeros", phase, 32'h0);
    expect_reg(REG_SEARCH_DWELLS, 32'(dwells), 32'hFFFF_FFFF, "SEARCH_DWELLS");

    // soft reset in the middle of a search over random samples; the code NCO
    // then restarts at one tick per sample, so the prompt position of sample n is n
    step("soft reset in mid-search");
    sample_source = SOURCE_RANDOM;
    wait_epoch(9000);
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | 32'd128);
    wait_cycles(6000);
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS shows the search busy");
    reg_write(REG_SOFT_RESET, 32'h1);
    while (status_lock === 1'b1)
      @(tick);
    sample_source    = SOURCE_ZERO;
    stream_locked    = 1'b0;
    stream_wait_lock = 1'b1;
    wait_lock(400, "lock after the soft reset");
    expect_reg(REG_STATUS, 32'h0, 32'h2, "STATUS after a soft reset in mid-search");
    clear_irqs();
    irq_handled = irq_rises;
    tags_valid  = 1'b0;
    phase_valid = 1'b0;
    step("correlator rate");
    timed_search(32'd128, 1'b0, duration[1], phase, value);
    check_word("SEARCH_PEAK_VALUE of a search over zeros after an interrupted search", value, 32'h0);
    check_word("SEARCH_PEAK_PHASE of a search over zeros after an interrupted search", phase, 32'h0);

    // A constant input despreads to its wiped value times the code sum over
    // the dwell, at most the imbalance of 64 consecutive half chips. A
    // correlator whose chip does not follow the code would sum the whole dwell.
    step("constant input");
    sample_source = SOURCE_CONSTANT;
    constant_word = {10'd400, 10'd0};
    wiped         = (400 * cos_table[0]) >>> 10;
    imbalance     = window_imbalance(64);
    timed_search(32'd64, 1'b0, single, phase, value);
    note($sformatf("constant input: peak phase %0d value %0d, code imbalance at most %0d", phase, value, imbalance));
    if (value == 0 || value > 32'(wiped * imbalance) || value % wiped != 0)
      fail($sformatf("SEARCH_PEAK_VALUE %0d of a constant input is not a multiple of %0d up to %0d",
                     value, wiped, wiped * imbalance));

    // the same coded signal summed over one and two passes, on an odd phase
    step("one and two passes");
    signal_fast   = 1'b1;
    signal_delay  = (dwells / 2) * correlators + correlators - 7;
    signal_noise  = 0;
    sample_source = SOURCE_SIGNAL;
    timed_search(32'd64, 1'b0, single, phase, value);
    check_word("SEARCH_PEAK_PHASE over one pass", phase, 32'(signal_delay));
    timed_search(32'h0001_0040, 1'b0, single, phase, doubled);
    check_word("SEARCH_PEAK_PHASE over two passes", phase, 32'(signal_delay));
    check_word("SEARCH_PEAK_VALUE over two passes", doubled, 2 * value);
    sample_source = SOURCE_ZERO;
    $display("FIGURE correlator_cycles_per_sample %0.4f", real'(duration[1] - duration[0]) / real'(64 * dwells));
    $display("FIGURE search_dwells %0d", dwells);
    $display("FIGURE correlators %0d", correlators);
  endtask

  // ===========================================================================
  // Run: tracking
  // ===========================================================================

  task automatic read_dumps(output int value [0:5], output real early, output real prompt, output real late,
                            output real angle);
    real part [0:5];
    for (int r = 0; r < 6; r++) begin
      reg_read(REG_TRACK_E_I + 15'(r), value[r]);
      part[r] = real'(value[r]);
    end
    early  = $sqrt(part[0] * part[0] + part[1] * part[1]);
    prompt = $sqrt(part[2] * part[2] + part[3] * part[3]);
    late   = $sqrt(part[4] * part[4] + part[5] * part[5]);
    angle  = $atan2(part[3], part[2]);
    note($sformatf("dumps E %0.0f P %0.0f L %0.0f, prompt angle %0.3f rad", early, prompt, late, angle));
  endtask

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Tracking sums over samples first to last since the lock, with the rx NCO
  // at freq from S(0) and the code NCO at code_freq: sample n is rotated by
  // (n - 1) * freq and meets early G(n + 1), prompt G(n + 1) - 1, late G(n + 1) - 2.
  function automatic void expected_dumps(input longint first, input longint last, input logic [31:0] freq,
                                         input logic [31:0] code_freq, output int sums [0:5]);
    logic [19:0] word;
    logic [31:0] phase;
    logic [63:0] ticks;
    int          sample_i;
    int          sample_q;
    int          wiped_i;
    int          wiped_q;
    int          position;
    bit          chip;
    for (int r = 0; r < 6; r++)
      sums[r] = 0;
    for (longint n = first; n <= last; n++) begin
      word     = sent_samples[int'((stream_origin + n) % SENT)];
      sample_i = int'(signed'(word[19:10]));
      sample_q = int'(signed'(word[9:0]));
      phase    = (n == 0) ? 32'h0 : 32'(n - 1) * freq;
      wiped_i  = (sample_i * cos_table[phase[31:26]] + sample_q * sin_table[phase[31:26]]) >>> 10;
      wiped_q  = (sample_q * cos_table[phase[31:26]] - sample_i * sin_table[phase[31:26]]) >>> 10;
      ticks    = (64'(n) + 64'd2) * 64'(code_freq);
      for (int tap = 0; tap < 3; tap++) begin
        position = (int'(ticks[63:32] % HALF_CHIPS) - tap + HALF_CHIPS) % HALF_CHIPS;
        chip     = code_chips[position / 2];
        sums[2 * tap]     += chip ? -wiped_i : wiped_i;
        sums[2 * tap + 1] += chip ? -wiped_q : wiped_q;
      end
    end
  endfunction

  task automatic run_tracking();
    int          value [0:5];
    int          sums [0:5];
    int          carrier_error;
    int          carrier_integral;
    int          code_error;
    int          code_integral;
    real         early;
    real         prompt;
    real         late;
    real         angle;
    real         full;
    logic [31:0] expected;

    watchdog_us = 1400.0;
    make_code(10'h3FF);
    signal_amplitude  = 150;
    signal_noise      = 40;
    signal_delay      = 0;
    signal_carrier_hz = 0.0;
    signal_phase_rad  = 0.6;
    full = 5000.0 * 150.0 * 127.0 / 1024.0;

    // Released in strobe phase 1, so the datapath leaves reset on a converter
    // edge and sample 0, which meets the prompt and late taps at their reset
    // value, is summed an odd number of cycles after the release.
    bring_up(SOURCE_SIGNAL, 100.0, 1);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    clear_irqs();
    irq_handled = irq_rises;

    // first period after the reset, samples 0 to 4997
    step("first period");
    wait_epoch(14000);
    read_dumps(value, early, prompt, late, angle);
    expected_dumps(0, 4997, 32'h0, NOMINAL_CODE_FREQ, sums);
    for (int r = 0; r < 6; r++)
      check_word($sformatf("TRACK register %0d of the first period", r), value[r], sums[r]);

    // open loops: the signal 0.1 half chip ahead of the prompt, 0.6 rad ahead of the rx NCO
    step("open loops");
    wait_epoch(14000);
    read_dumps(value, early, prompt, late, angle);
    expected_dumps(4998, 9997, 32'h0, NOMINAL_CODE_FREQ, sums);
    for (int r = 0; r < 6; r++)
      check_word($sformatf("TRACK register %0d of the second period", r), value[r], sums[r]);
    if (prompt < 0.85 * full || prompt > 1.02 * full)
      fail($sformatf("prompt magnitude %0.0f, expected about %0.0f", prompt, 0.95 * full));
    if (angle < 0.5 || angle > 0.7)
      fail($sformatf("prompt angle %0.3f rad, expected 0.6", angle));
    if (early < 0.48 * prompt || early > 0.68 * prompt || late < 0.38 * prompt || late > 0.58 * prompt || late >= early)
      fail($sformatf("early %0.0f and late %0.0f do not match a signal 0.1 half chip ahead of the prompt %0.0f",
                     early, late, prompt));

    // A rotating rx NCO from S(0): RX_NCO_FREQ written before a soft reset
    // applies from the first sample after the lock, without nco_step.
    step("rotating NCO");
    signal_carrier_hz = 100.05e3;
    reg_write(REG_RX_NCO_FREQ, 32'h0083_126F);
    reg_write(REG_SOFT_RESET, 32'h1);
    while (status_lock === 1'b1)
      @(tick);
    stream_locked    = 1'b0;
    stream_wait_lock = 1'b1;
    wait_lock(400, "lock after the soft reset");
    clear_irqs();
    irq_handled = irq_rises;
    tags_valid  = 1'b0;
    wait_epoch(14000);
    wait_epoch(14000);
    read_dumps(value, early, prompt, late, angle);
    expected_dumps(4998, 9997, 32'h0083_126F, NOMINAL_CODE_FREQ, sums);
    for (int r = 0; r < 6; r++)
      check_word($sformatf("TRACK register %0d with the NCO turning", r), value[r], sums[r]);
    wait_epoch(14000);
    read_dumps(value, early, prompt, late, angle);
    expected_dumps(9998, 14997, 32'h0083_126F, NOMINAL_CODE_FREQ, sums);
    for (int r = 0; r < 6; r++)
      check_word($sformatf("TRACK register %0d of the third period", r), value[r], sums[r]);
    irq_pending_expect(32'h0, IRQ_NCO_STEP, "RX_NCO_FREQ applied after a reset");

    // carrier loop: each dump adds e >>> k2 to I and sets C = I + (e >>> k1)
    step("carrier loop");
    reg_write(REG_CARRIER_GAINS, 32'h0000_0703);
    reg_write(REG_CODE_GAINS, 32'h0000_0904);
    reg_write(REG_CONTROL, CARRIER_LOOP_EN);
    carrier_integral = 0;
    code_integral    = 0;
    for (int d = 0; d < 6; d++) begin
      if (d == 3) begin
        step("code loop");
        reg_write(REG_CONTROL, CARRIER_LOOP_EN | CODE_LOOP_EN);
        phase_checks = 1'b0;
      end
      wait_epoch(14000);
      read_dumps(value, early, prompt, late, angle);
      carrier_error = (value[2] >= 0) ? value[3] : -value[3];
      carrier_integral += carrier_error >>> 7;
      expected = 32'h0083_126F + carrier_integral + (carrier_error >>> 3);
      expect_reg(REG_CARRIER_FREQ, expected, 32'hFFFF_FFFF, $sformatf("CARRIER_FREQ after loop dump %0d", d));
      if (d >= 3) begin
        code_error = absolute(value[0]) + absolute(value[1]) - absolute(value[4]) - absolute(value[5]);
        code_integral += code_error >>> 9;
        expected = NOMINAL_CODE_FREQ + code_integral + (code_error >>> 4);
        expect_reg(REG_CODE_FREQ, expected, 32'hFFFF_FFFF, $sformatf("CODE_FREQ after loop dump %0d", d));
      end
    end
    print_figures_common();
  endtask

  // ===========================================================================
  // Frame buffers
  // ===========================================================================

  logic [31:0] tx_words [0:3][0:15];

  function automatic logic [14:0] tx_address(input int side, input int word);
    return (side == 0 ? TXFB0_BASE : TXFB1_BASE) + 15'(word);
  endfunction

  function automatic logic [14:0] rx_address(input int side, input int word);
    return (side == 0 ? RXFB0_BASE : RXFB1_BASE) + 15'(word);
  endfunction

  task automatic write_tx(input int side, input int first, input int count, input int copy);
    for (int w = first; w < first + count; w++) begin
      tx_words[copy][w] = $urandom;
      reg_write(tx_address(side, w), tx_words[copy][w]);
    end
  endtask

  task automatic expect_rx(input int side, input int first, input int count, input int copy, input string what);
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int w = first; w < first + count; w++) begin
      reg_read(rx_address(side, w), data);
      if (data != tx_words[copy][w]) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("%s: RXFB%0d word %0d is 0x%08h, expected 0x%08h", what, side, w, data, tx_words[copy][w]));
      end
    end
    if (wrong > 2)
      fail($sformatf("%s: %0d words of RXFB%0d differ", what, wrong, side));
  endtask

  // Offset at which RX words hold a window of zeros, one TX frame, then zeros;
  // -999 when none does
  function automatic int stream_window(input logic [31:0] rx [0:15], input int words, input int copy, input int frame_words);
    int  bits;
    int  frame_bits;
    int  position;
    bit  expected;
    bit  match;
    bits       = 32 * words;
    frame_bits = 32 * frame_words;
    for (int offset = -bits + 8; offset < frame_bits - 8; offset++) begin
      match = 1'b1;
      for (int b = 0; b < bits && match; b++) begin
        position = b + offset;
        expected = (position >= 0 && position < frame_bits) ? tx_words[copy][position / 32][position % 32] : 1'b0;
        if (rx[b / 32][b % 32] != expected)
          match = 1'b0;
      end
      if (match)
        return offset;
    end
    return -999;
  endfunction

  // ===========================================================================
  // Decoder reference
  // ===========================================================================

  // Symbol pairs from a datapath reset on, and the bits that the tracebacks
  // deliver from them
  localparam int          TRACE_STEPS       = 512;
  localparam int          TRACE_FRAME_WORDS = 6;
  localparam int          TRACE_ERASURES    = 6;
  localparam logic [63:0] TRACE_PATTERN     = 64'h6D2B_79F0_C4A3_158E;

  int          trace_symbol   [0:TRACE_STEPS-1][0:1];
  logic [63:0] trace_decision [0:TRACE_STEPS-1];
  bit          trace_bit      [0:TRACE_STEPS-1];

  function automatic int symbol_cost(input int symbol, input bit code_bit);
    if (code_bit)
      return (symbol > 0) ? symbol : 0;
    return (symbol < 0) ? -symbol : 0;
  endfunction

  function automatic int branch_cost(input int step, input bit input_bit, input logic [5:0] predecessor);
    logic [6:0] coded;
    coded = {input_bit, predecessor};
    return symbol_cost(trace_symbol[step][0], ^(coded & 7'o171)) + symbol_cost(trace_symbol[step][1], ^(coded & 7'o133));
  endfunction

  // loopback pair of an encoder bit, the encoder state moved on
  task automatic encode_pair(input int step, input bit data_bit, inout logic [5:0] state);
    logic [6:0] coded;
    coded = {data_bit, state};
    trace_symbol[step][0] = ^(coded & 7'o171) ? -7 : 7;
    trace_symbol[step][1] = ^(coded & 7'o133) ? -7 : 7;
    state = coded[6:1];
  endtask

  // path metrics and decisions of every step, then the tracebacks that end
  // in the given step or before it
  function automatic void trace_decode(input int last_step);
    logic [7:0] metric      [0:63];
    logic [7:0] next_metric [0:63];
    logic [7:0] cost0;
    logic [7:0] cost1;
    logic [7:0] difference;
    logic [5:0] state;
    int         predecessor;

    for (int s = 0; s < 64; s++)
      metric[s] = (s == 0) ? 8'd0 : 8'd16;
    for (int n = 0; n <= last_step; n++) begin
      for (int s = 0; s < 64; s++) begin
        predecessor = 2 * (s % 32);
        cost0       = metric[predecessor] + 8'(branch_cost(n, s / 32 == 1, 6'(predecessor)));
        cost1       = metric[predecessor + 1] + 8'(branch_cost(n, s / 32 == 1, 6'(predecessor + 1)));
        difference  = cost1 - cost0;
        trace_decision[n][s] = difference[7];
        next_metric[s]       = difference[7] ? cost1 : cost0;
      end
      metric = next_metric;
    end

    for (int n = 95; n <= last_step; n += 32) begin
      state = 6'd0;
      for (int m = n; m >= n - 95; m--) begin
        if (m <= n - 64)
          trace_bit[m] = state[5];
        state = {state[4:0], trace_decision[m][state]};
      end
    end
  endfunction

  // ===========================================================================
  // Tracking pair after loopback
  // ===========================================================================

  // Pairs accepted since the datapath reset, read with the decoder stopped:
  // DECODED_BITS lags them by 127
  task automatic accepted_pairs(output longint pairs);
    logic [31:0] data;
    reg_read(REG_DECODED_BITS, data);
    pairs = longint'(data) + 127;
  endtask

  // Soft reset at an edge W with (W - anchor) mod 4 = phase, anchor being a
  // converter edge, so that the lock and the loopback pairs fall the same
  // way after every reset of that phase
  task automatic decoder_reset(input longint anchor, input int phase);
    longint reset_edge;
    reset_edge = edge_number + 700;
    while ((reset_edge - anchor) % 4 != phase)
      reset_edge++;
    soft_reset_relock(reset_edge);
  endtask

  // CONTROL written to take effect at edge C, counted from the lock
  task automatic control_at(input logic [31:0] value, input longint from_lock);
    write_at_edge(REG_CONTROL, value, lock_rise_edge + from_lock - write_delay);
  endtask

  // ===========================================================================
  // Run: decoder
  // ===========================================================================

  task automatic run_decoder();
    logic [31:0] data;
    logic [31:0] first_count;
    logic [31:0] second_count;
    longint      first_read;
    longint      second_read;
    longint      ready [0:2];
    int          words;
    int          mark;
    int          tries;
    real         cycles_per_bit;
    logic [6:0]  coded;
    logic [5:0]  encoder_state;
    logic [31:0] expected;
    int          loopback_pairs;
    int          last_step;
    int          frame_bits;
    longint      phase_anchor;
    longint      first_pair;
    longint      pair_edge;
    longint      probe_base;
    int          phase;
    longint      probe [0:3];
    longint      total;
    longint      expected_total;
    int          offset;
    bit          offsets_seen [1:4];

    watchdog_us = 10500.0;
    words = int'(decoder_case[0]);
    bring_up(SOURCE_RANDOM);
    for (int w = 0; w < words; w++) begin
      tx_words[0][w] = decoder_case[2 + w];
      tx_words[1][w] = decoder_case[2 + words + w];
    end

    // loopback without the decoder decodes nothing
    step("decoder off");
    reg_write(REG_FRAME_WORDS, 32'(words));
    reg_write(REG_CONTROL, LOOPBACK);
    for (int w = 0; w < words; w++)
      reg_write(tx_address(0, w), tx_words[0][w]);
    for (int w = 0; w < words; w++)
      reg_write(tx_address(1, w), tx_words[1][w]);
    soft_reset();
    clear_irqs();
    wait_cycles(3000);
    expect_reg(REG_DECODED_BITS, 32'h0, 32'hFFFF_FFFF, "DECODED_BITS with decoder_en low");
    irq_pending_expect(32'h0, IRQ_RX_FRAME_READY, "with decoder_en low");

    // the model's loopback case, in its order
    step("loopback frames");
    reg_write(REG_FRAME_WORDS, 32'(words));
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    for (int w = 0; w < words; w++)
      reg_write(tx_address(0, w), tx_words[0][w]);
    for (int w = 0; w < words; w++)
      reg_write(tx_address(1, w), tx_words[1][w]);
    clear_irqs();
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    tries = 0;
    data  = 0;
    while (data < 32'd512 && tries < 12) begin
      reg_read(REG_DECODED_BITS, data);
      tries++;
    end
    if (data < 32'd512)
      fail($sformatf("DECODED_BITS reached only %0d", data));
    for (int side = 0; side < 2; side++) begin
      for (int w = 0; w < words; w++)
        tx_words[side][w] = decoder_case[2 + 2 * words + side * words + w];
      expect_rx(side, 0, words, side, "model loopback case");
    end
    irq_pending_expect(IRQ_RX_FRAME_READY | IRQ_TX_FRAME_DONE | IRQ_TX_UNDERRUN | IRQ_RX_OVERFLOW, 32'h0,
                       "after two frames with one commit");
    expect_reg(REG_STATUS, 32'h40, 32'h160, "STATUS with RXFB0 handed to software and full");

    // the side held by software stays as it is while the decoder overflows
    wait_cycles(4000);
    expect_reg(rx_address(0, 0), tx_words[0][0], 32'hFFFF_FFFF, "RXFB0 word 0 held by software during the overflow");
    expect_reg(rx_address(1, 7), tx_words[1][7], 32'hFFFF_FFFF, "RXFB1 word 7 full during the overflow");

    // full rate: three frame hand-offs 16 words apart
    step("decoder rate");
    reg_write(REG_FRAME_WORDS, 32'd16);
    reg_write(REG_IRQ_ENABLE, IRQ_RX_FRAME_READY);
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    clear_irqs();
    for (int f = 0; f < 3; f++) begin
      mark = irq_rises;
      wait_irq_since(mark, 6000, ready[f], "rx_frame_ready");
      if (ready[f] < 0)
        return;
      if (f == 0) begin
        first_read = edge_number;
        reg_read(REG_DECODED_BITS, first_count);
      end
      if (f < 2) begin
        clear_irqs(IRQ_RX_FRAME_READY);
        reg_write(REG_RX_RELEASE, 32'h1);
      end
    end
    second_read = edge_number;
    reg_read(REG_DECODED_BITS, second_count);
    cycles_per_bit = real'(ready[2] - ready[0]) / real'(2 * 16 * 32);
    note($sformatf("frames ready at edges %0d, %0d, %0d", ready[0], ready[1], ready[2]));
    if (ready[1] - ready[0] != 16 * 32 * 4 || ready[2] - ready[1] != 16 * 32 * 4)
      fail($sformatf("frames of 512 bits handed over %0d and %0d cycles apart, expected 2048",
                     ready[1] - ready[0], ready[2] - ready[1]));
    if (magnitude(real'(second_count - first_count) - real'(second_read - first_read) / 4.0) > 4.0)
      fail($sformatf("DECODED_BITS rose by %0d over %0d cycles", second_count - first_count, second_read - first_read));
    $display("FIGURE decoder_cycles_per_bit %0.4f", cycles_per_bit);

    // Soft symbols from the tracking channel, one per code period at one code
    // tick per sample. The seven pairs carry bit 1 and six 0 bits, coded, with
    // weak symbols: -1 or +1 for the generator 171 bit and 0, which favours
    // neither bit, for the 133 bit. Only the sent path costs nothing, so it is
    // decoded, and the loopback encoder's zero frame then pushes it out.
    // Amplitudes -100 and +200 give P_I of about -25,600 and +50,000, which
    // SYMBOL_SHIFT 15 turns into -1 and +1.
    step("soft symbols from the tracking channel");
    encoder_state = 0;
    for (int b = 0; b < 7; b++) begin
      coded = {b == 0, encoder_state[5:0]};
      data_amplitude[2 * b]     = ^(coded & 7'o171) ? -100 : 200;
      data_amplitude[2 * b + 1] = 0;
      encoder_state = coded[6:1];
    end
    for (int m = 14; m < $size(data_amplitude); m++)
      data_amplitude[m] = 0;
    signal_fast       = 1'b1;
    signal_data       = 1'b1;
    signal_delay      = 0;
    signal_noise      = 0;
    signal_carrier_hz = 0.0;
    signal_phase_rad  = 0.0;
    sample_source     = SOURCE_SIGNAL;
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
    reg_write(REG_SYMBOL_SHIFT, 32'd15);
    reg_write(REG_FRAME_WORDS, 32'd1024);
    reg_write(REG_CONTROL, DECODER_EN);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    reg_write(REG_SOFT_RESET, 32'h1);
    while (status_lock === 1'b1)
      @(tick);
    stream_locked    = 1'b0;
    stream_wait_lock = 1'b1;
    wait_lock(400, "lock after the soft reset");
    clear_irqs();
    for (int symbol = 0; symbol < 14; symbol++) begin
      mark = irq_rises;
      wait_irq_since(mark, 6000, ready[0], "epoch_tag");
      if (symbol == 13)
        reg_write(REG_CONTROL, DECODER_EN | LOOPBACK);
      clear_irqs(IRQ_EPOCH_TAG);
    end
    wait_cycles(400);
    reg_read(REG_DECODED_BITS, data);
    if (data < 32)
      fail($sformatf("DECODED_BITS %0d after the tracking symbols and the zero frame", data));
    expect_reg(rx_address(0, 0), 32'h0000_0001, 32'hFFFF_FFFF, "RXFB0 word 0 decoded from tracking soft symbols");

    // Loopback pairs (a zero frame, then a frame of ones from TXFB1) take the
    // decoder to some step, and tracking pairs follow: six erasures, which
    // leave all path metrics equal, then pairs of -1 or +1 for generator 171
    // and 0 for generator 133. These keep the metrics equal and send the two
    // states of each butterfly to different predecessors, so survivors never
    // merge and the bits of the checked traceback depend on its start state.
    step("traceback through unmerged survivors");
    for (int m = 0; m < $size(data_amplitude); m++)
      data_amplitude[m] = 0;
    for (int pair = TRACE_ERASURES; 2 * pair < $size(data_amplitude); pair++)
      data_amplitude[2 * pair] = TRACE_PATTERN[pair % 64] ? -100 : 200;
    reg_write(REG_FRAME_WORDS, 32'(TRACE_FRAME_WORDS));
    for (int w = 0; w < TRACE_FRAME_WORDS; w++)
      reg_write(tx_address(1, w), 32'hFFFF_FFFF);
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    reg_write(REG_SOFT_RESET, 32'h1);
    while (status_lock === 1'b1)
      @(tick);
    stream_locked    = 1'b0;
    stream_wait_lock = 1'b1;
    reg_write(REG_TX_COMMIT, 32'h1);
    reg_write(REG_CONTROL, DECODER_EN);
    reg_read(REG_DECODED_BITS, data);
    loopback_pairs = int'(data) + 127;
    last_step      = 95;
    while (last_step < loopback_pairs + TRACE_ERASURES + 63)
      last_step += 32;
    note($sformatf("%0d loopback pairs, traceback from step %0d checked", loopback_pairs, last_step));

    // The traceback before the checked one must end on the ones, and the
    // checked bits must fit the two receive sides.
    frame_bits = 32 * TRACE_FRAME_WORDS;
    if (data == 0 || last_step - 128 < frame_bits || last_step - 64 >= 2 * frame_bits)
      fail($sformatf("bench timing: %0d loopback pairs give no traceback to check", loopback_pairs));
    if (edge_number - lock_rise_edge > 2 * HALF_CHIPS - 700)
      fail("bench timing: the first tracking pair may come before the decoder leaves loopback");

    encoder_state = '0;
    for (int n = 0; n < loopback_pairs; n++)
      encode_pair(n, n >= frame_bits && n < 2 * frame_bits, encoder_state);
    for (int n = loopback_pairs; n <= last_step; n++) begin
      trace_symbol[n][0] = (n - loopback_pairs < TRACE_ERASURES) ? 0 : (TRACE_PATTERN[(n - loopback_pairs) % 64] ? -1 : 1);
      trace_symbol[n][1] = 0;
    end
    trace_decode(last_step);

    clear_irqs();
    for (int symbol = 0; symbol < 2 * (last_step - loopback_pairs + 1); symbol++) begin
      mark = irq_rises;
      wait_irq_since(mark, 6000, ready[0], "epoch_tag");
      if (ready[0] < 0)
        return;
      clear_irqs(IRQ_EPOCH_TAG);
    end
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    wait_cycles(400);
    for (int w = 0; w < (last_step - 63) / 32; w++) begin
      for (int b = 0; b < 32; b++)
        expected[b] = trace_bit[32 * w + b];
      reg_read(rx_address(w / TRACE_FRAME_WORDS, w % TRACE_FRAME_WORDS), data);
      check_word($sformatf("decoded word %0d (RXFB%0d word %0d)", w, w / TRACE_FRAME_WORDS, w % TRACE_FRAME_WORDS),
                 data, expected);
    end
    signal_data   = 1'b0;
    sample_source = SOURCE_RANDOM;

    // Loopback pairs every four cycles, then decoder_en alone written to take
    // effect one edge before the first tracking pair, which then comes 1 to 4
    // cycles after the last loopback pair. At one tick per sample the second
    // tracking epoch follows the first by 2,046 steps, and its pair is
    // presented one edge after its epoch_tag. Probes that stop the decoder a
    // few edges earlier find the last loopback pair. A pair 1 to 3 cycles
    // after an accepted pair is dropped, and the next tracking pair is taken.
    step("tracking pair right after loopback");
    calibrate_write_delay();
    reg_write(REG_FRAME_WORDS, 32'd1024);
    reg_write(REG_IRQ_ENABLE, IRQ_EPOCH_TAG);
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    @(tick);
    while (!conv_edge)
      @(tick);
    phase_anchor = edge_number;
    decoder_reset(phase_anchor, 0);
    clear_irqs();
    mark = irq_rises;
    wait_irq_since(mark, 6000, ready[0], "first epoch_tag");
    first_pair = ready[0] + 2 * HALF_CHIPS + 1 - lock_rise_edge;
    for (int trial = 0; trial < 5; trial++) begin
      // the last trial repeats phase 1 with a slew of one tick, two cycles
      phase      = trial % 4 + trial / 4;
      pair_edge  = first_pair + 2 * (trial / 4);
      probe_base = pair_edge - 1 - 4 * ((pair_edge - 1300) / 4);
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
        decoder_reset(phase_anchor, phase);
        control_at(32'h0, probe_base - k);
        wait_cycles(20);
        accepted_pairs(probe[k]);
      end
      offset = 4;
      for (int k = 3; k >= 1; k--)
        if (probe[k] != probe[0])
          offset = k;
      if (probe[0] - probe[3] > 1 || probe[0] - probe[3] < 0)
        fail($sformatf("loopback pairs %0d, %0d, %0d, %0d with the decoder stopped on four edges in a row",
                       probe[0], probe[1], probe[2], probe[3]));

      reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
      decoder_reset(phase_anchor, phase);
      if (trial == 4)
        reg_write(REG_CODE_SLEW, 32'd1);
      control_at(DECODER_EN, pair_edge - 1);
      wait_until_edge(lock_rise_edge + pair_edge + 4 * HALF_CHIPS + 40);
      reg_write(REG_CONTROL, 32'h0);
      wait_cycles(20);
      accepted_pairs(total);
      expected_total = probe[0] + (pair_edge - 1 - probe_base) / 4 + (offset == 4 ? 2 : 1);
      note($sformatf("reset phase %0d, slew %0d: tracking pair %0d cycles after the last loopback pair, %0d pairs accepted, expected %0d",
                     phase, trial / 4, offset, total, expected_total));
      if (total != expected_total)
        fail($sformatf("tracking pair %0d cycles after a loopback pair: %0d pairs accepted, expected %0d (%s)", offset,
                       total, expected_total, (offset == 4) ? "both tracking pairs taken" : "the first dropped and the second taken"));
      offsets_seen[offset] = 1'b1;
    end
    for (int k = 1; k <= 3; k++)
      if (!offsets_seen[k])
        fail($sformatf("bench timing: no tracking pair came %0d cycles after a loopback pair", k));
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: framebuf
  // ===========================================================================

  task automatic run_framebuf();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rx [0:15];
    longint      ready;
    longint      service;
    int          mark;
    int          offset;
    bit          accepted;

    watchdog_us = 1400.0;
    bring_up(SOURCE_RANDOM);

    // Without a commit every frame ends in an underrun and the modulator
    // keeps TXFB0, checked after two frame ends in a row.
    step("underrun keeps the side");
    reg_write(REG_FRAME_WORDS, 32'd16);
    reg_write(REG_CONTROL, LOOPBACK);
    reg_write(REG_IRQ_ENABLE, IRQ_TX_UNDERRUN);
    soft_reset();
    clear_irqs();
    for (int f = 0; f < 2; f++) begin
      mark = irq_rises;
      wait_irq_since(mark, 3000, ready, "tx_underrun");
      expect_reg(REG_STATUS, 32'h0, 32'h180, "STATUS after an underrun: TXFB0 kept, nothing committed");
      clear_irqs(IRQ_TX_UNDERRUN);
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // After the reset the modulator sends one frame of zeros from its own
    // side, then the committed TXFB1, then zeros again with an underrun;
    // the decoder fills RXFB0 and RXFB1 and overflows.
    step("ping-pong, underrun and overflow");
    reg_write(REG_FRAME_WORDS, 32'd8);
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    write_tx(0, 0, 8, 0);
    write_tx(1, 0, 8, 1);
    expect_reg(tx_address(0, 3), tx_words[0][3], 32'hFFFF_FFFF, "TXFB0 read back over SPI");
    clear_irqs();
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    wait_cycles(4000);
    irq_pending_expect(IRQ_RX_FRAME_READY | IRQ_TX_FRAME_DONE | IRQ_TX_UNDERRUN | IRQ_RX_OVERFLOW, 32'h0,
                       "two frames and one commit");
    expect_reg(REG_STATUS, 32'h40, 32'h160, "STATUS: software holds a full RXFB0, nothing committed");
    for (int w = 0; w < 8; w++)
      tx_words[3][w] = 32'h0;
    expect_rx(0, 0, 8, 3, "zero frame after the reset");
    expect_rx(1, 0, 8, 1, "second frame");

    // receive buffers ignore SPI writes
    reg_write(rx_address(1, 3), ~tx_words[1][3]);
    expect_reg(rx_address(1, 3), tx_words[1][3], 32'hFFFF_FFFF, "RXFB1 word after an SPI write");

    // new frame committed, and RX released once the modulator has taken it
    step("recovery");
    write_tx(0, 0, 8, 2);
    reg_write(REG_IRQ_ENABLE, IRQ_TX_FRAME_DONE);
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_TX_COMMIT, 32'h1);
    wait_irq_since(mark, 3000, ready, "tx_frame_done after a commit");
    reg_write(REG_RX_RELEASE, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(3000);
    expect_reg(REG_STATUS, 32'h60, 32'h60, "STATUS: software holds a full RXFB1");
    irq_pending_expect(IRQ_RX_FRAME_READY | IRQ_TX_FRAME_DONE, 32'h0, "after the release");
    expect_rx(1, 0, 8, 1, "frame kept through the overflow");
    for (int w = 0; w < 8; w++)
      reg_read(rx_address(0, w), rx[w]);
    offset = stream_window(rx, 8, 2, 8);
    if (offset == -999)
      fail($sformatf("RXFB0 after the release is not a window of the sent bits: %08h %08h %08h %08h %08h %08h %08h %08h",
                     rx[0], rx[1], rx[2], rx[3], rx[4], rx[5], rx[6], rx[7]));
    else
      note($sformatf("RXFB0 after the release starts %0d bits into the new frame", offset));

    // sixteen-word frames, served in time, with a read of the side being written
    step("served ping-pong");
    reg_write(REG_FRAME_WORDS, 32'd16);
    write_tx(0, 8, 8, 3);
    for (int w = 0; w < 8; w++)
      tx_words[3][w] = tx_words[2][w];
    for (int w = 8; w < 16; w++)
      tx_words[1][w] = $urandom;
    for (int w = 8; w < 16; w++)
      reg_write(tx_address(1, w), tx_words[1][w]);
    reg_read(rx_address(1, 10), old_word);
    reg_write(REG_IRQ_ENABLE, IRQ_RX_FRAME_READY);
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    clear_irqs();
    mark = irq_rises;
    wait_irq_since(mark, 6000, ready, "first rx_frame_ready");
    if (ready < 0)
      return;
    for (int k = 0; k < 4; k++) begin
      wait_until_edge(ready + k * 2048 + 4);
      service = edge_number;
      reg_write(REG_TX_COMMIT, 32'h1);
      reg_write(REG_RX_RELEASE, 32'h1);
      if (k == 0) begin
        // RXFB1 is being written with frame 1 (TX side 1)
        reg_read(rx_address(1, 10), data);
        new_word = tx_words[1][10];
        accepted = (data == old_word) || (data == new_word);
        if (!accepted)
          fail($sformatf("read of RXFB1 while the decoder writes it gave 0x%08h, neither 0x%08h nor 0x%08h",
                         data, old_word, new_word));
      end else if (k == 3)
        irq_pending_expect(IRQ_RX_FRAME_READY | IRQ_TX_FRAME_DONE, IRQ_RX_OVERFLOW | IRQ_TX_UNDERRUN,
                           "frames served in time");
      else begin
        reg_read(rx_address(k % 2, 5), data);
        check_word($sformatf("RX frame %0d word 5", k), data, tx_words[(k % 2 == 0) ? 3 : 1][5]);
      end
      if (edge_number > service + 2048)
        fail("bench timing: frame service took longer than a frame");
    end
    wait_cycles(5000);
    for (int w = 0; w < 16; w += 3) begin
      reg_read(rx_address(0, w), data);
      check_word($sformatf("RXFB0 word %0d after the served frames", w), data, tx_words[3][w]);
      reg_read(rx_address(1, w), data);
      check_word($sformatf("RXFB1 word %0d after the served frames", w), data, tx_words[1][w]);
    end
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: bist
  // ===========================================================================

  task automatic run_bist();
    logic [31:0] data;
    longint      done_edge;
    longint      bist_start;
    int          mark;
    int          falls;
    int          zeros;
    longint      reset_fall;

    watchdog_us = 3000.0;
    bring_up(SOURCE_RANDOM);
    calibrate_write_delay();

    // full traffic: search, loopback, transmitter and SPI
    step("traffic");
    reg_write(REG_FRAME_WORDS, 32'd8);
    write_tx(0, 0, 8, 0);
    write_tx(1, 0, 8, 1);
    reg_write(REG_CONTROL, TX_ENABLE | TX_CODE_EN | TX_DATA_EN | LOOPBACK | DECODER_EN | CARRIER_LOOP_EN);
    reg_write(REG_RX_NCO_FREQ, 32'h0123_4567);
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | 32'd64);
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    clear_irqs();
    wait_cycles(4000);
    expect_reg(REG_STATUS, 32'h3, 32'h7, "STATUS with the search running");

    // BIST started in the middle of it
    step("BIST during traffic");
    falls = lock_falls;
    zeros = dac_zero_starts;
    mark = irq_rises;
    // bist_busy rises the edge after the start reaches mbist, and dp_rst_n
    // falls one edge later, here after an off-phase edge
    reset_fall = edge_number + 600 + write_delay + 2;
    if (sample_phase_edge(reset_fall))
      reset_fall++;
    write_at_edge(REG_BIST_CONTROL, 32'h1, reset_fall - 2 - write_delay);
    bist_start = spi_commit_edge;
    expect_reg(REG_STATUS, 32'h2C, 32'h1FF, "STATUS while BIST runs");
    expect_reg(REG_SOFT_RESET, 32'h1, 32'hFFFF_FFFF, "SOFT_RESET while BIST holds the datapath");
    expect_reg(tx_address(0, 2), DATAPATH_BUSY_WORD, 32'hFFFF_FFFF, "TXFB0 read while BIST runs");
    expect_reg(rx_address(1, 3), DATAPATH_BUSY_WORD, 32'hFFFF_FFFF, "RXFB1 read while BIST runs");
    expect_reg(REG_CODE_FREQ, 32'h0, 32'hFFFF_FFFF, "CODE_FREQ while BIST holds the datapath");
    expect_reg(REG_DECODED_BITS, 32'h0, 32'hFFFF_FFFF, "DECODED_BITS while BIST holds the datapath");
    if (lock_falls == falls)
      fail("status_lock stayed high while BIST holds the datapath");
    else
      check_reset_at_pins(zeros, reset_fall, "BIST start");
    if ({dac_i, dac_q} != 20'h0)
      fail("DAC not cleared while BIST holds the datapath");

    // requests during the hold: a second start is ignored, registers take
    // their values, RX_NCO_FREQ and the ratio wait for the lock
    reg_write(REG_BIST_CONTROL, 32'h1);
    reg_write(REG_CONTROL, TX_ENABLE);
    reg_write(REG_RX_NCO_FREQ, 32'h0246_8ACE);
    reg_write(REG_RATIO_M, 32'd3);
    reg_write(REG_RATIO_N, 32'd2);
    reg_write(REG_RATIO_COMMIT, 32'h1);
    expect_reg(REG_CONTROL, TX_ENABLE, 32'hFFFF_FFFF, "CONTROL written while BIST holds the datapath");
    expect_reg(REG_STATUS, 32'h3C, 32'h1FF, "STATUS with a ratio waiting during BIST");
    wait_irq_since(mark, 300000, done_edge, "bist_done");
    expect_reg(REG_BIST_STATUS, 32'h1, 32'hFFFF_FFFF, "BIST_STATUS: done, no failing macro");
    note($sformatf("BIST took %0d cycles", done_edge - bist_start));
    if (done_edge - bist_start < 10240 || done_edge - bist_start > 10300)
      fail($sformatf("BIST took %0d cycles from SPI edge 56, expected about 10,255", done_edge - bist_start));
    wait_lock(400, "lock after BIST");
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h21, 32'h1FF, "STATUS after BIST");
    expect_reg(REG_RATIO_FACTOR, 32'h6000_0000, 32'hFFFF_FFFF, "RATIO_FACTOR committed during BIST");
    expect_reg(REG_CARRIER_FREQ, 32'h0246_8ACE, 32'hFFFF_FFFF, "CARRIER_FREQ written during BIST");
    irq_pending_expect(IRQ_BIST_DONE | IRQ_RATIO_APPLIED, IRQ_NCO_STEP, "after BIST");
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    reg_write(REG_RATIO_M, 32'd1);
    reg_write(REG_RATIO_N, 32'd1);
    reg_write(REG_RATIO_COMMIT, 32'h1);

    // traffic resumes and is checked
    step("traffic after BIST");
    write_tx(0, 0, 8, 0);
    write_tx(1, 0, 8, 1);
    reg_write(REG_CONTROL, TX_ENABLE | TX_CODE_EN | TX_DATA_EN | LOOPBACK | DECODER_EN);
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    wait_cycles(3000);
    for (int w = 0; w < 8; w++)
      tx_words[0][w] = 32'h0;
    expect_rx(0, 0, 8, 0, "loopback zero frame after BIST");
    expect_rx(1, 0, 8, 1, "loopback after BIST");
    sample_source = SOURCE_ZERO;
    reg_write(REG_IRQ_ENABLE, IRQ_SEARCH_DONE);
    clear_irqs();
    mark = irq_rises;
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | 32'd64);
    wait_irq_since(mark, 40000, done_edge, "search_done after BIST");
    expect_reg(REG_SEARCH_PEAK_VALUE, 32'h0, 32'hFFFF_FFFF, "SEARCH_PEAK_VALUE over zeros after BIST");
    expect_reg(REG_SEARCH_DWELLS, 32'(dwells), 32'hFFFF_FFFF, "SEARCH_DWELLS after BIST");
    sample_source = SOURCE_RANDOM;
    reg_write(REG_CONTROL, TX_ENABLE);
    reg_write(REG_RX_NCO_FREQ, 32'h0);
    soft_reset();
    turnaround_step(0, 1'b1, "after BIST");

    // a second BIST with the datapath idle
    step("BIST idle");
    mark = irq_rises;
    clear_irqs();
    reg_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    reg_write(REG_BIST_CONTROL, 32'h1);
    wait_irq_since(mark, 300000, done_edge, "bist_done");
    expect_reg(REG_BIST_STATUS, 32'h1, 32'h7F03, "BIST_STATUS of an idle BIST");
    wait_lock(400, "lock after BIST");
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: testmode
  // ===========================================================================

  // In test mode the frame logic runs on clk and its spi_cs_n reset term is
  // gated off, so only rst_n starts a frame. Each frame here begins with
  // rst_n at its minimum length, and its edges are the 56 clk edges after the
  // release. spi_cs_n stays high throughout.
  task automatic test_mode_frame(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output longint commit_edge);
    logic [55:0] frame;
    logic        sampled;
    while (spi_busy || spi_cs_n !== 1'b1)
      #(7.0);
    spi_busy  = 1'b1;
    frame     = {read, address, 8'($urandom), read ? 32'($urandom) : write_data};
    read_data = '0;

    // rst_n low for four cycles, released in the low half of clk
    @(tick);
    #(clk_period * 0.6);
    rst_n     = 1'b0;
    test_mode = 1'b1;
    spi_mosi  = frame[55];
    repeat (4) @(tick);
    #(clk_period * 0.6);
    rst_n        = 1'b1;
    release_edge = edge_number;

    // edge e samples the bit launched half a cycle after edge e - 1
    for (int e = 1; e <= 56; e++) begin
      sampled = spi_miso;
      @(tick);
      if (read && e >= 25)
        read_data[56 - e] = sampled;
      else if (sampled !== 1'b0)
        fail($sformatf("spi_miso is %b at edge %0d of a test-mode %s frame", sampled, e, read ? "read" : "write"));
      #(clk_period * 0.5);
      spi_mosi = (e < 56) ? frame[55 - e] : 1'b0;
    end
    commit_edge = edge_number;
    if (edge_number != release_edge + 56)
      fail($sformatf("bench timing: test-mode frame ended on edge %0d, planned %0d", edge_number, release_edge + 56));
    if (spi_miso !== 1'b0)
      fail("spi_miso not back to 0 after edge 56 of a test-mode frame");
    spi_busy = 1'b0;
  endtask

  // Test mode is left with rst_n high, so that BIST_STATUS and the pending
  // bits, which only rst_n clears, can be read in functional mode.
  task automatic leave_test_mode();
    @(tick);
    #(clk_period * 0.6);
    test_mode = 1'b0;
  endtask

  // Every fifth word of the four frame buffers against the words sent
  task automatic expect_frame_words(input string when);
    logic [31:0] data;
    for (int w = 0; w < 16; w += 5) begin
      for (int side = 0; side < 2; side++) begin
        reg_read(rx_address(side, w), data);
        check_word($sformatf("RXFB%0d word %0d %s", side, w, when), data, tx_words[side][w]);
        reg_read(tx_address(side, w), data);
        check_word($sformatf("TXFB%0d word %0d %s", side, w, when), data, tx_words[side][w]);
      end
    end
  endtask

  // The macros keep their contents in test mode, since both enables are held
  // low, and a read register loads only after a read_pending_q of 1, which no
  // read in test mode gives. A BIST in test mode therefore compares every
  // read with a word that never changes, and every macro fails one of its r0
  // and r1 elements.
  task automatic run_testmode();
    logic [31:0] data;
    longint      commit;
    longint      ready;
    int          mark;

    watchdog_us = 1500.0;
    bring_up(SOURCE_RANDOM);

    // The zero frame after the reset fills RXFB0 and TXFB1 fills RXFB1.
    // RXFB0 is released in time for the third frame, TXFB0 committed during
    // the second, and RXFB0 then holds TXFB0's frame.
    step("frames in all four buffers");
    reg_write(REG_FRAME_WORDS, 32'd16);
    reg_write(REG_CONTROL, LOOPBACK | DECODER_EN);
    reg_write(REG_IRQ_ENABLE, IRQ_RX_FRAME_READY);
    write_tx(0, 0, 16, 0);
    write_tx(1, 0, 16, 1);
    reg_write(REG_SOFT_RESET, 32'h1);
    reg_write(REG_TX_COMMIT, 32'h1);
    clear_irqs();
    mark = irq_rises;
    wait_irq_since(mark, 6000, ready, "rx_frame_ready of the zero frame");
    reg_write(REG_TX_COMMIT, 32'h1);
    reg_write(REG_RX_RELEASE, 32'h1);
    wait_cycles(6000);
    expect_frame_words("before test mode");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    timing_checks = 1'b0;

    // At clk rate edges 16 to 22 are six cycles, less than a frame-buffer
    // read takes, so the reply is the late word.
    step("frame-buffer read in test mode");
    test_mode_frame(1'b1, tx_address(1, 2), 32'h0, data, commit);
    check_word("TXFB1 word 2 read in test mode", data, DATAPATH_BUSY_WORD);

    step("BIST in test mode");
    test_mode_frame(1'b0, REG_BIST_CONTROL, 32'h1, data, commit);
    wait_until_edge(commit + 10400);
    leave_test_mode();
    wait_cycles(20);

    step("after test mode");
    expect_reg(REG_BIST_STATUS, 32'h0000_7F03, 32'hFFFF_FFFF, "BIST_STATUS after a BIST in test mode");
    expect_reg(REG_IRQ_PENDING, IRQ_BIST_DONE, IRQ_BIST_DONE, "IRQ_PENDING.bist_done after a BIST in test mode");
    expect_reg(REG_STATUS, 32'h0, 32'h0C, "STATUS: no BIST and no datapath reset after test mode");
    expect_frame_words("after a BIST in test mode");
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  // rst_n low for low_ns at a delay after sclk edge `at_edge` of the frame in flight,
  // released no earlier than 5 ns after spi_cs_n rises
  task automatic reset_in_frame(input int at_edge, input real delay_ns, input real low_ns);
    wait_sclk_edge(at_edge);
    #(delay_ns);
    rst_n = 1'b0;
    #(low_ns);
    while (spi_cs_n !== 1'b1)
      #(5.0);
    rst_n        = 1'b1;
    release_time = $realtime;
    release_edge = edge_number;
  endtask

  function automatic string reads_text(input logic [31:0] result [-6:6]);
    string text;
    text = "";
    for (int k = -6; k <= 6; k++)
      text = {text, (result[k] == DATAPATH_BUSY_WORD) ? "B" : "D"};
    return text;
  endfunction

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] known;
    logic [31:0] result [-6:6];
    int          zeros;
    int          falls;
    int          rises;
    int          transitions;
    longint      stuck_edge;
    longint      reset_start;
    longint      reset_offset;
    real         frame_lead;

    watchdog_us = 3000.0;
    bring_up(SOURCE_RANDOM);
    define_registers();

    // random start state with traffic, then rst_n at its minimum length
    step("random state, minimum rst_n");
    for (int trial = 0; trial < 2; trial++) begin
      for (int r = 0; r < 12; r++)
        reg_write(writable[r].address, legal_value(r));
      reg_write(REG_RATIO_M, 32'($urandom_range(1, 65535)));
      reg_write(REG_RATIO_N, 32'($urandom_range(1, 65535)));
      reg_write(REG_RATIO_COMMIT, 32'h1);
      reg_write(REG_CONTROL, TX_ENABLE | TX_CODE_EN | TX_DATA_EN | LOOPBACK | DECODER_EN);
      reg_write(REG_FRAME_WORDS, 32'd4);
      reg_write(REG_TX_COMMIT, 32'h1);
      reg_write(REG_SEARCH_CONTROL, 32'h8000_0040);
      reg_write(REG_BIST_CONTROL, {31'h0, trial == 1});
      wait_cycles($urandom_range(100, 3000));
      @(tick);
      #(clk_period * (0.05 + 0.9 * real'($urandom_range(0, 100)) / 100.0));
      chip_reset(RESET_LOW_MIN_NS);
      wait_lock(400, "lock after a minimum rst_n");
      check_reset_values($sformatf("after a minimum rst_n from a random state (%0d)", trial));
      expect_reg(REG_STATUS, 32'h21, 32'h1FF, "STATUS after a minimum rst_n");
      expect_reg(REG_DECODED_BITS, 32'h0, 32'hFFFF_FFFF, "DECODED_BITS after a minimum rst_n");
      if ({dac_i, dac_q} != 20'h0 || epoch_out !== 1'b0)
        fail("DAC or epoch_out not cleared by rst_n");
      reg_write(REG_CONTROL, TX_ENABLE);
      turnaround_step(0, 1'b1, $sformatf("after a minimum rst_n from a random state (%0d)", trial));
    end

    // rst_n in each cycle of a write crossing into clk: nothing is replayed
    step("rst_n across a write transfer");
    for (int k = -3; k < 9; k++) begin
      fork
        reg_write(REG_CODE_SELECT, 32'h155, 50.0);
        reset_in_frame(56, 10.0 * real'(k + 3) + 0.37, RESET_LOW_MIN_NS);
      join
      wait_lock(400, "lock after rst_n");
      expect_reg(REG_CODE_SELECT, 32'h3FF, 32'h3FF, $sformatf("CODE_SELECT after rst_n %0d ns into the transfer", 10 * (k + 3)));
      expect_reg(REG_RX_NCO_FREQ, 32'h0, 32'hFFFF_FFFF, "RX_NCO_FREQ after rst_n in a transfer");
      reg_write(REG_CODE_SELECT, 32'h2AA);
      expect_reg(REG_CODE_SELECT, 32'h2AA, 32'h3FF, "CODE_SELECT written after rst_n");
      expect_reg(REG_CODE_SELECT, 32'h2AA, 32'h3FF, "CODE_SELECT read twice after rst_n");
    end

    // rst_n across a read transfer
    step("rst_n across a read transfer");
    for (int k = 0; k < 9; k++) begin
      fork
        reg_read(REG_CODE_SELECT, data);
        reset_in_frame(16, 100.0 * real'(k) + 3.7 * real'(k) + 0.5, RESET_LOW_MIN_NS);
      join
      wait_lock(400, "lock after rst_n");
      expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after rst_n in a read");
      expect_reg(REG_CONTROL, 32'h0, 32'h7F, "CONTROL after rst_n in a read");
    end

    // rst_n on top of a soft reset
    step("soft reset and rst_n together");
    for (int k = 0; k < 5; k++) begin
      reg_write(REG_CONTROL, TX_ENABLE);
      wait_cycles(40);
      fork
        begin
          reg_write(REG_SOFT_RESET, 32'h1, 50.0);
        end
        reset_in_frame(56, 55.0 + 40.0 * real'(k) + 0.41, RESET_LOW_MIN_NS);
      join
      wait_lock(400, "lock after rst_n in a soft reset");
      falls = lock_falls;
      wait_cycles(300);
      if (lock_falls != falls)
        fail("the datapath reset again after rst_n cut a soft reset");
      expect_reg(REG_SOFT_RESET, 32'h0, 32'h1, "SOFT_RESET after rst_n in a soft reset");
      expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS after rst_n in a soft reset");
    end
    reg_write(REG_CONTROL, TX_ENABLE);
    turnaround_step(0, 1'b1, "after rst_n in a soft reset");

    // a frame-buffer read landing in each cycle around the end of a re-lock reset
    step("access at the end of a datapath reset");
    known = 32'h5A5A_0F0F ^ $urandom;
    reg_write(tx_address(0, 2), known);
    reg_write(REG_CONTROL, TX_ENABLE);
    wait_cycles(40);
    zeros = dac_zero_starts;
    stuck_edge = strobe_high_edge(edge_number + 4);
    stick_high_at(stuck_edge, 40);
    wait_cycles(300);
    wait_lock(400, "lock after a stuck strobe");
    if (dac_zero_starts != zeros + 1) begin
      fail("no re-lock reset seen at the DAC");
      reset_offset = 20;
    end else
      reset_offset = dac_zero_edge - stuck_edge;
    note($sformatf("re-lock reset starts %0d cycles after the strobe sticks", reset_offset));
    for (int k = -6; k <= 6; k++) begin
      // edge 16 of the read at the predicted end of the reset plus k cycles
      frame_lead = CS_GAP_NS + SCLK_HALF_NS + 15.0 * 2.0 * SCLK_HALF_NS;
      // the strobe sticks at the level and phase of the calibration, and
      // sclk edge 16 falls mid-cycle
      wait_cycles(200);
      stuck_edge = strobe_high_edge(edge_number + 200);
      zeros      = dac_zero_starts;
      fork
        stick_high_at(stuck_edge, 40);
        begin
          wait_until_edge(stuck_edge + reset_offset + SOFT_RESET_CYCLES + k - int'(frame_lead / clk_period));
          spi_offset_ns = 5.3 - 3.71;
          reg_read(tx_address(0, 2), result[k]);
        end
      join
      wait_lock(400, "lock after a stuck strobe");
      if (dac_zero_starts != zeros + 1 || dac_zero_edge - stuck_edge != reset_offset)
        fail($sformatf("bench timing: re-lock reset of read %0d started %0d cycles after the strobe stuck, calibrated %0d",
                       k, dac_zero_edge - stuck_edge, reset_offset));
      if (result[k] != known && result[k] != DATAPATH_BUSY_WORD)
        fail($sformatf("read %0d cycles from the end of a datapath reset gave 0x%08h", k, result[k]));
    end
    note($sformatf("reads from 6 cycles before to 6 cycles after the end of the reset: %s", reads_text(result)));
    transitions = 0;
    for (int k = -5; k <= 6; k++)
      if (result[k] != result[k - 1])
        transitions++;
    if (result[-6] != DATAPATH_BUSY_WORD || result[6] != known || transitions != 1)
      fail($sformatf("reads around the end of a datapath reset do not turn from the fixed word to data once: %s",
                     reads_text(result)));
    expect_reg(tx_address(0, 2), known, 32'hFFFF_FFFF, "TXFB0 word after the reads");

    // rst_n during BIST
    step("rst_n during BIST");
    reg_write(REG_BIST_CONTROL, 32'h1);
    wait_cycles(3000);
    chip_reset(RESET_LOW_MIN_NS);
    wait_lock(400, "lock after rst_n in BIST");
    expect_reg(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after rst_n in BIST");
    expect_reg(REG_STATUS, 32'h1, 32'hF, "STATUS after rst_n in BIST");
    reg_write(tx_address(1, 7), known);
    expect_reg(tx_address(1, 7), known, 32'hFFFF_FFFF, "TXFB1 after rst_n in BIST");

    // soft reset alone in mid-traffic keeps the registers
    step("soft reset in mid-traffic");
    reg_write(REG_FRAME_WORDS, 32'd8);
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);
    reg_write(REG_CONTROL, TX_ENABLE | LOOPBACK | DECODER_EN);
    reg_write(REG_TX_COMMIT, 32'h1);
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0040);
    wait_cycles(3000);
    reg_read(REG_DECODED_BITS, data);
    if (data == 0)
      fail("no decoded bits in loopback");
    soft_reset();
    reg_read(REG_DECODED_BITS, data);
    if (data > 32'd600)
      fail($sformatf("DECODED_BITS %0d soon after a soft reset, not counted from the reset", data));
    expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS after a soft reset in mid-traffic");
    expect_reg(REG_FRAME_WORDS, 32'd8, 32'h7FF, "FRAME_WORDS kept by the soft reset");
    expect_reg(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ, 32'hFFFF_FFFF, "CODE_NCO_FREQ kept by the soft reset");
    reg_write(REG_CONTROL, TX_ENABLE);
    soft_reset();
    turnaround_step(0, 1'b1, "after a soft reset in mid-traffic");
    print_figures_common();
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  // Power virus: full-scale random samples, searches with the shortest dwell
  // at one code tick per sample, each started as soon as the last one is done,
  // tracking, the decoder at full rate in loopback, frame buffers written and
  // read over SPI
  localparam int WORKLOAD_DWELL = 64;
  localparam int FAST_PERIOD    = 2 * HALF_CHIPS;
  localparam int WORKLOAD_GAP   = 32;
  localparam int LAST_SLOT_EDGE = 47000;

  int     search_mark   = 0;
  bit     search_watch  = 1'b0;
  bit     search_clear  = 1'b0;
  bit     search_served = 1'b0;
  int     search_starts = 0;
  int     search_ends   = 0;
  longint epoch_grid    = 0;
  longint search_commit [0:15];
  longint search_end    [0:15];

  task automatic start_search();
    reg_write(REG_SEARCH_CONTROL, 32'h8000_0000 | 32'(WORKLOAD_DWELL));
    search_commit[search_starts] = spi_commit_edge;
    search_starts++;
  endtask

  // search_done is the only enabled interrupt once searches are watched
  task automatic serve_search();
    if (!search_watch || irq_rises == search_mark || search_starts > 15)
      return;
    search_end[search_ends] = irq_rise_edge - 1;
    search_ends++;
    start_search();
    search_mark   = irq_rises;
    search_clear  = 1'b1;
    search_served = 1'b1;
  endtask

  // Tracking epoch edge S(e+1) that starts a search written at SPI edge 56 on
  // `commit`: the start reaches the register 4 or 5 edges later and the
  // epoch cycle must begin after the start pulse
  function automatic longint search_epoch(input longint commit);
    longint found;
    found = epoch_grid;
    if (commit + 7 > found)
      found += ((commit + 7 - found + FAST_PERIOD - 1) / FAST_PERIOD) * FAST_PERIOD;
    return found;
  endfunction

  // Edge S(l+2) after the last sample l of dwell d. At one tick per sample
  // dwell 0 ends N + L samples after the epoch step, and each later dwell
  // waits for the readout of the one before, so dwells end every L + 32
  // samples.
  function automatic longint dwell_end(input longint epoch, input int d);
    return epoch + 2 * (correlators + WORKLOAD_DWELL + 1 + d * (WORKLOAD_DWELL + WORKLOAD_GAP));
  endfunction

  function automatic real percent(input longint accesses, input longint cycles);
    return 100.0 * real'(accesses) / real'(cycles);
  endfunction

  // SRAM accesses in the virus window
  //
  // These figures are computed from the specification's access rules and the
  // events seen at the ports, not measured inside the chip. ACQ: one write
  // per phase in a first pass, the readout of dwell d done 2N cycles after
  // its S(l+2), and 1,023 reads of each macro by every peak search. TB: one
  // write per trellis step, and three reads per step from step 96 on. RXFB:
  // one decoder write per 32 bits in the side of the frame, and the SPI
  // reads. TXFB: one modulator read per bit in loopback, the side following
  // the frame position of the bit.
  task automatic print_access_rates(input longint virus_start, input longint virus_end, input longint ready [0:31],
                                    input int frames, input int offset, input real cycles_per_bit,
                                    input int rx_reads [0:1]);
    longint acq [0:1];
    longint trellis;
    longint rx [0:1];
    longint tx [0:1];
    longint cycles;
    longint epoch;
    longint frame_end;
    longint write_edge;
    longint bits;
    int     last_phases;
    cycles      = virus_end - virus_start;
    last_phases = HALF_CHIPS - (dwells - 1) * correlators;
    acq = '{0, 0};
    for (int k = 0; k < search_starts; k++) begin
      epoch = search_epoch(search_commit[k]);
      for (int d = 0; d < dwells; d++)
        if (dwell_end(epoch, d) + 2 * correlators >= virus_start && dwell_end(epoch, d) + 2 * correlators <= virus_end) begin
          acq[0] += (d < dwells - 1) ? correlators / 2 : (last_phases + 1) / 2;
          acq[1] += (d < dwells - 1) ? correlators / 2 : last_phases / 2;
        end
      if (k < search_ends && search_end[k] <= virus_end) begin
        acq[0] += 1023;
        acq[1] += 1023;
      end
    end

    trellis = longint'(real'(cycles) / cycles_per_bit);
    rx = '{rx_reads[0], rx_reads[1]};
    for (int f = 0; f < 32; f++) begin
      frame_end = (f < frames) ? ready[f] : ready[frames - 1] + longint'(f - frames + 1) * 2048;
      for (int w = 0; w < 16; w++) begin
        write_edge = frame_end - 1 - longint'(15 - w) * 128;
        if (write_edge >= virus_start && write_edge <= virus_end)
          rx[f % 2]++;
      end
    end
    bits = longint'(real'(cycles) / 4.0);
    tx = '{0, 0};
    for (longint q = 0; q < bits; q++)
      tx[((q + offset) / 512) % 2]++;

    $display("FIGURE acq0_access_percent %0.1f", percent(acq[0], cycles));
    $display("FIGURE acq1_access_percent %0.1f", percent(acq[1], cycles));
    $display("FIGURE tb_access_percent %0.1f", percent(trellis + 3 * (trellis > 96 ? trellis - 96 : 0), cycles));
    $display("FIGURE rxfb0_access_percent %0.1f", percent(rx[0], cycles));
    $display("FIGURE rxfb1_access_percent %0.1f", percent(rx[1], cycles));
    $display("FIGURE txfb0_access_percent %0.1f", percent(tx[0], cycles));
    $display("FIGURE txfb1_access_percent %0.1f", percent(tx[1], cycles));
  endtask

  task automatic run_workload();
    logic [31:0] data;
    logic [31:0] bits_start;
    logic [31:0] bits_end;
    longint      ready [0:31];
    int          check_frame [0:31];
    int          check_index [0:31];
    logic [31:0] check_value [0:31];
    int          rx_reads [0:1];
    int          checked;
    longint      virus_start;
    longint      virus_end;
    longint      bits_edge_start;
    longint      bits_edge_end;
    longint      expected;
    longint      epoch;
    int          frames;
    int          mark;
    int          offset;
    real         cycles_per_bit;

    watchdog_us = 700.0;
    bring_up(SOURCE_RANDOM);
    $display("FIGURE correlators %0d", correlators);

    step("code rate");
    reg_write(REG_CODE_NCO_FREQ, FASTEST_CODE_FREQ);

    step("turnaround");
    reg_write(REG_CONTROL, TX_ENABLE);
    turnaround_step(0, 1'b1, "workload", 1'b1);

    step("frames");
    reg_write(REG_FRAME_WORDS, 32'd16);
    write_tx(0, 0, 16, 0);
    write_tx(1, 0, 16, 1);
    reg_write(REG_TX_COMMIT, 32'h1);
    reg_write(REG_RATIO_M, 32'd880);
    reg_write(REG_RATIO_N, 32'd749);
    reg_write(REG_RATIO_COMMIT, 32'h1);
    reg_write(REG_RX_NCO_FREQ, 32'h0123_4567);

    // The first search starts here, so that it ends after the first four
    // frames have measured the decoder. The tracking epoch ends its cycle
    // three edges before epoch_out rises.
    if (epoch_out_edge < 0)
      fail("no epoch_out before the workload search");
    epoch_grid = epoch_out_edge - 3;
    start_search();
    reg_write(REG_IRQ_ENABLE, IRQ_RX_FRAME_READY);
    clear_irqs();
    mark = irq_rises;

    reg_write(REG_CONTROL, CARRIER_LOOP_EN | TX_ENABLE | TX_CODE_EN | TX_DATA_EN | LOOPBACK | DECODER_EN);
    virus_start = edge_number;

    // The first four frames are served on rx_frame_ready, whose rises give
    // the decoder's rate. Later frames are served on the measured period, and
    // search_done takes the interrupt. Every frame is committed and released
    // in time, and one word of the software side is read back in a frame
    // whose slot has room for it.
    step("everything at once");
    frames   = 0;
    checked  = 0;
    rx_reads = '{0, 0};
    while (errors < 40) begin
      if (frames < 4) begin
        wait_irq_since(mark, 6000, ready[frames], "rx_frame_ready");
        if (ready[frames] < 0)
          break;
      end else begin
        ready[frames] = ready[frames - 1] + 16 * 32 * 4;
        if (ready[frames] + 2400 > LAST_SLOT_EDGE)
          break;
        search_served = 1'b0;
        while (edge_number < ready[frames] + 4) begin
          @(tick);
          serve_search();
        end
      end
      frames++;

      serve_search();
      reg_write(REG_TX_COMMIT, 32'h1);
      serve_search();
      if (frames >= 4 && !search_served && checked < 32) begin
        check_frame[checked] = frames - 1;
        check_index[checked] = $urandom_range(0, 15);
        reg_read(rx_address((frames - 1) % 2, check_index[checked]), check_value[checked]);
        rx_reads[(frames - 1) % 2]++;
        checked++;
      end
      reg_write(REG_RX_RELEASE, 32'h1);
      serve_search();

      if (frames < 4) begin
        mark = irq_rises;
        reg_write(REG_IRQ_PENDING, IRQ_RX_FRAME_READY);
      end else if (frames == 4) begin
        search_mark = irq_rises;
        reg_write(REG_IRQ_ENABLE, IRQ_SEARCH_DONE);
        search_watch = 1'b1;
      end else if (search_clear && !search_served) begin
        reg_write(REG_IRQ_PENDING, IRQ_SEARCH_DONE);
        search_clear = 1'b0;
      end
      if (frames == 1) begin
        bits_edge_start = edge_number;
        reg_read(REG_DECODED_BITS, bits_start);
      end
    end
    virus_end     = edge_number;
    search_watch  = 1'b0;
    irq_pending_expect(0, IRQ_RX_OVERFLOW | IRQ_TX_UNDERRUN | IRQ_STROBE_MISMATCH, "end of the workload");
    bits_edge_end = edge_number;
    reg_read(REG_DECODED_BITS, bits_end);

    step("results");
    if (search_ends < 1)
      fail("no workload search finished");
    expect_reg(REG_SEARCH_DWELLS, 32'(dwells), 32'hFFFF_FFFF, "SEARCH_DWELLS of the workload search");
    reg_read(REG_SEARCH_PEAK_PHASE, data);
    if (data > 32'd2045)
      fail($sformatf("SEARCH_PEAK_PHASE %0d outside 0..2045", data));

    // every search sets search_done 2N + 1,033 edges after S(l+2) of its last dwell
    for (int k = 0; k < search_ends; k++) begin
      epoch    = search_epoch(search_commit[k]);
      expected = dwell_end(epoch, dwells - 1) + 2 * correlators + 1033;
      note($sformatf("search %0d: epoch at edge %0d, search_done at %0d", k, epoch, search_end[k]));
      if (search_end[k] != expected)
        fail($sformatf("search %0d set search_done at edge %0d, expected %0d from its epoch at %0d", k, search_end[k],
                       expected, epoch));
      if (k + 1 < search_starts && search_commit[k + 1] - search_end[k] > 1800)
        fail($sformatf("bench timing: search %0d restarted %0d edges after search_done", k + 1,
                       search_commit[k + 1] - search_end[k]));
    end

    // the words read must lie in the TX frames sent in turn, at one bit offset
    offset = -1;
    for (int o = 0; o < 2 * 512 && offset < 0; o++) begin
      bit match;
      match = 1'b1;
      for (int c = 0; c < checked && match; c++)
        for (int b = 0; b < 32 && match; b++) begin
          int position;
          position = (check_frame[c] * 512 + check_index[c] * 32 + b + o) % 1024;
          if (check_value[c][b] != tx_words[position / 512][(position % 512) / 32][position % 32])
            match = 1'b0;
        end
      if (match)
        offset = o;
    end
    if (checked < 3 || offset < 0) begin
      fail($sformatf("%0d RX words read in the workload do not follow the TX frames", checked));
      for (int c = 0; c < checked; c++)
        note($sformatf("RX frame %0d word %0d is 0x%08h; TX words 0x%08h and 0x%08h", check_frame[c], check_index[c],
                       check_value[c], tx_words[0][check_index[c]], tx_words[1][check_index[c]]));
    end
    else
      note($sformatf("decoded stream %0d bits behind the TX frames", offset));
    cycles_per_bit = 4.0;
    if (frames < 4)
      fail($sformatf("only %0d frames decoded during the workload", frames));
    else begin
      cycles_per_bit = real'(ready[3] - ready[0]) / real'(3 * 16 * 32);
      $display("FIGURE decoder_cycles_per_bit %0.4f", cycles_per_bit);
    end
    if (magnitude(real'(bits_end - bits_start) - real'(bits_edge_end - bits_edge_start) / 4.0) > 40.0)
      fail($sformatf("DECODED_BITS rose by %0d in %0d cycles", bits_end - bits_start, bits_edge_end - bits_edge_start));
    $display("FIGURE search_dwells %0d", dwells);
    $display("FIGURE workload_dwell_samples %0d", WORKLOAD_DWELL);
    $display("FIGURE workload_searches_started %0d", search_starts);
    $display("FIGURE workload_searches_done %0d", search_ends);
    $display("FIGURE virus_start_ns %0.1f", real'(virus_start) * clk_period);
    $display("FIGURE virus_end_ns %0.1f", real'(virus_end) * clk_period);
    if (frames >= 4 && offset >= 0)
      print_access_rates(virus_start, virus_end, ready, frames, offset, cycles_per_bit, rx_reads);
    $display("FIGURE workload_cycles %0d", edge_number);
    if (edge_number >= 50000)
      fail($sformatf("workload took %0d cycles, over 50,000", edge_number));
    print_figures_common();
  endtask


  // ===========================================================================
  // Dispatch
  // ===========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    make_tables();
    make_code(10'h3FF);
    load_cases();
    define_registers();
    #(clk_period * 3.3);
    case (test_name)
      "workload":    run_workload();
      "acquisition": run_acquisition();
      "tracking":    run_tracking();
      "decoder":     run_decoder();
      "turnaround":  run_turnaround();
      "range":       run_range();
      "spi":         run_spi();
      "resets":      run_resets();
      "strobe":      run_strobe();
      "bist":        run_bist();
      "framebuf":    run_framebuf();
      "testmode":    run_testmode();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
