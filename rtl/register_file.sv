// =============================================================================
// register_file.sv   Control and status registers with SPI receiver
// =============================================================================

module register_file #(
  parameter int CORRELATORS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // SPI word crossing
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [14:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // Datapath reset
  input  logic        datapath_reset,
  output logic        soft_reset_request,

  // Control
  output logic        carrier_loop_en,
  output logic        code_loop_en,
  output logic        tx_enable,
  output logic        tx_code_en,
  output logic        tx_data_en,
  output logic        loopback,
  output logic        decoder_en,
  output logic [31:0] rx_nco_freq,
  output logic        rx_nco_freq_write,
  output logic [4:0]  carrier_k1,
  output logic [4:0]  carrier_k2,
  output logic [31:0] code_nco_freq,
  output logic [4:0]  code_k1,
  output logic [4:0]  code_k2,
  output logic [10:0] code_slew,
  output logic        code_slew_write,
  output logic [9:0]  code_select,
  output logic [4:0]  symbol_shift,
  output logic [10:0] frame_words,
  output logic [15:0] ratio_m,
  output logic [15:0] ratio_n,
  output logic        ratio_commit,
  output logic [15:0] dwell_samples,
  output logic [3:0]  search_passes,
  output logic        search_start,
  output logic        rx_release,
  output logic        tx_commit,
  output logic        bist_start,

  // Status levels
  input  logic        strobe_locked,
  input  logic        sample_en,
  input  logic        strobe_change,
  input  logic        search_busy,
  input  logic        bist_busy,
  input  logic        ratio_busy,
  input  logic        rx_sw_side,
  input  logic        rx_sw_full,
  input  logic        tx_hw_side,
  input  logic        tx_sw_committed,

  // Interrupt events
  input  logic        strobe_mismatch,
  input  logic        search_done,
  input  logic        bist_complete,
  input  logic        rx_frame_ready,
  input  logic        tx_frame_done,
  input  logic        rx_overflow,
  input  logic        tx_underrun,
  input  logic        nco_step,
  input  logic        epoch_tag,
  input  logic        ratio_applied,

  // Read-only values
  input  logic [31:0] ratio_factor,
  input  logic [10:0] search_peak_phase,
  input  logic [31:0] search_peak_value,
  input  logic [31:0] search_dwells,
  input  logic [23:0] track_e_i,
  input  logic [23:0] track_e_q,
  input  logic [23:0] track_p_i,
  input  logic [23:0] track_p_q,
  input  logic [23:0] track_l_i,
  input  logic [23:0] track_l_q,
  input  logic [31:0] carrier_freq,
  input  logic [31:0] code_freq,
  input  logic [31:0] range_tag_cycles,
  input  logic [31:0] range_tag_phase,
  input  logic [31:0] range_tag_count,
  input  logic        decoded_bit_valid,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [6:0]  bist_fail_macros,

  // Frame buffer port
  output logic        fb_request,
  output logic        fb_write,
  output logic [11:0] fb_address,
  output logic [31:0] fb_write_data,
  input  logic        fb_done,
  input  logic [31:0] fb_read_data,

  // Status pins
  output logic        status_lock,
  output logic        status_irq
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [14:0] ADDRESS_ID                = 15'h0000;
  localparam logic [14:0] ADDRESS_CONFIG            = 15'h0001;
  localparam logic [14:0] ADDRESS_CONTROL           = 15'h0002;
  localparam logic [14:0] ADDRESS_SOFT_RESET        = 15'h0003;
  localparam logic [14:0] ADDRESS_STATUS            = 15'h0004;
  localparam logic [14:0] ADDRESS_IRQ_PENDING       = 15'h0005;
  localparam logic [14:0] ADDRESS_IRQ_ENABLE        = 15'h0006;
  localparam logic [14:0] ADDRESS_RX_NCO_FREQ       = 15'h0008;
  localparam logic [14:0] ADDRESS_CARRIER_GAINS     = 15'h0009;
  localparam logic [14:0] ADDRESS_CODE_NCO_FREQ     = 15'h000A;
  localparam logic [14:0] ADDRESS_CODE_GAINS        = 15'h000B;
  localparam logic [14:0] ADDRESS_CODE_SLEW         = 15'h000C;
  localparam logic [14:0] ADDRESS_CODE_SELECT       = 15'h000D;
  localparam logic [14:0] ADDRESS_SYMBOL_SHIFT      = 15'h000E;
  localparam logic [14:0] ADDRESS_FRAME_WORDS       = 15'h000F;
  localparam logic [14:0] ADDRESS_RATIO_M           = 15'h0010;
  localparam logic [14:0] ADDRESS_RATIO_N           = 15'h0011;
  localparam logic [14:0] ADDRESS_RATIO_COMMIT      = 15'h0012;
  localparam logic [14:0] ADDRESS_RATIO_FACTOR      = 15'h0013;
  localparam logic [14:0] ADDRESS_SEARCH_CONTROL    = 15'h0018;
  localparam logic [14:0] ADDRESS_SEARCH_PEAK_PHASE = 15'h0019;
  localparam logic [14:0] ADDRESS_SEARCH_PEAK_VALUE = 15'h001A;
  localparam logic [14:0] ADDRESS_SEARCH_DWELLS     = 15'h001B;
  localparam logic [14:0] ADDRESS_TRACK_E_I         = 15'h0020;
  localparam logic [14:0] ADDRESS_TRACK_E_Q         = 15'h0021;
  localparam logic [14:0] ADDRESS_TRACK_P_I         = 15'h0022;
  localparam logic [14:0] ADDRESS_TRACK_P_Q         = 15'h0023;
  localparam logic [14:0] ADDRESS_TRACK_L_I         = 15'h0024;
  localparam logic [14:0] ADDRESS_TRACK_L_Q         = 15'h0025;
  localparam logic [14:0] ADDRESS_CARRIER_FREQ      = 15'h0026;
  localparam logic [14:0] ADDRESS_CODE_FREQ         = 15'h0027;
  localparam logic [14:0] ADDRESS_RANGE_TAG_CYCLES  = 15'h0028;
  localparam logic [14:0] ADDRESS_RANGE_TAG_PHASE   = 15'h0029;
  localparam logic [14:0] ADDRESS_RANGE_TAG_COUNT   = 15'h002A;
  localparam logic [14:0] ADDRESS_RX_RELEASE        = 15'h0030;
  localparam logic [14:0] ADDRESS_TX_COMMIT         = 15'h0031;
  localparam logic [14:0] ADDRESS_DECODED_BITS      = 15'h0032;
  localparam logic [14:0] ADDRESS_BIST_CONTROL      = 15'h0038;
  localparam logic [14:0] ADDRESS_BIST_STATUS       = 15'h0039;

  localparam logic [31:0] CHIP_ID       = 32'h524F_5331;
  localparam logic [7:0]  ACS_UNITS     = 8'd16;
  localparam logic [31:0] BLOCKED_READ  = 32'hDEAD_BEEF;
  localparam logic [5:0]  FB_WAIT_LIMIT = 6'd48;

  // ---------------------------------------------------------------------------
  // SPI request receiver
  // ---------------------------------------------------------------------------

  logic request_synced;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    DECODE  = 2'd1,
    FB_WAIT = 2'd2,
    RESPOND = 2'd3
  } access_state_t;

  access_state_t state_q;
  logic          request_seen_q;
  logic          access_write_q;
  logic [14:0]   access_address_q;
  logic [31:0]   access_data_q;
  logic [5:0]    fb_wait_q;

  // The word register is stable for many cycles after its toggle arrives, so
  // it is sampled here without further synchronization.
  logic new_request;
  logic is_register;
  logic is_rx_buffer;
  logic is_tx_buffer;
  logic register_write;

  assign new_request    = (request_synced != request_seen_q);
  assign is_rx_buffer   = (access_address_q[14:11] == 4'b0010);
  assign is_tx_buffer   = (access_address_q[14:11] == 4'b0100);
  assign is_register    = !is_rx_buffer && !is_tx_buffer;
  assign register_write = (state_q == DECODE) && is_register && access_write_q;

  logic [31:0] register_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= IDLE;
      request_seen_q     <= 1'b0;
      access_write_q     <= 1'b0;
      access_address_q   <= 15'd0;
      access_data_q      <= 32'd0;
      fb_wait_q          <= 6'd0;
      fb_request         <= 1'b0;
      acknowledge_toggle <= 1'b0;
      read_data          <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (new_request) begin
            state_q          <= DECODE;
            request_seen_q   <= request_synced;
            access_write_q   <= request_write;
            access_address_q <= request_address;
            access_data_q    <= request_data;
          end
        end

        // Frame buffers are blocked while the datapath is in reset, and the
        // receive buffers are read-only.
        DECODE: begin
          state_q <= RESPOND;
          if (is_register) begin
            if (!access_write_q) begin
              read_data <= register_value;
            end
          end else if (datapath_reset) begin
            if (!access_write_q) begin
              read_data <= BLOCKED_READ;
            end
          end else if (is_tx_buffer || !access_write_q) begin
            state_q    <= FB_WAIT;
            fb_request <= 1'b1;
            fb_wait_q  <= 6'd0;
          end
        end

        // The datapath has priority at the macro, so the wait is bounded to
        // return an answer well inside the frame's turnaround bits.
        FB_WAIT: begin
          fb_wait_q <= fb_wait_q + 6'd1;
          if (fb_done) begin
            state_q    <= RESPOND;
            fb_request <= 1'b0;
            if (!access_write_q) begin
              read_data <= fb_read_data;
            end
          end else if (datapath_reset || fb_wait_q == FB_WAIT_LIMIT) begin
            state_q    <= RESPOND;
            fb_request <= 1'b0;
            if (!access_write_q) begin
              read_data <= BLOCKED_READ;
            end
          end
        end

        RESPOND: begin
          state_q            <= IDLE;
          acknowledge_toggle <= request_seen_q;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign fb_write      = access_write_q;
  assign fb_address    = {is_tx_buffer, access_address_q[10:0]};
  assign fb_write_data = access_data_q;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic [6:0]  control_q;
  logic [9:0]  irq_enable_q;
  logic [19:0] search_control_q;

  assign carrier_loop_en = control_q[0];
  assign code_loop_en    = control_q[1];
  assign tx_enable       = control_q[2];
  assign tx_code_en      = control_q[3];
  assign tx_data_en      = control_q[4];
  assign loopback        = control_q[5];
  assign decoder_en      = control_q[6];
  assign dwell_samples   = search_control_q[15:0];
  assign search_passes   = search_control_q[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q          <= 7'd0;
      irq_enable_q       <= 10'd0;
      rx_nco_freq        <= 32'd0;
      carrier_k1         <= 5'd5;
      carrier_k2         <= 5'd10;
      code_nco_freq      <= 32'h68C1_54CA;
      code_k1            <= 5'd8;
      code_k2            <= 5'd12;
      code_slew          <= 11'd0;
      code_select        <= 10'h3FF;
      symbol_shift       <= 5'd8;
      frame_words        <= 11'd1024;
      ratio_m            <= 16'd1;
      ratio_n            <= 16'd1;
      search_control_q   <= 20'h0_0100;
      soft_reset_request <= 1'b0;
      rx_nco_freq_write  <= 1'b0;
      code_slew_write    <= 1'b0;
      ratio_commit       <= 1'b0;
      search_start       <= 1'b0;
      rx_release         <= 1'b0;
      tx_commit          <= 1'b0;
      bist_start         <= 1'b0;
    end else begin
      soft_reset_request <= 1'b0;
      rx_nco_freq_write  <= 1'b0;
      code_slew_write    <= 1'b0;
      ratio_commit       <= 1'b0;
      search_start       <= 1'b0;
      rx_release         <= 1'b0;
      tx_commit          <= 1'b0;
      bist_start         <= 1'b0;

      if (register_write) begin
        case (access_address_q)
          ADDRESS_CONTROL: begin
            control_q <= access_data_q[6:0];
          end
          ADDRESS_SOFT_RESET: begin
            soft_reset_request <= access_data_q[0];
          end
          ADDRESS_IRQ_ENABLE: begin
            irq_enable_q <= access_data_q[9:0];
          end
          ADDRESS_RX_NCO_FREQ: begin
            rx_nco_freq       <= access_data_q;
            rx_nco_freq_write <= 1'b1;
          end
          ADDRESS_CARRIER_GAINS: begin
            carrier_k1 <= access_data_q[4:0];
            carrier_k2 <= access_data_q[12:8];
          end
          ADDRESS_CODE_NCO_FREQ: begin
            code_nco_freq <= access_data_q;
          end
          ADDRESS_CODE_GAINS: begin
            code_k1 <= access_data_q[4:0];
            code_k2 <= access_data_q[12:8];
          end
          ADDRESS_CODE_SLEW: begin
            code_slew       <= access_data_q[10:0];
            code_slew_write <= 1'b1;
          end
          ADDRESS_CODE_SELECT: begin
            code_select <= access_data_q[9:0];
          end
          ADDRESS_SYMBOL_SHIFT: begin
            symbol_shift <= access_data_q[4:0];
          end
          ADDRESS_FRAME_WORDS: begin
            frame_words <= access_data_q[10:0];
          end
          ADDRESS_RATIO_M: begin
            ratio_m <= access_data_q[15:0];
          end
          ADDRESS_RATIO_N: begin
            ratio_n <= access_data_q[15:0];
          end
          ADDRESS_RATIO_COMMIT: begin
            ratio_commit <= 1'b1;
          end
          ADDRESS_SEARCH_CONTROL: begin
            search_control_q <= access_data_q[19:0];
            search_start     <= access_data_q[31];
          end
          ADDRESS_RX_RELEASE: begin
            rx_release <= 1'b1;
          end
          ADDRESS_TX_COMMIT: begin
            tx_commit <= 1'b1;
          end
          ADDRESS_BIST_CONTROL: begin
            bist_start <= access_data_q[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts and status pins
  // ---------------------------------------------------------------------------

  logic [9:0] irq_pending_q;
  logic [9:0] irq_events;
  logic [9:0] irq_clear;
  logic [9:0] irq_pending_next;
  logic       mismatch_since_lock_q;

  // Bits 0, 1 and 3 to 8 come from the datapath. datapath_reset is high from
  // the edge before dp_rst_n falls, so from the edge at which dp_rst_n falls
  // none of them sets its bit, including one that the datapath registered in
  // the edge before. bist_done and ratio_applied keep their edges.
  localparam logic [9:0] DATAPATH_EVENTS = 10'b01_1111_1011;

  assign irq_events = {ratio_applied, epoch_tag, nco_step, tx_underrun, rx_overflow,
                       tx_frame_done, rx_frame_ready, bist_complete, search_done, strobe_mismatch}
                      & ~(DATAPATH_EVENTS & {10{datapath_reset}});

  assign irq_clear = (register_write && access_address_q == ADDRESS_IRQ_PENDING) ? access_data_q[9:0] : 10'd0;

  // An event in the cycle of a clearing write stays pending.
  assign irq_pending_next = (irq_pending_q & ~irq_clear) | irq_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pending_q         <= 10'd0;
      mismatch_since_lock_q <= 1'b0;
    end else begin
      irq_pending_q         <= irq_pending_next;
      mismatch_since_lock_q <= strobe_locked && (mismatch_since_lock_q || strobe_mismatch);
    end
  end

  // ---------------------------------------------------------------------------
  // Status pins
  // ---------------------------------------------------------------------------

  // The status pads take about 5 ns into the 5 pF board load, so the pins are
  // timed as two-cycle paths. Their registers load at most every other edge,
  // on the edge after each sample-phase edge. Before the lock the strobe
  // changes stand in for the sample phase, so the lock shows on status_lock
  // at a fixed edge, and without a strobe the registers load every third edge.
  // status_update_q is never high in two cycles in a row, which the assertion
  // below checks.
  logic status_update_q;
  logic status_update_last_q;
  logic phase_hint;

  assign phase_hint = strobe_locked ? sample_en : strobe_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_update_q      <= 1'b0;
      status_update_last_q <= 1'b0;
      status_lock          <= 1'b0;
      status_irq           <= 1'b0;
    end else begin
      status_update_q      <= !status_update_q && (phase_hint || !status_update_last_q);
      status_update_last_q <= status_update_q;
      if (status_update_q) begin
        status_lock <= strobe_locked && !mismatch_since_lock_q && !strobe_mismatch;
        status_irq  <= |(irq_pending_q & irq_enable_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(status_update_q && status_update_last_q))
        else $error("status pins loaded in two cycles in a row");
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded bit count
  // ---------------------------------------------------------------------------

  // Counts from the end of the last datapath reset, so it is held at zero
  // while the datapath is in reset.
  logic [31:0] decoded_bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_bits_q <= 32'd0;
    end else if (datapath_reset) begin
      decoded_bits_q <= 32'd0;
    end else if (decoded_bit_valid) begin
      decoded_bits_q <= decoded_bits_q + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  logic [31:0] status_word;

  assign status_word = {23'd0, tx_sw_committed, tx_hw_side, rx_sw_full, rx_sw_side,
                        ratio_busy, datapath_reset, bist_busy, search_busy, strobe_locked};

  always_comb begin
    case (access_address_q)
      ADDRESS_ID:                register_value = CHIP_ID;
      ADDRESS_CONFIG:            register_value = {16'd0, ACS_UNITS, 8'(CORRELATORS)};
      ADDRESS_CONTROL:           register_value = {25'd0, control_q};
      ADDRESS_SOFT_RESET:        register_value = {31'd0, datapath_reset};
      ADDRESS_STATUS:            register_value = status_word;
      ADDRESS_IRQ_PENDING:       register_value = {22'd0, irq_pending_q};
      ADDRESS_IRQ_ENABLE:        register_value = {22'd0, irq_enable_q};
      ADDRESS_RX_NCO_FREQ:       register_value = rx_nco_freq;
      ADDRESS_CARRIER_GAINS:     register_value = {19'd0, carrier_k2, 3'd0, carrier_k1};
      ADDRESS_CODE_NCO_FREQ:     register_value = code_nco_freq;
      ADDRESS_CODE_GAINS:        register_value = {19'd0, code_k2, 3'd0, code_k1};
      ADDRESS_CODE_SELECT:       register_value = {22'd0, code_select};
      ADDRESS_SYMBOL_SHIFT:      register_value = {27'd0, symbol_shift};
      ADDRESS_FRAME_WORDS:       register_value = {21'd0, frame_words};
      ADDRESS_RATIO_M:           register_value = {16'd0, ratio_m};
      ADDRESS_RATIO_N:           register_value = {16'd0, ratio_n};
      ADDRESS_RATIO_FACTOR:      register_value = ratio_factor;
      ADDRESS_SEARCH_CONTROL:    register_value = {12'd0, search_control_q};
      ADDRESS_SEARCH_PEAK_PHASE: register_value = {21'd0, search_peak_phase};
      ADDRESS_SEARCH_PEAK_VALUE: register_value = search_peak_value;
      ADDRESS_SEARCH_DWELLS:     register_value = search_dwells;
      ADDRESS_TRACK_E_I:         register_value = {{8{track_e_i[23]}}, track_e_i};
      ADDRESS_TRACK_E_Q:         register_value = {{8{track_e_q[23]}}, track_e_q};
      ADDRESS_TRACK_P_I:         register_value = {{8{track_p_i[23]}}, track_p_i};
      ADDRESS_TRACK_P_Q:         register_value = {{8{track_p_q[23]}}, track_p_q};
      ADDRESS_TRACK_L_I:         register_value = {{8{track_l_i[23]}}, track_l_i};
      ADDRESS_TRACK_L_Q:         register_value = {{8{track_l_q[23]}}, track_l_q};
      ADDRESS_CARRIER_FREQ:      register_value = carrier_freq;
      ADDRESS_CODE_FREQ:         register_value = code_freq;
      ADDRESS_RANGE_TAG_CYCLES:  register_value = range_tag_cycles;
      ADDRESS_RANGE_TAG_PHASE:   register_value = range_tag_phase;
      ADDRESS_RANGE_TAG_COUNT:   register_value = range_tag_count;
      ADDRESS_DECODED_BITS:      register_value = decoded_bits_q;
      ADDRESS_BIST_STATUS:       register_value = {17'd0, bist_fail_macros, 6'd0, bist_fail, bist_done};
      default:                   register_value = 32'd0;
    endcase
  end

endmodule
