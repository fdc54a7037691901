// =============================================================================
// read_select_tb.sv   SRAM wrapper read data in test mode
// =============================================================================

`timescale 1ns/1ps

module read_select_tb;

  localparam real CLK_PERIOD_NS    = 10.0;
  localparam int  WRAPPERS         = 7;
  localparam int  TEST_VECTORS     = 400;
  localparam int  STUCK_VECTORS    = 16;
  localparam int  STUCK_PATTERNS   = 3;
  localparam int  FUNCTION_VECTORS = 16;
  localparam int  WRAPPER_VECTORS  = TEST_VECTORS + STUCK_PATTERNS * STUCK_VECTORS + FUNCTION_VECTORS;

  // ===========================================================================
  // Core
  // ===========================================================================

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b1;

  roscoff_core u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_i       (10'd0),
    .adc_q       (10'd0),
    .adc_strobe  (1'b0),
    .dac_i       (),
    .dac_q       (),
    .status_lock (),
    .status_irq  (),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (),
    .epoch_in    (1'b0),
    .epoch_out   (),
    .test_mode   (test_mode),
    .scan_en     (1'b0)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // ===========================================================================
  // Drawn values
  // ===========================================================================

  logic        men_request;
  logic        bist_men_request;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [63:0] din;
  logic        bist_en;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] macro_dout;

  // A gated pin net forced to 1, as a stuck-at-1 fault would hold it
  logic stuck_men      = 1'b0;
  logic stuck_bist_men = 1'b0;

  task automatic draw(input int word_bits, input int address_bits);
    {men_request, bist_men_request, wen, ren, bist_en, bist_wen, bist_ren} = 7'($urandom);
    addr       = 10'($urandom) & 10'((1 << address_bits) - 1);
    bist_addr  = 10'($urandom) & 10'((1 << address_bits) - 1);
    din        = {$urandom, $urandom} & ({64{1'b1}} >> (64 - word_bits));
    bist_din   = {$urandom, $urandom} & ({64{1'b1}} >> (64 - word_bits));
    macro_dout = {$urandom, $urandom} & ({64{1'b1}} >> (64 - word_bits));
  endtask

  // ===========================================================================
  // Expected values
  // ===========================================================================

  function automatic logic pin_men();
    return stuck_men || (men_request && !test_mode);
  endfunction

  function automatic logic pin_bist_men();
    return stuck_bist_men || (bist_men_request && !test_mode);
  endfunction

  // Unused high bits of the drawn values are 0, so they leave both parities
  // unchanged.
  function automatic logic [63:0] expected_word(input int word_bits);
    logic [63:0] word;
    if (!test_mode) begin
      return macro_dout;
    end
    word = din ^ bist_din;
    word[word_bits / 2 - 1] ^= ^{men_request, pin_men(), wen, ren, addr};
    word[word_bits / 2]     ^= ^{bist_en, bist_men_request, pin_bist_men(), bist_wen, bist_ren, bist_addr};
    return word;
  endfunction

  // ===========================================================================
  // Counts
  // ===========================================================================

  int bit_errors [64];
  int enable_errors    = 0;
  int pin_errors       = 0;
  int test_count       = 0;
  int stuck_count      = 0;
  int function_count   = 0;
  int vectors_checked  = 0;
  int wrappers_checked = 0;
  int errors           = 0;

  task automatic count_vector();
    if (!test_mode) begin
      function_count++;
    end else if (stuck_men || stuck_bist_men) begin
      stuck_count++;
    end else begin
      test_count++;
    end
    vectors_checked++;
  endtask

  // An X on any bit counts as a mismatch.
  task automatic compare_word(input int word_bits, input logic [63:0] read);
    logic [63:0] expected;
    expected = expected_word(word_bits);
    for (int k = 0; k < word_bits; k++) begin
      if (read[k] !== expected[k]) begin
        bit_errors[k]++;
      end
    end
  endtask

  task automatic compare_enables(input logic macro_men, input logic macro_bist_men);
    if (macro_men !== pin_men() || macro_bist_men !== pin_bist_men()) begin
      enable_errors++;
    end
  endtask

  // A forced value that does not reach the macro pin would leave the table
  // untested.
  task automatic compare_pins(input logic [152:0] pins);
    if (pins !== {wen, ren, addr, din, bist_en, bist_wen, bist_ren, bist_addr, bist_din}) begin
      pin_errors++;
    end
  endtask

  task automatic report(input string wrapper, input int word_bits);
    for (int k = 0; k < word_bits; k++) begin
      if (bit_errors[k] > 0) begin
        $display("READ_SELECT FAIL %s bit %0d: %0d of %0d vectors differ from the table", wrapper, k,
                 bit_errors[k], WRAPPER_VECTORS);
        errors++;
      end
      bit_errors[k] = 0;
    end
    if (enable_errors > 0) begin
      $display("READ_SELECT FAIL %s: A_MEN or A_BIST_MEN wrong in %0d of %0d vectors", wrapper,
               enable_errors, WRAPPER_VECTORS);
      errors++;
    end
    if (pin_errors > 0) begin
      $display("READ_SELECT FAIL %s: macro pins differ from the forced values in %0d of %0d vectors", wrapper,
               pin_errors, WRAPPER_VECTORS);
      errors++;
    end
    if (test_count != TEST_VECTORS || stuck_count != STUCK_PATTERNS * STUCK_VECTORS ||
        function_count != FUNCTION_VECTORS) begin
      $display("READ_SELECT FAIL %s: %0d test-mode, %0d stuck-pin and %0d functional vectors checked", wrapper,
               test_count, stuck_count, function_count);
      errors++;
    end
    $display("READ_SELECT %s: %0d test-mode, %0d stuck-pin and %0d functional vectors", wrapper, test_count,
             stuck_count, function_count);
    enable_errors = 0;
    pin_errors    = 0;
    test_count     = 0;
    stuck_count    = 0;
    function_count = 0;
    wrappers_checked++;
  endtask

  // ===========================================================================
  // One vector
  // ===========================================================================

  // Ports are collapsed in the simulator, so a force on a shared BIST net
  // reaches every wrapper, and the wrappers are run one at a time. The forces
  // are given again for every vector, because the simulator evaluates a
  // forced part-select only once.
  `define RUN_VECTOR(INSTANCE, WORD_BITS, ADDRESS_BITS)                                      \
    @(negedge clk);                                                                          \
    draw(WORD_BITS, ADDRESS_BITS);                                                           \
    force u_core.INSTANCE.read_pending_q   = 1'b1;                                           \
    force u_core.INSTANCE.men_request      = men_request;                                    \
    force u_core.INSTANCE.bist_men_request = bist_men_request;                               \
    force u_core.INSTANCE.wen              = wen;                                            \
    force u_core.INSTANCE.ren              = ren;                                            \
    force u_core.INSTANCE.addr             = addr[ADDRESS_BITS-1:0];                         \
    force u_core.INSTANCE.din              = din[WORD_BITS-1:0];                             \
    force u_core.INSTANCE.bist_enable_q    = bist_en;                                        \
    force u_core.INSTANCE.bist_wen         = bist_wen;                                       \
    force u_core.INSTANCE.bist_ren         = bist_ren;                                       \
    force u_core.INSTANCE.bist_addr        = bist_addr[ADDRESS_BITS-1:0];                    \
    force u_core.INSTANCE.bist_din         = bist_din[WORD_BITS-1:0];                        \
    if (stuck_men) force u_core.INSTANCE.macro_men = 1'b1;                                   \
    else release u_core.INSTANCE.macro_men;                                                  \
    if (stuck_bist_men) force u_core.INSTANCE.macro_bist_men = 1'b1;                         \
    else release u_core.INSTANCE.macro_bist_men;                                             \
    if (!test_mode) force u_core.INSTANCE.macro_dout = macro_dout[WORD_BITS-1:0];            \
    else release u_core.INSTANCE.macro_dout;                                                 \
    #1;                                                                                      \
    compare_enables(u_core.INSTANCE.u_macro.A_MEN, u_core.INSTANCE.u_macro.A_BIST_MEN);      \
    compare_pins({u_core.INSTANCE.u_macro.A_WEN, u_core.INSTANCE.u_macro.A_REN,              \
                  10'(u_core.INSTANCE.u_macro.A_ADDR), 64'(u_core.INSTANCE.u_macro.A_DIN),   \
                  u_core.INSTANCE.u_macro.A_BIST_EN, u_core.INSTANCE.u_macro.A_BIST_WEN,     \
                  u_core.INSTANCE.u_macro.A_BIST_REN, 10'(u_core.INSTANCE.u_macro.A_BIST_ADDR), \
                  64'(u_core.INSTANCE.u_macro.A_BIST_DIN)});                                 \
    @(posedge clk);                                                                          \
    #1;                                                                                      \
    compare_word(WORD_BITS, 64'(u_core.INSTANCE.dout));                                      \
    count_vector();

  // ===========================================================================
  // One wrapper
  // ===========================================================================

  // Test mode with the requests drawn, then each gated pin net and both held
  // at 1, then the function with A_DOUT forced
  `define RUN_WRAPPER(NAME, INSTANCE, WORD_BITS, ADDRESS_BITS)                               \
    test_mode = 1'b1;                                                                        \
    repeat (TEST_VECTORS) begin                                                              \
      `RUN_VECTOR(INSTANCE, WORD_BITS, ADDRESS_BITS)                                         \
    end                                                                                      \
    for (int pattern = 1; pattern <= STUCK_PATTERNS; pattern++) begin                        \
      {stuck_bist_men, stuck_men} = 2'(pattern);                                             \
      repeat (STUCK_VECTORS) begin                                                           \
        `RUN_VECTOR(INSTANCE, WORD_BITS, ADDRESS_BITS)                                       \
      end                                                                                    \
    end                                                                                      \
    {stuck_bist_men, stuck_men} = 2'b00;                                                     \
    @(negedge clk);                                                                          \
    test_mode = 1'b0;                                                                        \
    repeat (FUNCTION_VECTORS) begin                                                          \
      `RUN_VECTOR(INSTANCE, WORD_BITS, ADDRESS_BITS)                                         \
    end                                                                                      \
    @(negedge clk);                                                                          \
    release u_core.INSTANCE.read_pending_q;                                                  \
    release u_core.INSTANCE.men_request;                                                     \
    release u_core.INSTANCE.bist_men_request;                                                \
    release u_core.INSTANCE.wen;                                                             \
    release u_core.INSTANCE.ren;                                                             \
    release u_core.INSTANCE.addr;                                                            \
    release u_core.INSTANCE.din;                                                             \
    force u_core.INSTANCE.bist_enable_q = 1'b0;                                              \
    release u_core.INSTANCE.bist_enable_q;                                                   \
    release u_core.INSTANCE.bist_wen;                                                        \
    release u_core.INSTANCE.bist_ren;                                                        \
    release u_core.INSTANCE.bist_addr;                                                       \
    release u_core.INSTANCE.bist_din;                                                        \
    release u_core.INSTANCE.macro_men;                                                       \
    release u_core.INSTANCE.macro_bist_men;                                                  \
    release u_core.INSTANCE.macro_dout;                                                      \
    test_mode = 1'b1;                                                                        \
    report(NAME, WORD_BITS);

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    `RUN_WRAPPER("u_core.u_acq0",  u_acq0,  32, 10)
    `RUN_WRAPPER("u_core.u_acq1",  u_acq1,  32, 10)
    `RUN_WRAPPER("u_core.u_rxfb0", u_rxfb0, 32, 10)
    `RUN_WRAPPER("u_core.u_rxfb1", u_rxfb1, 32, 10)
    `RUN_WRAPPER("u_core.u_txfb0", u_txfb0, 32, 10)
    `RUN_WRAPPER("u_core.u_txfb1", u_txfb1, 32, 10)
    `RUN_WRAPPER("u_core.u_tb",    u_tb,    64, 8)

    if (wrappers_checked != WRAPPERS || vectors_checked != WRAPPERS * WRAPPER_VECTORS) begin
      $display("READ_SELECT FAIL: %0d vectors on %0d wrappers checked, %0d on %0d expected", vectors_checked,
               wrappers_checked, WRAPPERS * WRAPPER_VECTORS, WRAPPERS);
      errors++;
    end
    if (errors == 0) begin
      $display("READ_SELECT PASS: %0d vectors on %0d wrappers match the test-mode table", vectors_checked,
               wrappers_checked);
    end else begin
      $display("READ_SELECT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
