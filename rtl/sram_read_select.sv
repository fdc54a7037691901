// =============================================================================
// sram_read_select.sv   Test-mode read data of an SRAM wrapper
// =============================================================================

// Kept as a level of its own through mapping, so that the flow can find the
// bypass cells by instance name and move their taps onto the macro pin nets.
(* keep_hierarchy *)
module sram_read_select #(
  parameter int WORD_BITS    = 32,
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    test_mode,
  input  logic [WORD_BITS-1:0]    macro_dout,
  input  logic                    men_request,
  input  logic                    macro_men,
  input  logic                    macro_wen,
  input  logic                    macro_ren,
  input  logic [ADDRESS_BITS-1:0] macro_addr,
  input  logic [WORD_BITS-1:0]    macro_din,
  input  logic                    macro_bist_en,
  input  logic                    bist_men_request,
  input  logic                    macro_bist_men,
  input  logic                    macro_bist_wen,
  input  logic                    macro_bist_ren,
  input  logic [ADDRESS_BITS-1:0] macro_bist_addr,
  input  logic [WORD_BITS-1:0]    macro_bist_din,
  output logic [WORD_BITS-1:0]    read_word
);

  // ---------------------------------------------------------------------------
  // Bypass word
  // ---------------------------------------------------------------------------

  // The address and enable pins stand between the two middle bits of the
  // word, so each port's parity joins the data bit on its side. Each parity
  // takes the enable request ahead of the test_mode gate and the gated pin
  // net behind it: the pin net is 0 in test mode, so the request is seen
  // through it and a pin net stuck at 1 flips the parity.
  localparam int FUNCTIONAL_BIT = WORD_BITS / 2 - 1;
  localparam int BIST_BIT       = WORD_BITS / 2;

  logic                 functional_parity;
  logic                 bist_parity;
  logic [WORD_BITS-1:0] bypass_word;

  assign functional_parity = ^{men_request, macro_men, macro_wen, macro_ren, macro_addr};
  assign bist_parity       = ^{macro_bist_en, bist_men_request, macro_bist_men, macro_bist_wen,
                               macro_bist_ren, macro_bist_addr};

  always_comb begin
    bypass_word                 = macro_din ^ macro_bist_din;
    bypass_word[FUNCTIONAL_BIT] = bypass_word[FUNCTIONAL_BIT] ^ functional_parity;
    bypass_word[BIST_BIT]       = bypass_word[BIST_BIT] ^ bist_parity;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign read_word = test_mode ? bypass_word : macro_dout;

endmodule
