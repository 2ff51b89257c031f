// Pilot lock-in and bias integrator
//
// Monitor samples arrive one entry (two samples) at a time and are taken one per cycle. Counting from
// the flagged entry we run a shot window and then back-to-back idle windows, each 2*H*N samples, and sum
// the samples with the in-phase and quadrature pilot signs and plain. A finished window is latched into
// LOCKIN_*, normalised by its power in a 15-step non-restoring divider, and, unless dark, moves the
// integrator by (quotient - set point) >>> g, clamped to the BIAS_LIMIT range.
module bias_tracker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  input  logic        mon_valid,
  input  logic [1:0]  mon_marker,
  input  logic [11:0] mon_first,
  input  logic [11:0] mon_second,
  input  logic        mon_ready,
  input  logic        csr_mon_reset,
  input  logic        shot_start,
  input  logic [1:0]  shot_bank,

  input  logic        bias_en,
  input  logic [7:0]  pilot_half,
  input  logic [7:0]  bias_periods,
  input  logic [9:0]  bias_offset,
  input  logic [23:0] power_floor,
  input  logic [79:0] setpoints,
  input  logic [3:0]  bias_gain,
  input  logic        bias_negate,
  input  logic [15:0] bias_min,
  input  logic [15:0] bias_max,
  input  logic        bias_wr,
  input  logic [15:0] bias_wr_data,

  output logic [15:0] bias_value,
  output logic [31:0] lockin_i,
  output logic [31:0] lockin_q,
  output logic [31:0] lockin_p,
  output logic [15:0] lockin_quot,
  output logic        dark_evt,
  output logic        bias_clamped_evt
);

  // Sample serialiser. The marker sits on the entry's first or second sample.
  logic        sample_valid_q;
  logic        sample_marker_q;
  logic [11:0] sample_q;
  logic        second_pending_q;
  logic        second_marker_q;
  logic [11:0] second_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sample_valid_q   <= 1'b0;
      sample_marker_q  <= 1'b0;
      sample_q         <= '0;
      second_pending_q <= 1'b0;
      second_marker_q  <= 1'b0;
      second_q         <= '0;
    end else if (mon_valid) begin
      sample_valid_q   <= 1'b1;
      sample_marker_q  <= mon_marker[0];
      sample_q         <= mon_first;
      second_pending_q <= 1'b1;
      second_marker_q  <= mon_marker[1];
      second_q         <= mon_second;
    end else begin
      sample_valid_q   <= second_pending_q;
      sample_marker_q  <= second_pending_q & second_marker_q;
      sample_q         <= second_q;
      second_pending_q <= 1'b0;
    end
  end

  // Bank of the shot behind the next marker
  logic       shot_start_d_q;
  logic [1:0] marker_bank_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      shot_start_d_q <= 1'b0;
      marker_bank_q  <= '0;
    end else begin
      shot_start_d_q <= shot_start;
      if (shot_start_d_q) begin
        marker_bank_q <= shot_bank;
      end
    end
  end

  // Window geometry
  logic [16:0] window_length_q;
  logic [8:0]  period_q;
  logic        shot_fits_q;
  logic        windows_on_q;
  logic [10:0] idle_start_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      window_length_q <= '0;
      period_q        <= '0;
      shot_fits_q     <= 1'b0;
      windows_on_q    <= 1'b0;
      idle_start_q    <= '0;
    end else begin
      window_length_q <= {pilot_half, 1'b0} * bias_periods;
      period_q        <= {pilot_half, 1'b0};
      shot_fits_q     <= ({8'd0, bias_offset} + {1'b0, window_length_q}) <= 18'd1024;
      windows_on_q    <= (pilot_half != 8'd0) && (bias_periods != 8'd0);
      idle_start_q    <= {1'b1, bias_offset};
    end
  end

  // Window control
  logic        started_q;
  logic [10:0] t_q;
  logic        idle_q;
  logic        window_q;
  logic        window_idle_q;
  logic [8:0]  phase_i_q;
  logic [8:0]  phase_q_q;
  logic [7:0]  period_count_q;
  logic [15:0] setpoint_q;
  logic signed [31:0] sum_i_q;
  logic signed [31:0] sum_q_q;
  logic [31:0] sum_p_q;

  logic        started;
  logic [10:0] t_now;
  logic        idle_now;
  logic        window_now;
  logic        start_shot;
  logic        start_idle;
  logic        window_start;
  logic        in_window;
  logic [8:0]  phase_i;
  logic [8:0]  phase_q;
  logic [7:0]  period_count;
  logic        sign_i;
  logic        sign_q;
  logic        period_end;
  logic        window_end;
  logic        window_abort;
  logic        window_type_idle;
  logic [15:0] window_setpoint;

  // Writing N or H to 0 cuts the window under way, and the next window waits for a marker
  assign window_abort = csr_mon_reset | ~mon_ready | ~windows_on_q;

  assign started    = started_q | sample_marker_q;
  assign t_now      = sample_marker_q ? 11'd0 : t_q;
  assign idle_now   = ~sample_marker_q & idle_q;
  assign window_now = ~sample_marker_q & window_q;

  assign start_shot   = started & ~idle_now & windows_on_q & shot_fits_q & (t_now == {1'b0, bias_offset});
  assign start_idle   = started & ~idle_now & windows_on_q & (t_now == idle_start_q);
  assign window_start = start_shot | start_idle;
  assign in_window    = window_now | window_start;

  assign window_type_idle = window_start ? start_idle : window_idle_q;
  assign window_setpoint  = !window_start ? setpoint_q
                          : (start_idle ? setpoints[79:64] : setpoints[marker_bank_q * 16 +: 16]);

  assign phase_i      = window_start ? 9'd0 : phase_i_q;
  assign phase_q      = window_start ? {2'd0, pilot_half[7:1]} : phase_q_q;
  assign period_count = window_start ? 8'd0 : period_count_q;
  assign sign_i       = (phase_i >= {1'b0, pilot_half});
  assign sign_q       = (phase_q >= {1'b0, pilot_half});
  assign period_end   = (phase_i == period_q - 9'd1);
  assign window_end   = period_end & (period_count == bias_periods - 8'd1);


  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      started_q      <= 1'b0;
      t_q            <= '0;
      idle_q         <= 1'b0;
      window_q       <= 1'b0;
      window_idle_q  <= 1'b0;
      phase_i_q      <= '0;
      phase_q_q      <= '0;
      period_count_q <= '0;
      setpoint_q     <= '0;
    end else if (window_abort) begin
      started_q <= 1'b0;
      idle_q    <= 1'b0;
      window_q  <= 1'b0;
    end else if (sample_valid_q) begin
      started_q <= started;
      idle_q    <= idle_now | start_idle;
      if (t_now != 11'h7FF) begin
        t_q <= t_now + 11'd1;
      end else begin
        t_q <= t_now;
      end

      if (window_start) begin
        window_idle_q <= start_idle;
        setpoint_q    <= window_setpoint;
      end

      // An idle window that ends starts the next one with the following sample.
      if (in_window) begin
        if (window_end) begin
          window_q       <= window_type_idle;
          phase_i_q      <= '0;
          phase_q_q      <= {2'd0, pilot_half[7:1]};
          period_count_q <= '0;
        end else begin
          window_q       <= 1'b1;
          phase_i_q      <= period_end ? 9'd0 : phase_i + 9'd1;
          phase_q_q      <= (phase_q == period_q - 9'd1) ? 9'd0 : phase_q + 9'd1;
          period_count_q <= period_end ? period_count + 8'd1 : period_count;
        end
      end else begin
        window_q <= 1'b0;
      end
    end
  end

  // Accumulate, one cycle behind the window control
  logic               add_valid_q;
  logic               add_start_q;
  logic               add_end_q;
  logic               add_negate_i_q;
  logic               add_negate_q_q;
  logic [11:0]        add_sample_q;
  logic [15:0]        add_setpoint_q;
  logic signed [31:0] term_i;
  logic signed [31:0] term_q;
  logic signed [31:0] next_i;
  logic signed [31:0] next_q;
  logic [31:0]        next_p;
  logic               finish;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      add_valid_q    <= 1'b0;
      add_start_q    <= 1'b0;
      add_end_q      <= 1'b0;
      add_negate_i_q <= 1'b0;
      add_negate_q_q <= 1'b0;
      add_sample_q   <= '0;
      add_setpoint_q <= '0;
    end else begin
      add_valid_q    <= sample_valid_q & in_window & ~window_abort;
      add_start_q    <= window_start;
      add_end_q      <= window_end;
      add_negate_i_q <= sign_i;
      add_negate_q_q <= sign_q;
      add_sample_q   <= sample_q;
      add_setpoint_q <= window_setpoint;
    end
  end

  assign term_i = add_negate_i_q ? -$signed({20'd0, add_sample_q}) : $signed({20'd0, add_sample_q});
  assign term_q = add_negate_q_q ? -$signed({20'd0, add_sample_q}) : $signed({20'd0, add_sample_q});
  assign next_i = (add_start_q ? 32'sd0 : sum_i_q) + term_i;
  assign next_q = (add_start_q ? 32'sd0 : sum_q_q) + term_q;
  assign next_p = (add_start_q ? 32'd0 : sum_p_q) + {20'd0, add_sample_q};
  assign finish = add_valid_q & add_end_q & ~window_abort;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
      sum_p_q <= '0;
    end else if (add_valid_q && add_end_q) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
      sum_p_q <= '0;
    end else if (add_valid_q) begin
      sum_i_q <= next_i;
      sum_q_q <= next_q;
      sum_p_q <= next_p;
    end
  end

  // Window result
  logic               result_valid_q;
  logic               result_live_q;
  logic signed [31:0] result_i_q;
  logic signed [31:0] result_q_q;
  logic [31:0]        result_p_q;
  logic [15:0]        result_setpoint_q;
  logic               divider_busy_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      result_valid_q    <= 1'b0;
      result_live_q     <= 1'b0;
      result_i_q        <= '0;
      result_q_q        <= '0;
      result_p_q        <= '0;
      result_setpoint_q <= '0;
    end else begin
      result_valid_q <= finish;
      result_live_q  <= finish & ~bias_wr;
      if (finish) begin
        result_i_q        <= next_i;
        result_q_q        <= next_q;
        result_p_q        <= next_p;
        result_setpoint_q <= add_setpoint_q;
      end
    end
  end

  // Lock-in results
  // A window that finishes while the divider still works on the one before is dropped whole, so the
  // four LOCKIN values always belong to one window.
  logic accept;
  logic lockin_load_q;
  logic lockin_clk;

  assign accept = result_valid_q & ~divider_busy_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lockin_load_q <= 1'b0;
    end else begin
      lockin_load_q <= accept;
    end
  end

  logic signed [31:0] hold_i_q;
  logic signed [31:0] hold_q_q;
  logic [31:0]        hold_p_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold_i_q <= '0;
      hold_q_q <= '0;
      hold_p_q <= '0;
    end else if (accept) begin
      hold_i_q <= result_i_q;
      hold_q_q <= result_q_q;
      hold_p_q <= result_p_q;
    end
  end

  cell_clock_gate u_lockin_gate (
    .clk     (core_clk),
    .enable  (lockin_load_q),
    .scan_en (scan_en),
    .gclk    (lockin_clk)
  );

  always_ff @(posedge lockin_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lockin_i <= '0;
      lockin_q <= '0;
      lockin_p <= '0;
    end else begin
      lockin_i <= hold_i_q;
      lockin_q <= hold_q_q;
      lockin_p <= hold_p_q;
    end
  end

  // Divider set-up: magnitude of I and the dark test
  logic        check_valid_q;
  logic [31:0] magnitude_q;
  logic        negative_q;
  logic        dark_q;
  logic [31:0] power_q;
  logic [15:0] check_setpoint_q;

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      check_valid_q    <= 1'b0;
      magnitude_q      <= '0;
      negative_q       <= 1'b0;
      dark_q           <= 1'b0;
      power_q          <= '0;
      check_setpoint_q <= '0;
    end else begin
      check_valid_q <= accept;
      if (accept) begin
        magnitude_q      <= result_i_q[31] ? 32'd0 - result_i_q : result_i_q;
        negative_q       <= result_i_q[31];
        dark_q           <= (result_p_q == 32'd0) || (result_p_q < {power_floor, 8'd0});
        power_q          <= result_p_q;
        check_setpoint_q <= result_setpoint_q;
      end
    end
  end

  // Serial non-restoring divider: quotient = floor(|I| * 2^14 / P), 15 bits
  logic signed [34:0] remainder_q;
  logic [14:0]        quotient_q;
  logic [3:0]         step_q;
  logic [31:0]        divisor_q;
  logic               divide_negative_q;
  logic [15:0]        divide_setpoint_q;
  logic               divide_done_q;
  logic               divide_live_q;
  logic signed [34:0] remainder_shift;
  logic signed [34:0] remainder_next;

  assign remainder_shift = (step_q == 4'd0) ? remainder_q : (remainder_q <<< 1);
  assign remainder_next  = (step_q == 4'd0 || !remainder_q[34])
                           ? remainder_shift - $signed({3'd0, divisor_q})
                           : remainder_shift + $signed({3'd0, divisor_q});

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      divider_busy_q    <= 1'b0;
      remainder_q       <= '0;
      quotient_q        <= '0;
      step_q            <= '0;
      divisor_q         <= '0;
      divide_negative_q <= 1'b0;
      divide_setpoint_q <= '0;
      divide_done_q     <= 1'b0;
      divide_live_q     <= 1'b0;
    end else begin
      divide_done_q <= 1'b0;
      if (accept) begin
        divide_live_q <= result_live_q & ~bias_wr;
      end else if (bias_wr) begin
        divide_live_q <= 1'b0;
      end
      if (accept) begin
        divider_busy_q <= 1'b1;
      end else if (check_valid_q) begin
        if (dark_q) begin
          divider_busy_q <= 1'b0;
        end else begin
          remainder_q       <= $signed({3'd0, magnitude_q});
          divisor_q         <= power_q;
          divide_negative_q <= negative_q;
          divide_setpoint_q <= check_setpoint_q;
          quotient_q        <= '0;
          step_q            <= '0;
        end
      end else if (divider_busy_q) begin
        remainder_q <= remainder_next;
        quotient_q  <= {quotient_q[13:0], ~remainder_next[34]};
        step_q      <= step_q + 4'd1;
        if (step_q == 4'd14) begin
          divider_busy_q <= 1'b0;
          divide_done_q  <= 1'b1;
        end
      end
    end
  end

  // LOCKIN_QUOT and the dark event
  logic signed [15:0] quotient_signed;
  assign quotient_signed = divide_negative_q ? -$signed({1'b0, quotient_q}) : $signed({1'b0, quotient_q});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lockin_quot <= '0;
      dark_evt    <= 1'b0;
    end else begin
      dark_evt <= check_valid_q & dark_q;
      if (check_valid_q & dark_q) begin
        lockin_quot <= '0;
      end else if (divide_done_q) begin
        lockin_quot <= quotient_signed;
      end
    end
  end

  // Integrator update
  logic               error_valid_q;
  logic signed [16:0] error_q;
  logic               step_valid_q;
  logic signed [16:0] step_value_q;
  logic               sum_valid_q;
  logic signed [24:0] total_q;
  logic signed [16:0] shifted;
  logic signed [23:0] acc_q;

  assign shifted = error_q >>> bias_gain;

  // A host write of BIAS discards the step of every window that has ended and not yet been
  // applied. divide_live_q carries that from the window's last sample through the divider.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      error_valid_q <= 1'b0;
      error_q       <= '0;
      step_valid_q  <= 1'b0;
      step_value_q  <= '0;
      sum_valid_q   <= 1'b0;
      total_q       <= '0;
    end else begin
      error_valid_q <= divide_done_q & divide_live_q & bias_en & ~bias_wr;
      step_valid_q  <= error_valid_q & ~bias_wr;
      sum_valid_q   <= step_valid_q & ~bias_wr;
      if (divide_done_q) begin
        error_q <= {quotient_signed[15], quotient_signed} - {divide_setpoint_q[15], divide_setpoint_q};
      end
      if (error_valid_q) begin
        step_value_q <= bias_negate ? -shifted : shifted;
      end
      if (step_valid_q) begin
        total_q <= {acc_q[23], acc_q} + {{8{step_value_q[16]}}, step_value_q};
      end
    end
  end

  logic signed [16:0] total_bias;
  logic               above_max;
  logic               below_min;

  assign total_bias = total_q[24:8];
  assign above_max  = total_bias > $signed({bias_max[15], bias_max});
  assign below_min  = total_bias < $signed({bias_min[15], bias_min});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_q            <= '0;
      bias_clamped_evt <= 1'b0;
    end else begin
      bias_clamped_evt <= 1'b0;
      if (bias_wr) begin
        acc_q <= {bias_wr_data, 8'd0};
      end else if (sum_valid_q) begin
        if (above_max) begin
          acc_q            <= {bias_max, 8'd0};
          bias_clamped_evt <= 1'b1;
        end else if (below_min) begin
          acc_q            <= {bias_min, 8'd0};
          bias_clamped_evt <= 1'b1;
        end else begin
          acc_q <= total_q[23:0];
        end
      end
    end
  end

  assign bias_value = acc_q[23:8];

endmodule
