// Block LMS engine
//
// An armed shot leaves {s, x} for samples O..O+511 in u_drvcap while the monitor side fills u_moncap.
// Once both are complete we make one pass: for each sample i we fetch its drive word and monitor
// sample, form the saturated error e[i], push x[i] >> 1 into the history and spend FIR_TAPS cycles on
// one multiply-accumulate per tap. The rounded tap updates then go to the shadow set one per cycle,
// followed by lms_commit. A datapath reset aborts the pass, and a partly written shadow set is not committed.
module lms #(
  parameter int FIR_TAPS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    dp_rst_n,
  input  logic                    scan_en,

  input  logic [3:0]              lms_mu,
  input  logic [8:0]              drv_offset,
  input  logic [8:0]              lms_align,
  input  logic [15:0]             mon_scale,
  input  logic [FIR_TAPS*12-1:0]  active_flat,

  input  logic                    capture_arm,
  input  logic                    capture_done,
  input  logic                    capture_dropped_evt,

  input  logic                    cap_valid,
  input  logic [9:0]              cap_index,
  input  logic [15:0]             cap_s,
  input  logic [15:0]             cap_x,

  output logic                    lms_mon_read,
  output logic [8:0]              lms_mon_addr,
  input  logic [31:0]             mon_word,

  input  logic                    drv_read,
  input  logic [8:0]              drv_read_addr,
  output logic [31:0]             drv_word,

  output logic                    lms_busy,
  output logic                    lms_coef_wr,
  output logic [3:0]              lms_coef_tap,
  output logic [11:0]             lms_coef_data,
  output logic                    lms_commit,
  output logic [31:0]             lms_error,
  output logic [15:0]             lms_passes
);

  localparam int TAP_BITS = 4;
  localparam int INDEX_BITS = $clog2(FIR_TAPS);
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(FIR_TAPS - 1);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ARMED,
    ENGINE_RUN,
    ENGINE_DRAIN,
    ENGINE_UPDATE,
    ENGINE_COMMIT
  } engine_state_t;

  engine_state_t state_q;

  logic [8:0]          offset_q;
  logic                drive_done_q;
  logic                monitor_done_q;
  logic [9:0]          group_q;
  logic [TAP_BITS-1:0] slot_q;
  logic [2:0]          drain_q;
  logic [TAP_BITS-1:0] update_tap_q;
  logic                group_last_slot;
  logic                fetch;

  assign group_last_slot = (slot_q == LAST_TAP);
  assign fetch           = (state_q == ENGINE_RUN) && (slot_q == '0) && !group_q[9];

  // Drive capture write
  logic        record_q;
  logic [8:0]  record_addr_q;
  logic [31:0] record_data_q;
  logic [9:0]  record_index;
  logic        record_hit;

  assign record_index = cap_index - {1'b0, offset_q};
  assign record_hit   = (state_q == ENGINE_ARMED) && !drive_done_q && cap_valid
                        && (cap_index >= {1'b0, offset_q}) && !record_index[9];

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      record_q      <= 1'b0;
      record_addr_q <= '0;
      record_data_q <= '0;
    end else begin
      record_q <= record_hit;
      if (record_hit) begin
        record_addr_q <= record_index[8:0];
        record_data_q <= {cap_s, cap_x};
      end
    end
  end

  // Drive capture memory
  logic        drv_men;
  logic [8:0]  drv_addr;
  logic [31:0] drv_dout;
  logic        drv_read_q;

  assign drv_men  = record_q | fetch | drv_read;
  assign drv_addr = record_q ? record_addr_q : (fetch ? group_q[8:0] : drv_read_addr);

  sram_sp_512x32 u_drvcap (
    .clk  (core_clk),
    .men  (drv_men),
    .wen  (record_q),
    .ren  (~record_q),
    .addr (drv_addr),
    .din  (record_data_q),
    .dout (drv_dout)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drv_read_q <= 1'b0;
      drv_word   <= '0;
    end else begin
      drv_read_q <= drv_men & ~record_q;
      if (drv_read_q) begin
        drv_word <= drv_dout;
      end
    end
  end

  // Monitor sample fetch
  logic [9:0] monitor_index;

  assign monitor_index = group_q + {1'b0, lms_align};
  assign lms_mon_read  = fetch;
  assign lms_mon_addr  = monitor_index[9:1];

  // Control
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      state_q        <= ENGINE_IDLE;
      offset_q       <= '0;
      drive_done_q   <= 1'b0;
      monitor_done_q <= 1'b0;
      group_q        <= '0;
      slot_q         <= '0;
      drain_q        <= '0;
      update_tap_q   <= '0;
    end else begin
      case (state_q)
        ENGINE_IDLE: begin
          drive_done_q   <= 1'b0;
          monitor_done_q <= 1'b0;
          if (capture_arm) begin
            state_q  <= ENGINE_ARMED;
            offset_q <= drv_offset;
          end
        end
        ENGINE_ARMED: begin
          if (record_hit && (record_index[8:0] == 9'd511)) begin
            drive_done_q <= 1'b1;
          end
          if (capture_done) begin
            monitor_done_q <= 1'b1;
          end
          if (capture_dropped_evt) begin
            state_q <= ENGINE_IDLE;
          end else if (drive_done_q && monitor_done_q && !record_q) begin
            state_q <= ENGINE_RUN;
            group_q <= '0;
            slot_q  <= '0;
          end
        end
        ENGINE_RUN: begin
          if (group_last_slot) begin
            slot_q  <= '0;
            group_q <= group_q + 10'd1;
            if (group_q == 10'd512) begin
              state_q <= ENGINE_DRAIN;
              drain_q <= '0;
            end
          end else begin
            slot_q <= slot_q + 1'b1;
          end
        end
        ENGINE_DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd3) begin
            state_q      <= ENGINE_UPDATE;
            update_tap_q <= '0;
          end
        end
        ENGINE_UPDATE: begin
          update_tap_q <= update_tap_q + 1'b1;
          if (update_tap_q == LAST_TAP) begin
            state_q <= ENGINE_COMMIT;
            drain_q <= '0;
          end
        end
        ENGINE_COMMIT: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd4) begin
            state_q <= ENGINE_IDLE;
          end
        end
        default: begin
          state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Error pipeline: fetch, memory data, operand select, scale product, saturated error
  logic               fetch_q;
  logic               half_q;
  logic               select_valid_q;
  logic [11:0]        monitor_sample_q;
  logic [15:0]        drive_s_q;
  logic [14:0]        drive_half_q;
  logic               scale_valid_q;
  logic [27:0]        scaled_q;
  logic [15:0]        scale_s_q;
  logic [14:0]        scale_x_q;
  logic               error_valid_q;
  logic signed [15:0] error_next_q;
  logic [14:0]        history_next_q;
  logic               select_pending_q;
  logic               select_half_q;
  logic signed [20:0] difference;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      fetch_q          <= 1'b0;
      half_q           <= 1'b0;
      select_pending_q <= 1'b0;
      select_half_q    <= 1'b0;
      select_valid_q   <= 1'b0;
      monitor_sample_q <= '0;
      drive_s_q        <= '0;
      drive_half_q     <= '0;
      scale_valid_q    <= 1'b0;
      scaled_q         <= '0;
      scale_s_q        <= '0;
      scale_x_q        <= '0;
      error_valid_q    <= 1'b0;
      error_next_q     <= '0;
      history_next_q   <= '0;
    end else begin
      fetch_q          <= fetch;
      half_q           <= monitor_index[0];
      select_pending_q <= fetch_q;
      select_half_q    <= half_q;

      select_valid_q <= select_pending_q;
      if (select_pending_q) begin
        monitor_sample_q <= select_half_q ? mon_word[27:16] : mon_word[11:0];
        drive_s_q        <= drv_word[31:16];
        drive_half_q     <= drv_word[15:1];
      end

      scale_valid_q <= select_valid_q;
      if (select_valid_q) begin
        scaled_q  <= monitor_sample_q * mon_scale;
        scale_s_q <= drive_s_q;
        scale_x_q <= drive_half_q;
      end

      error_valid_q <= scale_valid_q;
      if (scale_valid_q) begin
        if (difference > 21'sd32767) begin
          error_next_q <= 16'sh7FFF;
        end else if (difference < -21'sd32768) begin
          error_next_q <= 16'sh8000;
        end else begin
          error_next_q <= difference[15:0];
        end
        history_next_q <= scale_x_q;
      end
    end
  end

  assign difference = $signed({5'd0, scale_s_q}) - $signed({1'b0, scaled_q[27:8]});

  // Error magnitude sum
  logic [15:0] error_magnitude_q;
  logic        magnitude_valid_q;
  logic [31:0] error_sum_q;
  logic [32:0] error_sum_next;

  assign error_sum_next = {1'b0, error_sum_q} + {17'd0, error_magnitude_q};

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      error_magnitude_q <= '0;
      magnitude_valid_q <= 1'b0;
      error_sum_q       <= '0;
    end else begin
      magnitude_valid_q <= error_valid_q;
      if (error_valid_q) begin
        error_magnitude_q <= error_next_q[15] ? 16'd0 - error_next_q : error_next_q;
      end
      if (state_q == ENGINE_ARMED) begin
        error_sum_q <= '0;
      end else if (magnitude_valid_q) begin
        error_sum_q <= error_sum_next[32] ? 32'hFFFF_FFFF : error_sum_next[31:0];
      end
    end
  end

  // Current error and x history, loaded at the end of each group
  logic signed [15:0] error_q;
  logic [14:0]        history_q [FIR_TAPS];
  logic               group_has_sample;

  assign group_has_sample = (state_q == ENGINE_RUN) && (group_q != 10'd0);

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      error_q <= '0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        history_q[k] <= '0;
      end
    end else if (state_q == ENGINE_ARMED) begin
      error_q <= '0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        history_q[k] <= '0;
      end
    end else if ((state_q == ENGINE_RUN) && group_last_slot && !group_q[9]) begin
      error_q      <= error_next_q;
      history_q[0] <= history_next_q;
      for (int k = 1; k < FIR_TAPS; k++) begin
        history_q[k] <= history_q[k - 1];
      end
    end
  end

  // Multiply-accumulate: operands, product, accumulate
  logic signed [15:0]   mac_a_q;
  logic signed [15:0]   mac_b_q;
  logic                 mac_valid_q;
  logic [TAP_BITS-1:0]  mac_tap_q;
  logic signed [31:0]   product_q;
  logic signed [40:0]   acc_pick_q;
  logic [FIR_TAPS-1:0]  acc_enable_q;
  logic                 acc_clear_q;
  logic signed [40:0]   acc_q [FIR_TAPS];
  logic signed [40:0]   acc_next;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mac_a_q      <= '0;
      mac_b_q      <= '0;
      mac_valid_q  <= 1'b0;
      mac_tap_q    <= '0;
      product_q    <= '0;
      acc_pick_q   <= '0;
      acc_enable_q <= '0;
      acc_clear_q  <= 1'b0;
    end else begin
      mac_valid_q <= group_has_sample;
      mac_tap_q   <= slot_q;
      if (group_has_sample) begin
        mac_a_q <= error_q;
        mac_b_q <= $signed({1'b0, history_q[slot_q[INDEX_BITS-1:0]]});
      end

      product_q  <= mac_a_q * mac_b_q;
      acc_pick_q <= acc_q[mac_tap_q[INDEX_BITS-1:0]];

      acc_clear_q <= (state_q == ENGINE_ARMED);
      for (int k = 0; k < FIR_TAPS; k++) begin
        acc_enable_q[k] <= (state_q == ENGINE_ARMED) || (mac_valid_q && (mac_tap_q == TAP_BITS'(k)));
      end
    end
  end

  assign acc_next = acc_clear_q ? 41'sd0 : acc_pick_q + {{9{product_q[31]}}, product_q};

  // Each accumulator loads once every FIR_TAPS cycles, so the bank sits behind one gate per tap.
  genvar t;
  generate
    for (t = 0; t < FIR_TAPS; t++) begin : g_acc
      logic acc_clk;

      cell_clock_gate u_acc_gate (
        .clk     (core_clk),
        .enable  (acc_enable_q[t]),
        .scan_en (scan_en),
        .gclk    (acc_clk)
      );

      logic signed [40:0] value_q;

      always_ff @(posedge acc_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= acc_next;
        end
      end

      assign acc_q[t] = value_q;
    end
  endgenerate

  // Tap update: round, shift, add to the active tap, saturate
  logic               round_valid_q;
  logic [TAP_BITS-1:0] round_tap_q;
  logic signed [41:0] rounded_q;
  logic               shift_valid_q;
  logic [TAP_BITS-1:0] shift_tap_q;
  logic signed [21:0] delta_q;
  logic               sum_valid_q;
  logic [TAP_BITS-1:0] sum_tap_q;
  logic [11:0]        saturated_q;
  logic signed [22:0] tap_sum;
  logic signed [11:0] active_tap;
  logic signed [41:0] round_constant;
  logic signed [41:0] shifted;

  assign round_constant = 42'sd1 <<< (6'd19 + {2'd0, lms_mu});
  assign shifted        = rounded_q >>> (6'd20 + {2'd0, lms_mu});
  assign active_tap     = active_flat[shift_tap_q * 12 +: 12];
  assign tap_sum        = {{11{active_tap[11]}}, active_tap} + {delta_q[21], delta_q};

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      round_valid_q <= 1'b0;
      round_tap_q   <= '0;
      rounded_q     <= '0;
      shift_valid_q <= 1'b0;
      shift_tap_q   <= '0;
      delta_q       <= '0;
      sum_valid_q   <= 1'b0;
      sum_tap_q     <= '0;
      saturated_q   <= '0;
      lms_coef_wr   <= 1'b0;
      lms_coef_tap  <= '0;
      lms_coef_data <= '0;
    end else begin
      round_valid_q <= (state_q == ENGINE_UPDATE);
      round_tap_q   <= update_tap_q;
      rounded_q     <= {acc_q[update_tap_q[INDEX_BITS-1:0]][40], acc_q[update_tap_q[INDEX_BITS-1:0]]} + round_constant;

      shift_valid_q <= round_valid_q;
      shift_tap_q   <= round_tap_q;
      delta_q       <= shifted[21:0];

      sum_valid_q <= shift_valid_q;
      sum_tap_q   <= shift_tap_q;
      if (shift_valid_q) begin
        if (tap_sum > 23'sd2047) begin
          saturated_q <= 12'h7FF;
        end else if (tap_sum < -23'sd2048) begin
          saturated_q <= 12'h800;
        end else begin
          saturated_q <= tap_sum[11:0];
        end
      end

      lms_coef_wr   <= sum_valid_q;
      lms_coef_tap  <= sum_tap_q;
      lms_coef_data <= saturated_q;
    end
  end

  // Commit, pass count and error figure
  logic commit_due;
  assign commit_due = (state_q == ENGINE_COMMIT) && (drain_q == 3'd4);

  logic commit_tail_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lms_commit    <= 1'b0;
      commit_tail_q <= 1'b0;
    end else begin
      lms_commit    <= commit_due;
      commit_tail_q <= lms_commit;
    end
  end

  // The FIR sets commit pending two cycles after lms_commit, so busy is held over those two
  // cycles. Otherwise a shot could arm, or a host shadow write get in, between pass and commit.
  assign lms_busy = (state_q != ENGINE_IDLE) || lms_commit || commit_tail_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lms_passes <= '0;
      lms_error  <= '0;
    end else if (commit_due) begin
      lms_passes <= lms_passes + 16'd1;
      lms_error  <= error_sum_q;
    end
  end

endmodule
