// =============================================================================
// sram_256x64.sv   256x64 SRAM with registered read and BIST switch
// =============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_request,
  output logic        bist_ready,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  // ---------------------------------------------------------------------------
  // BIST switch
  // ---------------------------------------------------------------------------

  // The macro forbids an access in the cycle before, of and after an A_BIST_EN
  // change, so both enables are held low for those three cycles. Functional
  // accesses in that window and during BIST are dropped; the datapath is held
  // in reset for the whole BIST anyway. rst_n must be the system reset, never
  // the datapath reset, because BIST asserts the datapath reset.
  typedef enum logic [1:0] {
    FUNCTIONAL = 2'd0,
    ENTERING   = 2'd1,
    TESTING    = 2'd2,
    LEAVING    = 2'd3
  } switch_state_t;

  switch_state_t state_q;
  logic [1:0]    guard_count_q;
  logic          quiet_q;
  logic          bist_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= FUNCTIONAL;
      guard_count_q <= 2'd0;
      quiet_q       <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_ready    <= 1'b0;
    end else begin
      case (state_q)
        FUNCTIONAL: begin
          if (bist_request) begin
            state_q       <= ENTERING;
            guard_count_q <= 2'd0;
            quiet_q       <= 1'b1;
          end
        end

        ENTERING: begin
          guard_count_q <= guard_count_q + 2'd1;
          if (guard_count_q == 2'd0) begin
            bist_enable_q <= 1'b1;
          end
          if (guard_count_q == 2'd2) begin
            state_q    <= TESTING;
            quiet_q    <= 1'b0;
            bist_ready <= 1'b1;
          end
        end

        TESTING: begin
          if (!bist_request) begin
            state_q       <= LEAVING;
            guard_count_q <= 2'd0;
            quiet_q       <= 1'b1;
            bist_ready    <= 1'b0;
          end
        end

        LEAVING: begin
          guard_count_q <= guard_count_q + 2'd1;
          if (guard_count_q == 2'd0) begin
            bist_enable_q <= 1'b0;
          end
          if (guard_count_q == 2'd2) begin
            state_q <= FUNCTIONAL;
            quiet_q <= 1'b0;
          end
        end

        default: begin
          state_q <= FUNCTIONAL;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Macro enables
  // ---------------------------------------------------------------------------

  logic men_request;
  logic bist_men_request;
  logic macro_men;
  logic macro_bist_men;
  logic macro_access;

  assign men_request      = men && !bist_enable_q && !quiet_q;
  assign bist_men_request = bist_men && bist_enable_q && !quiet_q;

  // In test mode the macro stays idle, so that shifted patterns neither write
  // it nor break the switching rule when A_BIST_EN shifts with the chains.
  // The read register then takes a bypass of the macro's inputs instead.
  assign macro_men      = men_request && !test_mode;
  assign macro_bist_men = bist_men_request && !test_mode;
  assign macro_access   = macro_men || macro_bist_men;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Test-mode bypass
  // ---------------------------------------------------------------------------

  logic [63:0] read_word;

  sram_read_select #(
    .WORD_BITS    (64),
    .ADDRESS_BITS (8)
  ) u_read_select (
    .test_mode        (test_mode),
    .macro_dout       (macro_dout),
    .men_request      (men_request),
    .macro_men        (macro_men),
    .macro_wen        (wen),
    .macro_ren        (ren),
    .macro_addr       (addr),
    .macro_din        (din),
    .macro_bist_en    (bist_enable_q),
    .bist_men_request (bist_men_request),
    .macro_bist_men   (macro_bist_men),
    .macro_bist_wen   (bist_wen),
    .macro_bist_ren   (bist_ren),
    .macro_bist_addr  (bist_addr),
    .macro_bist_din   (bist_din),
    .read_word        (read_word)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // The macro output settles late in the cycle after the read (7.32 ns at the
  // slow corner), so it is registered here before any logic sees it.
  logic read_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      dout           <= 64'd0;
    end else begin
      read_pending_q <= (macro_men && ren) || (macro_bist_men && bist_ren);
      if (read_pending_q) begin
        dout <= read_word;
      end
    end
  end

  assign bist_dout = dout;

  // ---------------------------------------------------------------------------
  // Switch rule
  // ---------------------------------------------------------------------------

  // Checked against the enables as the macro sees them, one and two cycles
  // back, so that a change of A_BIST_EN next to an access fails in every bench.
  logic enable_last_q;
  logic enable_before_q;
  logic access_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last_q   <= 1'b0;
      enable_before_q <= 1'b0;
      access_last_q   <= 1'b0;
    end else begin
      enable_last_q   <= bist_enable_q;
      enable_before_q <= enable_last_q;
      access_last_q   <= macro_access;
      bist_switch_quiet : assert (
        !(macro_access && (bist_enable_q != enable_last_q || enable_last_q != enable_before_q)) &&
        !(access_last_q && bist_enable_q != enable_last_q)
      ) else $error("SRAM access next to an A_BIST_EN change");
    end
  end

endmodule
