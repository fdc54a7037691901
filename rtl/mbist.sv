// =============================================================================
// mbist.sv   March C- memory BIST over all seven SRAMs
// =============================================================================

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        complete,
  output logic        done,
  output logic        fail,
  output logic [6:0]  fail_macros,
  output logic        bist_request,
  input  logic [6:0]  bist_ready,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic        tb_bist_men,
  output logic [63:0] tb_bist_din,
  input  logic [31:0] acq0_dout,
  input  logic [31:0] acq1_dout,
  input  logic [63:0] tb_dout,
  input  logic [31:0] rxfb0_dout,
  input  logic [31:0] rxfb1_dout,
  input  logic [31:0] txfb0_dout,
  input  logic [31:0] txfb1_dout
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // March C- elements, run on every macro at once:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // TB has 256 words, so it takes part only while the address is below 256.
  // In the down elements that is the last 256 steps, which keeps its order.
  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RUN     = 3'd2,
    FLUSH   = 3'd3,
    RELEASE = 3'd4
  } bist_state_t;

  bist_state_t state_q;
  logic [2:0]  element_q;
  logic [9:0]  address_q;
  logic        write_phase_q;
  logic [2:0]  wait_q;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_expect;
  logic write_value;
  logic issue_read;
  logic step_done;
  logic last_address;

  assign element_reads  = (element_q != 3'd0);
  assign element_writes = (element_q != 3'd5);
  assign element_down   = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_expect    = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value    = (element_q == 3'd1) || (element_q == 3'd3);
  assign issue_read     = element_reads && !write_phase_q;
  assign step_done      = !(element_reads && element_writes) || write_phase_q;
  assign last_address   = element_down ? (address_q == 10'd0) : (address_q == 10'd1023);

  logic expect_q;

  // March data background: every bit of a write carries the same value, so
  // one flip-flop drives all data inputs of the seven SRAMs.
  logic background_q;

  assign bist_din    = {32{background_q}};
  assign tb_bist_din = {64{background_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      element_q     <= 3'd0;
      address_q     <= 10'd0;
      write_phase_q <= 1'b0;
      wait_q        <= 3'd0;
      busy          <= 1'b0;
      complete      <= 1'b0;
      done          <= 1'b0;
      bist_request  <= 1'b0;
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= 10'd0;
      background_q  <= 1'b0;
      tb_bist_men   <= 1'b0;
      expect_q      <= 1'b0;
    end else begin
      complete    <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      tb_bist_men <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q      <= REQUEST;
            busy         <= 1'b1;
            done         <= 1'b0;
            bist_request <= 1'b1;
          end
        end

        // Wait for every wrapper to finish its switch guard
        REQUEST: begin
          element_q     <= 3'd0;
          address_q     <= 10'd0;
          write_phase_q <= 1'b0;
          if (&bist_ready) begin
            state_q <= RUN;
          end
        end

        RUN: begin
          bist_men    <= 1'b1;
          bist_wen    <= !issue_read;
          bist_ren    <= issue_read;
          bist_addr   <= address_q;
          background_q <= write_value;
          tb_bist_men <= (address_q[9:8] == 2'd0);
          expect_q    <= read_expect;

          if (element_reads && element_writes) begin
            write_phase_q <= !write_phase_q;
          end

          if (step_done) begin
            if (last_address) begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 10'd1023 : 10'd0;
              if (element_q == 3'd5) begin
                state_q <= FLUSH;
                wait_q  <= 3'd0;
              end
            end else if (element_down) begin
              address_q <= address_q - 10'd1;
            end else begin
              address_q <= address_q + 10'd1;
            end
          end
        end

        // Last reads reach the comparators three cycles after issue
        FLUSH: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd3) begin
            state_q      <= RELEASE;
            wait_q       <= 3'd0;
            bist_request <= 1'b0;
          end
        end

        // Hold the datapath reset until the wrappers are back in functional
        // mode, which takes three guard cycles after the request falls.
        RELEASE: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'd4) begin
            state_q  <= IDLE;
            busy     <= 1'b0;
            done     <= 1'b1;
            complete <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------------------

  // A read on the pins in the cycle before edge t lands in the wrapper's
  // read register at edge t + 1, and is compared at edge t + 2.
  logic [1:0] check_q;
  logic [1:0] check_tb_q;
  logic [1:0] check_expect_q;
  logic [6:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q        <= 2'd0;
      check_tb_q     <= 2'd0;
      check_expect_q <= 2'd0;
    end else begin
      check_q        <= {check_q[0], bist_men && bist_ren};
      check_tb_q     <= {check_tb_q[0], tb_bist_men && bist_ren};
      check_expect_q <= {check_expect_q[0], expect_q};
    end
  end

  assign mismatch[0] = (acq0_dout  != {32{check_expect_q[1]}});
  assign mismatch[1] = (acq1_dout  != {32{check_expect_q[1]}});
  assign mismatch[2] = (tb_dout    != {64{check_expect_q[1]}});
  assign mismatch[3] = (rxfb0_dout != {32{check_expect_q[1]}});
  assign mismatch[4] = (rxfb1_dout != {32{check_expect_q[1]}});
  assign mismatch[5] = (txfb0_dout != {32{check_expect_q[1]}});
  assign mismatch[6] = (txfb1_dout != {32{check_expect_q[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_macros <= 7'd0;
    end else if (state_q == IDLE && start) begin
      fail_macros <= 7'd0;
    end else begin
      if (check_q[1]) begin
        fail_macros[0]   <= fail_macros[0] || mismatch[0];
        fail_macros[1]   <= fail_macros[1] || mismatch[1];
        fail_macros[6:3] <= fail_macros[6:3] | mismatch[6:3];
      end
      if (check_tb_q[1]) begin
        fail_macros[2] <= fail_macros[2] || mismatch[2];
      end
    end
  end

  assign fail = |fail_macros;

endmodule
