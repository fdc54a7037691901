// =============================================================================
// scan_tb.sv   Shift and capture through the four scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam real CLK_PERIOD_NS = 50.0;
  localparam int  MARGIN        = 20;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic       clk        = 1'b0;
  logic       rst_n      = 1'b1;
  logic [9:0] adc_i      = '0;
  logic [9:0] adc_q      = '0;
  logic       adc_strobe = 1'b0;
  logic       spi_sclk   = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  logic       epoch_in   = 1'b0;
  logic       test_mode  = 1'b1;
  logic       scan_en    = 1'b1;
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

  // Chain lengths, flip-flop probes and SRAM-fed flip-flops from the chain list
  `include "scan_chains.svh"

  function automatic int length(input int chain);
    case (chain)
      0:       return LENGTH_0;
      1:       return LENGTH_1;
      2:       return LENGTH_2;
      default: return LENGTH_3;
    endcase
  endfunction

  function automatic bit sram_fed(input int chain, input int position);
`ifdef SCAN_OBSERVE
    return 1'b0;
`endif
    case (chain)
      0:       return SRAM_FED_0[position];
      1:       return SRAM_FED_1[position];
      2:       return SRAM_FED_2[position];
      default: return SRAM_FED_3[position];
    endcase
  endfunction

`ifdef SCAN_OBSERVE
  function automatic bit read_pending(input int chain, input int position);
    case (chain)
      0:       return READ_PENDING_0[position];
      1:       return READ_PENDING_1[position];
      2:       return READ_PENDING_2[position];
      default: return READ_PENDING_3[position];
    endcase
  endfunction
`endif

  function automatic logic flop_q(input int chain, input int position);
    case (chain)
      0:       return chain_q_0[position];
      1:       return chain_q_1[position];
      2:       return chain_q_2[position];
      default: return chain_q_3[position];
    endcase
  endfunction

  // ===========================================================================
  // Clocks and free-running inputs
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Chip select and serial clock toggle off the clk grid for the whole run.
  // In test mode neither may reset or clock anything. The pin check holds
  // them from the start, so that all of its captures see the same inputs.
  bit spi_toggling = 1'b1;

  initial begin
    #7.0;
    while (spi_toggling) begin
      #68.5 spi_cs_n = ~spi_cs_n;
    end
  end

  initial begin
    #13.0;
    while (spi_toggling)
      #50.0 spi_sclk = ~spi_sclk;
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  localparam int SHIFTS = LONGEST + MARGIN;
  localparam int TOTAL  = 2 * SHIFTS + 1;

  bit [31:0] state = 32'h2545_F491;
  bit        stream [4][TOTAL];

  function automatic bit [31:0] xorshift(input bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // The other inputs change every cycle too, so that capture sees defined
  // but varied values on the functional paths.
  task automatic drive(input int index);
    state = xorshift(state);
    for (int chain = 0; chain < 4; chain++)
      adc_i[chain] = stream[chain][index];
    adc_i[9:4] = state[5:0];
    adc_q      = state[15:6];
    adc_strobe = state[16];
    spi_mosi   = state[17];
    epoch_in   = state[18];
  endtask

  // ===========================================================================
  // Shift, capture and shift out
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("SCAN ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  int        differences [4];
  int        unknowns    [4];
  int        unjudged    [4];
  bit [31:0] signature   [4];
  int        probe_checks;

  // CRC-32 of the captured bits, compared between runs from different
  // random starts
  function automatic bit [31:0] crc_step(input bit [31:0] crc, input logic value);
    return {crc[30:0], 1'b0} ^ ((crc[31] ^ (value === 1'b1)) ? 32'h04C1_1DB7 : 32'h0);
  endfunction

`ifdef SCAN_OBSERVE
  int        first_pin = -1;
  int        last_pin  = -1;
  bit        reference [4][LONGEST];
  bit        captured  [4][LONGEST];

  // Load the pattern of the main run, the inputs always from the same state
  task automatic load_pattern();
    state = 32'h6A09_E667;
    for (int t = SHIFTS - LONGEST; t < SHIFTS; t++) begin
      drive(t);
      @(negedge clk);
    end
  endtask

  // One capture edge, with an SRAM input pin inverted through it unless the
  // pin is -1. The force starts shortly before the edge, once the net has
  // settled with scan_en low.
  task automatic capture_pattern(input int pin);
    scan_en = 1'b0;
    #(CLK_PERIOD_NS / 2.0 - 2.0);
    if (pin >= 0)
      invert_sram_pin(pin);
    @(posedge clk);
    #1.0;
    if (pin >= 0)
      release_sram_pin(pin);
    @(negedge clk);
    scan_en = 1'b1;
    for (int chain = 0; chain < 4; chain++)
      for (int j = 0; j < length(chain); j++)
        captured[chain][j] = flop_q(chain, j) === 1'b1;
  endtask

  function automatic int captured_differences();
    int count = 0;
    for (int chain = 0; chain < 4; chain++)
      for (int j = 0; j < length(chain); j++)
        count += int'(captured[chain][j] != reference[chain][j]);
    return count;
  endfunction

  // Each pin in turn: load and capture once as it is and once with the pin
  // inverted, and compare every flip-flop. Every pin gets its own reference,
  // because an inverted enable can start a macro access that changes the
  // macro outputs for the captures after it. The enable requests follow the
  // pins in the same numbering.
  task automatic check_sram_pins();
    int observed          = 0;
    int pins              = 0;
    int requests          = 0;
    int requests_observed = 0;
    for (int pin = first_pin; pin <= last_pin; pin++) begin
      load_pattern();
      capture_pattern(-1);
      for (int chain = 0; chain < 4; chain++)
        for (int j = 0; j < LONGEST; j++)
          reference[chain][j] = captured[chain][j];
      load_pattern();
      capture_pattern(pin);
      if (pin < SRAM_PINS) begin
        pins++;
        if (captured_differences() > 0) begin
          observed++;
        end else begin
          errors++;
          $display("SCAN SRAM pin %s not observed", sram_pin_name(pin));
        end
      end else begin
        requests++;
        if (captured_differences() > 0) begin
          requests_observed++;
        end else begin
          errors++;
          $display("SCAN SRAM request %s not observed", sram_pin_name(pin));
        end
      end
    end
    $display("SCAN SRAM pins %0d to %0d observed %0d of %0d", first_pin, last_pin, observed, pins);
    $display("SCAN SRAM requests observed %0d of %0d", requests_observed, requests);
  endtask
`endif

  initial begin : scan_run
    for (int chain = 0; chain < 4; chain++)
      for (int index = 0; index < TOTAL; index++) begin
        state = xorshift(state);
        stream[chain][index] = state[0];
      end
`ifdef SCAN_OBSERVE
    // After SHIFTS edges flip-flop j holds bit SHIFTS - 1 - j
    for (int chain = 0; chain < 4; chain++)
      for (int j = 0; j < length(chain); j++)
        if (read_pending(chain, j))
          stream[chain][SHIFTS - 1 - j] = 1'b1;

    // Pin check of one slice instead of the main run
    if ($value$plusargs("first_pin=%d", first_pin) && $value$plusargs("last_pin=%d", last_pin)) begin
      spi_toggling = 1'b0;
      if (first_pin < 0 || last_pin >= SRAM_PINS + SRAM_REQUESTS || first_pin > last_pin)
        fail($sformatf("pins %0d to %0d out of range, %0d pins and %0d requests", first_pin, last_pin,
                       SRAM_PINS, SRAM_REQUESTS));
      else
        check_sram_pins();
      if (errors == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL: %0d errors", errors);
      $finish;
      disable scan_run;
    end
`endif
    $display("SCAN chains of %0d, %0d, %0d and %0d flip-flops, %0d shifts each way at %0.0f ns",
             LENGTH_0, LENGTH_1, LENGTH_2, LENGTH_3, SHIFTS, CLK_PERIOD_NS);

    // Shift in: after t edges the chain output holds bit t - length, and
    // flip-flop j of the list holds bit t - 1 - j.
    drive(0);
    for (int t = 1; t <= SHIFTS; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        if (t >= length(chain)) begin
          if (dac_i[chain] !== stream[chain][t - length(chain)])
            fail($sformatf("chain %0d after %0d shifts: dac_i[%0d] is %b, bit %0d was %b",
                           chain, t, chain, dac_i[chain], t - length(chain),
                           stream[chain][t - length(chain)]));
          for (int j = 0; j < length(chain); j++) begin
            probe_checks++;
            if (flop_q(chain, j) !== stream[chain][t - 1 - j])
              fail($sformatf("chain %0d after %0d shifts: flip-flop %0d of the list holds %b, expected %b",
                             chain, t, j, flop_q(chain, j), stream[chain][t - 1 - j]));
          end
        end
      end
      drive(t);
    end

    // One capture edge
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    // Shift out. A pure shift would have moved bit SHIFTS + 1 + m - length to
    // the output after m more edges; the captured values must differ from it
    // somewhere and hold no X. Values captured from SRAM outputs depend on
    // contents that scan does not set, so they are counted but not judged.
    // Once the captured data has left, the chain must deliver the new
    // pattern again.
    for (int m = 0; m < SHIFTS; m++) begin
      for (int chain = 0; chain < 4; chain++) begin
        logic expected;
        expected = stream[chain][SHIFTS + 1 + m - length(chain)];
        if (m < length(chain) && sram_fed(chain, length(chain) - 1 - m)) begin
          unjudged[chain]++;
        end else if (m < length(chain)) begin
          signature[chain] = crc_step(signature[chain], dac_i[chain]);
          if (dac_i[chain] !== 1'b0 && dac_i[chain] !== 1'b1)
            unknowns[chain]++;
          else if (dac_i[chain] !== expected)
            differences[chain]++;
        end else if (dac_i[chain] !== expected)
          fail($sformatf("chain %0d, %0d shifts after capture: dac_i[%0d] is %b, expected %b",
                         chain, m, chain, dac_i[chain], expected));
      end
      drive(SHIFTS + 1 + m);
      @(negedge clk);
    end

    // Verdict
    for (int chain = 0; chain < 4; chain++) begin
      $display("SCAN chain %0d: %0d flip-flops, capture changed %0d bits, %0d X or Z, %0d from SRAMs unjudged, signature %08h",
               chain, length(chain), differences[chain], unknowns[chain], unjudged[chain], signature[chain]);
      if (unknowns[chain] > 0)
        fail($sformatf("chain %0d shifted out %0d X or Z bits after capture", chain, unknowns[chain]));
      if (differences[chain] == 0)
        fail($sformatf("chain %0d: capture changed no bit", chain));
    end
    $display("SCAN %0d flip-flop probes compared", probe_checks);
`ifdef SCAN_OBSERVE
    $display("SCAN masked flip-flops %0d", unjudged[0] + unjudged[1] + unjudged[2] + unjudged[3]);
`endif
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    int cycles;
    int first;
    int last;
    cycles = TOTAL + 20;
`ifdef SCAN_OBSERVE
    if ($value$plusargs("first_pin=%d", first) && $value$plusargs("last_pin=%d", last))
      cycles = 2 * (last - first + 2) * (LONGEST + 2) + 20;
`endif
    #(CLK_PERIOD_NS * cycles);
    $display("SCAN FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
