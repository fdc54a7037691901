// =============================================================================
// miter_proof.sv   Mutant miter outputs equal from reset
// =============================================================================

module miter_proof (
  input clk,
  input rst_n
);

  wire trigger;

  miter u_miter (
    .in_clk   (clk),
    .in_rst_n (rst_n),
    .trigger  (trigger)
  );

  initial assume (!rst_n);

  always @* assert (!trigger);

endmodule
