// =============================================================================
// dump_spacing_proof.sv   Tracking dump never in two cycles in a row
// =============================================================================

module dump_spacing_proof (
  input clk,
  input rst_n
);

  wire epoch;
  wire dump;

  // Restart tied low as in roscoff_core, or left free for the bad run
  ranging_code u_tracking_code (
    .clk     (clk),
    .rst_n   (rst_n),
`ifndef FREE_RESTART
    .restart (1'b0),
`endif
    .epoch   (epoch)
  );

  tracking_channel u_tracking (
    .clk   (clk),
    .rst_n (rst_n),
    .epoch (epoch),
    .dump  (dump)
  );

  reg dump_seen;

  always @(posedge clk) dump_seen <= dump;

  initial assume (!rst_n);

  always @* assert (!(dump && dump_seen));

endmodule
