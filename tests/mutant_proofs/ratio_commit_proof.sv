// =============================================================================
// ratio_commit_proof.sv   Unreset ratio commit against the RTL, from reset
// =============================================================================

// The mutant differs from the RTL only in the ratio_commit flip-flop, which
// has no reader inside register_file. The patched register file therefore
// carries both versions of it, ratio_commit and ratio_commit_mutant, and one
// copy of everything else. The two must agree whenever sys_rst_n is high.
module ratio_commit_proof (
  input clk,
  input rst_n,
  input test_mode
);

  wire        sys_rst_n;
  wire        ratio_commit;
  wire        ratio_commit_mutant;

  reset_sync u_sys_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .extra_reset (1'b0),
    .test_mode   (test_mode),
    .rst_n_out   (sys_rst_n)
  );

  register_file u_registers (
    .clk                 (clk),
    .rst_n               (sys_rst_n),
    .ratio_commit        (ratio_commit),
    .ratio_commit_mutant (ratio_commit_mutant)
  );

  // Reset length
  // The specification asks for rst_n low for 4 clk cycles. Only one rising
  // clk edge with rst_n low before and after it is assumed here.
  reg clk_before    = 1'b1;
  reg rst_n_before  = 1'b1;
  reg edge_in_reset = 1'b0;

  always @($global_clock) begin
    clk_before   <= clk;
    rst_n_before <= rst_n;
    if (rst_n) begin
      edge_in_reset <= 1'b0;
    end else if (clk && !clk_before && !rst_n_before) begin
      edge_in_reset <= 1'b1;
    end
  end

  initial assume (!rst_n);

`ifndef FREE_RESET_LENGTH
  always @* if (rst_n && !rst_n_before) assume (edge_in_reset);
`endif

  always @* if (sys_rst_n) assert (ratio_commit_mutant == ratio_commit);

endmodule
