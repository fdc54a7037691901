// =============================================================================
// carrier_loop_proof.sv   Carrier loop mutant against the RTL, from reset
// =============================================================================

module carrier_loop_proof (
  input clk,
  input rst_n,
  input dump
);

  wire trigger;

  miter u_miter (
    .in_clk   (clk),
    .in_rst_n (rst_n),
    .in_dump  (dump),
    .trigger  (trigger)
  );

  // Environment
  reg dump_seen;

  always @(posedge clk) dump_seen <= dump;

  initial assume (!rst_n);

`ifndef FREE_DUMP
  always @* assume (!(dump && dump_seen));
`endif

  always @* assert (!trigger);

endmodule
