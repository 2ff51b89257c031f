// Bias tracker unit bench: lock-in windows, divider and integrator against the reference model vectors
`timescale 1ns / 1ps

module bias_tracker_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam int  MAX_SAMPLES = 8192;
  localparam int  MAX_WINDOWS = 64;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dp_rst_n = 1'b0;
  logic        mon_valid = 1'b0;
  logic [1:0]  mon_marker = '0;
  logic [11:0] mon_first = '0;
  logic [11:0] mon_second = '0;
  logic        mon_ready = 1'b1;
  logic        csr_mon_reset = 1'b0;
  logic        shot_start = 1'b0;
  logic [1:0]  shot_bank = '0;
  logic        bias_en;
  logic [7:0]  pilot_half;
  logic [7:0]  bias_periods;
  logic [9:0]  bias_offset;
  logic [23:0] power_floor;
  logic [79:0] setpoints;
  logic [3:0]  bias_gain;
  logic        bias_negate;
  logic [15:0] bias_min;
  logic [15:0] bias_max;
  logic        bias_wr = 1'b0;
  logic [15:0] bias_wr_data = '0;
  logic [15:0] bias_value;
  logic [31:0] lockin_i;
  logic [31:0] lockin_q;
  logic [31:0] lockin_p;
  logic [15:0] lockin_quot;
  logic        dark_evt;
  logic        bias_clamped_evt;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  bias_tracker dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (1'b0),
    .mon_valid        (mon_valid),
    .mon_marker       (mon_marker),
    .mon_first        (mon_first),
    .mon_second       (mon_second),
    .mon_ready        (mon_ready),
    .csr_mon_reset    (csr_mon_reset),
    .shot_start       (shot_start),
    .shot_bank        (shot_bank),
    .bias_en          (bias_en),
    .pilot_half       (pilot_half),
    .bias_periods     (bias_periods),
    .bias_offset      (bias_offset),
    .power_floor      (power_floor),
    .setpoints        (setpoints),
    .bias_gain        (bias_gain),
    .bias_negate      (bias_negate),
    .bias_min         (bias_min),
    .bias_max         (bias_max),
    .bias_wr          (bias_wr),
    .bias_wr_data     (bias_wr_data),
    .bias_value       (bias_value),
    .lockin_i         (lockin_i),
    .lockin_q         (lockin_q),
    .lockin_p         (lockin_p),
    .lockin_quot      (lockin_quot),
    .dark_evt         (dark_evt),
    .bias_clamped_evt (bias_clamped_evt)
  );

  // Vectors
  logic [31:0] config_words [0:16];
  logic [31:0] stream_words [0:MAX_SAMPLES-1];
  logic [31:0] expect_words [0:MAX_WINDOWS*6-1];
  int          sample_count;
  int          window_count;
  int          errors = 0;

  task automatic load_set(input string name);
    for (int i = 0; i < 17; i++) begin
      config_words[i] = 'x;
    end
    $readmemh($sformatf("tests/cases/bias_%s_config.hex", name), config_words);
    pilot_half   = config_words[0][7:0];
    bias_periods = config_words[1][7:0];
    bias_offset  = config_words[2][9:0];
    power_floor  = config_words[3][23:0];
    bias_gain    = config_words[4][3:0];
    bias_negate  = config_words[5][0];
    bias_en      = config_words[6][0];
    bias_min     = config_words[7][15:0];
    bias_max     = config_words[8][15:0];
    setpoints    = {config_words[13][15:0], config_words[12][15:0], config_words[11][15:0],
                    config_words[10][15:0], config_words[9][15:0]};
    sample_count = config_words[15];
    window_count = config_words[16];
    if ($isunknown(config_words[16]) || sample_count <= 0 || sample_count > MAX_SAMPLES
        || window_count <= 0 || window_count > MAX_WINDOWS) begin
      $display("FAIL: vector set %s missing or out of range", name);
      $finish;
    end
    $readmemh($sformatf("tests/cases/bias_%s_stream.hex", name), stream_words, 0, sample_count - 1);
    $readmemh($sformatf("tests/cases/bias_%s_expect.hex", name), expect_words, 0, 6 * window_count - 1);
  endtask

  // Event counters between checks
  int dark_seen = 0;
  int clamp_seen = 0;
  int loads_seen = 0;

  always @(posedge core_clk) begin
    if (dark_evt) dark_seen <= dark_seen + 1;
    if (bias_clamped_evt) clamp_seen <= clamp_seen + 1;
  end

  // Window checker
  logic checking = 1'b1;

  always @(posedge core_clk) begin
    if (dut.lockin_load_q) begin
      if (checking) begin
        fork
          check_window();
        join_none
      end
      loads_seen = loads_seen + 1;
    end
  end

  int check_index = 0;

  task automatic check_window();
    int w;
    logic [31:0] want_i;
    logic [31:0] want_q;
    logic [31:0] want_p;
    logic [15:0] want_quot;
    logic [1:0]  want_flags;
    logic [15:0] want_bias;
    int dark_before;
    int clamp_before;
    string note;
    w = check_index;
    check_index++;
    dark_before  = dark_seen;
    clamp_before = clamp_seen;
    repeat (26) @(posedge core_clk);
    if (w >= window_count) begin
      $display("FAIL: window %0d finished but the model has only %0d", w, window_count);
      errors++;
      return;
    end
    want_i     = expect_words[6 * w];
    want_q     = expect_words[6 * w + 1];
    want_p     = expect_words[6 * w + 2];
    want_quot  = expect_words[6 * w + 3][15:0];
    want_flags = expect_words[6 * w + 4][1:0];
    want_bias  = expect_words[6 * w + 5][15:0];
    if (lockin_i !== want_i || lockin_q !== want_q || lockin_p !== want_p || lockin_quot !== want_quot
        || bias_value !== want_bias || (dark_seen - dark_before) != want_flags[0]
        || (clamp_seen - clamp_before) != want_flags[1]) begin
      $display("FAIL: window %0d got I=%0d Q=%0d P=%0d quot=%0d bias=%0d dark=%0d clamp=%0d",
               w, $signed(lockin_i), $signed(lockin_q), lockin_p, $signed(lockin_quot), $signed(bias_value),
               dark_seen - dark_before, clamp_seen - clamp_before);
      $display("      expected I=%0d Q=%0d P=%0d quot=%0d bias=%0d dark=%0d clamp=%0d",
               $signed(want_i), $signed(want_q), want_p, $signed(want_quot), $signed(want_bias),
               want_flags[0], want_flags[1]);
      errors++;
    end else begin
      note = "";
      if (want_flags[0]) note = {note, " dark"};
      if (want_flags[1]) note = {note, " clamped"};
      $display("window %0d ok: I=%0d P=%0d quot=%0d bias=%0d%s", w, $signed(lockin_i), lockin_p,
               $signed(lockin_quot), $signed(bias_value), note);
    end
  endtask

  // Entry feeder: one entry, then one or two empty cycles, as the monitor FIFO delivers them
  task automatic send_entry(input logic [1:0] marker, input logic [11:0] first, input logic [11:0] second);
    @(posedge core_clk);
    mon_valid  <= 1'b1;
    mon_marker <= marker;
    mon_first  <= first;
    mon_second <= second;
    @(posedge core_clk);
    mon_valid <= 1'b0;
    if ($urandom_range(1, 0) == 1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic shot(input logic [1:0] bank);
    @(posedge core_clk);
    shot_start <= 1'b1;
    shot_bank  <= bank;
    @(posedge core_clk);
    shot_start <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // One vector set: datapath reset, host write of the starting bias, then the model stream. When
  // second is set, one sample goes ahead of the stream, so every marker falls on an entry's second
  // sample and the windows must still match the model.
  int break_marker = 0;

  logic [11:0] feed_samples [0:MAX_SAMPLES+1];
  logic        feed_markers [0:MAX_SAMPLES+1];
  logic [1:0]  feed_banks [0:MAX_SAMPLES+1];

  task automatic run_set(input string name, input bit second = 1'b0);
    int          count;
    int          errors_before;
    logic [1:0]  flag;
    load_set(name);
    errors_before = errors;
    dp_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    dp_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    check_index = 0;
    loads_seen  = 0;
    checking    = 1'b1;

    bias_wr      <= 1'b1;
    bias_wr_data <= config_words[14][15:0];
    @(posedge core_clk);
    bias_wr <= 1'b0;
    repeat (3) @(posedge core_clk);
    if (bias_value !== config_words[14][15:0]) begin
      $display("FAIL: %s: BIAS write not taken", name);
      errors++;
    end

    count = 0;
    if (second) begin
      feed_samples[0] = 12'd1234;
      feed_markers[0] = 1'b0;
      feed_banks[0]   = '0;
      count = 1;
    end
    for (int n = 0; n < sample_count; n++) begin
      feed_samples[count] = stream_words[n][11:0];
      feed_markers[count] = stream_words[n][20];
      feed_banks[count]   = stream_words[n][17:16];
      count++;
    end
    if (count % 2 == 1) begin
      feed_samples[count] = 12'd1234;
      feed_markers[count] = 1'b0;
      feed_banks[count]   = '0;
      count++;
    end

    // +break_marker=1 puts a second-sample marker on the entry's first sample
    for (int n = 0; n < count; n += 2) begin
      flag[0] = feed_markers[n];
      flag[1] = feed_markers[n + 1];
      if (break_marker != 0 && flag[1]) begin
        flag = 2'b01;
      end
      if (flag != 2'b00) begin
        shot(feed_markers[n] ? feed_banks[n] : feed_banks[n + 1]);
      end
      send_entry(flag, feed_samples[n], feed_samples[n + 1]);
    end
    repeat (60) @(posedge core_clk);
    if (loads_seen != window_count) begin
      $display("FAIL: %s: %0d windows finished, model has %0d", name, loads_seen, window_count);
      errors++;
    end else if (errors != errors_before) begin
      $display("set %s: %0d windows differ from the model", name, errors - errors_before);
    end else if (second) begin
      $display("set %s, markers on the second sample: %0d windows match the model", name, window_count);
    end else begin
      $display("set %s: %0d windows match the model", name, window_count);
    end
  endtask

  // BIAS write against a window's step. 2HN = 2040 leaves the shot without a window, so every
  // window is idle and its set point is 0x8000. With W = 0 each window ends on an entry's second
  // sample, and +race_offset=1 moves the ends to first samples.
  localparam int RACE_HALF = 255;
  localparam int RACE_PERIODS = 4;
  localparam int RACE_SIZE = 2 * RACE_HALF * RACE_PERIODS;
  localparam int RACE_DELAYS = 35;
  localparam int RACE_WINDOWS = RACE_DELAYS + 2;
  localparam int RACE_EARLY = 600;

  int race_offset = 0;
  int race_first = 1024;
  int cycle = 0;
  int finish_cycle = 0;
  int apply_cycle = 0;
  int write_cycle = 0;

  always @(posedge core_clk) begin
    if (dut.finish) finish_cycle = cycle;
    if (dut.sum_valid_q) apply_cycle = cycle;
    if (bias_wr) write_cycle = cycle;
    cycle++;
  end

  function automatic int race_end(input int n);
    return race_first + (n + 1) * RACE_SIZE - 1;
  endfunction

  // A bright level with the in-phase pilot at an amplitude that changes from window to window, and
  // a little noise
  function automatic logic [11:0] race_sample(input int t);
    int n;
    int j;
    int level;
    level = 2000 + (t * 37 + (t / 7) * 11) % 61 - 30;
    if (t >= race_first) begin
      n = (t - race_first) / RACE_SIZE;
      j = (t - race_first) % RACE_SIZE;
      level += ((j % (2 * RACE_HALF)) < RACE_HALF ? 40 : -40) * (n % 5 - 2);
    end
    return 12'(level);
  endfunction

  // Window 0 has no write, window 1 a write RACE_EARLY samples before its end, and window 2 + k a
  // write k cycles after the entry that holds its last sample
  task automatic race_write(input int delay);
    fork
      begin
        repeat (delay) @(posedge core_clk);
        bias_wr      <= 1'b1;
        bias_wr_data <= 16'd0;
        @(posedge core_clk);
        bias_wr <= 1'b0;
      end
    join_none
  endtask

  int race_fed = 0;

  task automatic race_feed();
    for (int t = 0; t < race_end(RACE_WINDOWS - 1) + 1; t += 2) begin
      @(posedge core_clk);
      mon_valid  <= 1'b1;
      mon_marker <= (t == 0) ? 2'b01 : 2'b00;
      mon_first  <= race_sample(t);
      mon_second <= race_sample(t + 1);
      for (int u = t; u < t + 2; u++) begin
        if (u == race_end(1) - RACE_EARLY) race_write(0);
        if (u >= race_end(2) && (u - race_end(0)) % RACE_SIZE == 0) race_write((u - race_end(2)) / RACE_SIZE);
      end
      race_fed = t + 2;
      @(posedge core_clk);
      mon_valid <= 1'b0;
      if ($urandom_range(1, 0) == 1) begin
        @(posedge core_clk);
      end
    end
  endtask

  task automatic race_check();
    longint i_sum;
    longint q_sum;
    longint p_sum;
    longint quot;
    longint acc;
    int     first;
    int     relative;
    int     step_delay;
    int     low;
    int     high;
    int     bad;
    acc = 0;
    bad = 0;
    low = 1 << 30;
    high = -(1 << 30);
    for (int n = 0; n < RACE_WINDOWS; n++) begin
      wait (race_fed > race_end(n));
      repeat (45) @(posedge core_clk);

      i_sum = 0;
      q_sum = 0;
      p_sum = 0;
      first = race_first + n * RACE_SIZE;
      for (int j = 0; j < RACE_SIZE; j++) begin
        i_sum += ((j % (2 * RACE_HALF)) < RACE_HALF) ? race_sample(first + j) : -race_sample(first + j);
        q_sum += (((j + RACE_HALF / 2) % (2 * RACE_HALF)) < RACE_HALF) ? race_sample(first + j) : -race_sample(first + j);
        p_sum += race_sample(first + j);
      end
      quot = ((i_sum < 0 ? -i_sum : i_sum) << 14) / p_sum;
      if (i_sum < 0) quot = -quot;
      if (lockin_i !== 32'(i_sum) || lockin_q !== 32'(q_sum) || lockin_p !== 32'(p_sum) || lockin_quot !== 16'(quot)) begin
        $display("FAIL: window %0d shows I=%0d Q=%0d P=%0d quot=%0d, expected I=%0d Q=%0d P=%0d quot=%0d", n,
                 $signed(lockin_i), $signed(lockin_q), lockin_p, $signed(lockin_quot), i_sum, q_sum, p_sum, quot);
        bad++;
      end

      // the step is q - SETPOINT_IDLE = q + 32768, 64 to 192 LSB of bias
      relative = write_cycle - finish_cycle;
      if (n == 0) begin
        step_delay = apply_cycle - finish_cycle;
        acc += quot + 32768;
      end else if (n == 1 || relative < 0) begin
        acc = quot + 32768;
      end else begin
        acc = 0;
      end
      if (n >= 2) begin
        low  = relative < low ? relative : low;
        high = relative > high ? relative : high;
      end
      if (bias_value !== 16'(acc >>> 8)) begin
        if (n == 0) begin
          $display("FAIL: window %0d with no write: BIAS %0d, expected %0d", n, $signed(bias_value), acc >>> 8);
        end else if (n == 1) begin
          $display("FAIL: BIAS write %0d samples before window %0d ended: BIAS %0d, expected %0d", RACE_EARLY, n,
                   $signed(bias_value), acc >>> 8);
        end else begin
          $display("FAIL: BIAS write %0d cycles after window %0d's last sample was summed (step %0d cycles after it): BIAS %0d, expected %0d",
                   relative, n, step_delay, $signed(bias_value), acc >>> 8);
        end
        bad++;
      end
    end
    if (low > -1 || high < step_delay + 1) begin
      $display("FAIL: BIAS writes from %0d to %0d cycles after the last sample was summed do not cover -1 to %0d",
               low, high, step_delay + 1);
      bad++;
    end
    if (bad == 0) begin
      $display("BIAS write from %0d to %0d cycles after a window's last sample was summed, step applied %0d cycles after it: ok",
               low, high, step_delay);
    end
    errors += bad;
  endtask

  task automatic bias_write_race();
    pilot_half   = 8'(RACE_HALF);
    bias_periods = 8'(RACE_PERIODS);
    bias_offset  = 10'(race_offset);
    race_first   = 1024 + race_offset;
    power_floor  = '0;
    bias_gain    = 4'd0;
    bias_negate  = 1'b0;
    bias_en      = 1'b1;
    bias_min     = 16'h8000;
    bias_max     = 16'h7FFF;
    setpoints    = {5{16'h8000}};
    checking     = 1'b0;
    bias_wr      <= 1'b1;
    bias_wr_data <= 16'd0;
    @(posedge core_clk);
    bias_wr <= 1'b0;
    fork
      race_feed();
      race_check();
    join
  endtask

  // Shot window fit: W + 2HN <= 1024 over the whole range of W, H and N. A shot window that should
  // not run is restarted as the idle window at t = 1024 + W and never finishes, so nothing shows at
  // the ports and we watch the window starts inside the tracker.
  int fit_starts;
  int fit_first_t;
  logic fit_first_idle;

  always @(posedge core_clk) begin
    if (dp_rst_n && dut.sample_valid_q && dut.window_start && !dut.window_abort) begin
      if (fit_starts == 0) begin
        fit_first_t    = dut.t_now;
        fit_first_idle = dut.start_idle;
      end
      fit_starts++;
    end
  end

  task automatic fit_case(input int half, input int periods, input int offset);
    bit fits;
    int want_t;
    fits = offset + 2 * half * periods <= 1024;
    pilot_half   = 8'(half);
    bias_periods = 8'(periods);
    bias_offset  = 10'(offset);
    power_floor  = '0;
    bias_en      = 1'b0;
    setpoints    = '0;
    checking     = 1'b0;
    dp_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    dp_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    fit_starts = 0;
    send_entry(2'b01, 12'd2000, 12'd2000);
    for (int t = 2; t < 1024 + offset + 4; t += 2) begin
      send_entry(2'b00, 12'd2000, 12'd2100);
    end
    repeat (4) @(posedge core_clk);
    want_t = fits ? offset : 1024 + offset;
    if (fit_starts == 0 || fit_first_t != want_t || fit_first_idle != !fits) begin
      $display("FAIL: W=%0d H=%0d N=%0d (W + 2HN = %0d): first window %s at t=%0d, expected %s window at t=%0d",
               offset, half, periods, offset + 2 * half * periods, fit_starts == 0 ? "none" : fit_first_idle ? "idle" : "shot",
               fit_first_t, fits ? "shot" : "idle", want_t);
      errors++;
    end else begin
      $display("W=%0d H=%0d N=%0d (W + 2HN = %0d): first window %s at t=%0d ok", offset, half, periods,
               offset + 2 * half * periods, fit_first_idle ? "idle" : "shot", fit_first_t);
    end
  endtask

  task automatic shot_fit();
    fit_case(1, 4, 1016);
    fit_case(1, 4, 1017);
    fit_case(255, 255, 1021);
    fit_case(255, 255, 1022);
    fit_case(255, 255, 1023);
    fit_case(128, 4, 0);
  endtask

  // Windows off: N or H written 0 in an idle window, then both non-zero again. H = 16, N = 4 and
  // W = 0 give a shot window at t = 0 and idle windows of 128 samples from t = 1024.
  localparam int OFF_SAMPLES = 40000;

  logic [11:0] off_record [0:OFF_SAMPLES-1];
  int off_count;
  int off_t;
  int off_starts;
  int off_first_t;
  logic off_first_idle;
  int off_finishes;
  int off_steps;
  int off_darks;
  int off_length;
  int off_lengths [$];

  always @(posedge core_clk) begin
    if (dut.sample_valid_q && dut.window_start && !dut.window_abort) begin
      if (off_starts == 0) begin
        off_first_t    = dut.t_now;
        off_first_idle = dut.start_idle;
      end
      off_starts++;
    end
    if (dut.finish) off_finishes++;
    if (dut.sum_valid_q) off_steps++;
    if (dark_evt) off_darks++;
    if (dut.add_valid_q) begin
      off_length = dut.add_start_q ? 1 : off_length + 1;
      if (dut.add_end_q) begin
        off_lengths.push_back(off_length);
        off_length = 0;
      end
    end
  end

  // bright level, in-phase pilot of H = 16 from each marker, a little noise
  function automatic logic [11:0] off_sample(input int n, input int t);
    return 12'(2000 + ((t % 32) < 16 ? 100 : -100) + (n * 37) % 23 - 11);
  endfunction

  task automatic off_feed(input int count, input bit marker = 1'b0);
    logic [11:0] first;
    logic [11:0] second;
    if (marker) begin
      shot(2'd0);
      off_t = 0;
    end
    for (int k = 0; k < count; k += 2) begin
      first  = off_sample(off_count, off_t);
      second = off_sample(off_count + 1, off_t + 1);
      off_record[off_count]     = first;
      off_record[off_count + 1] = second;
      off_count += 2;
      off_t += 2;
      send_entry((marker && k == 0) ? 2'b01 : 2'b00, first, second);
    end
    repeat (4) @(posedge core_clk);
  endtask

  function automatic longint off_power(input int first, input int length);
    longint sum;
    sum = 0;
    for (int n = first; n < first + length; n++) sum += off_record[n];
    return sum;
  endfunction

  function automatic void off_clear();
    off_starts   = 0;
    off_finishes = 0;
    off_steps    = 0;
    off_darks    = 0;
    off_lengths.delete();
  endfunction

  task automatic off_case(input bit zero_half);
    string       name;
    logic [31:0] held_i;
    logic [31:0] held_q;
    logic [31:0] held_p;
    logic [15:0] held_quot;
    logic [15:0] held_bias;
    int          loads;
    int          marker_n;
    int          window_n;
    longint      want_p;
    int          errors_before;
    name = zero_half ? "H" : "N";
    errors_before = errors;

    pilot_half   = 8'd16;
    bias_periods = 8'd4;
    bias_offset  = 10'd0;
    power_floor  = '0;
    bias_gain    = 4'd0;
    bias_negate  = 1'b0;
    bias_en      = 1'b1;
    bias_min     = 16'h8000;
    bias_max     = 16'h7FFF;
    setpoints    = '0;
    checking     = 1'b0;
    dp_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    dp_rst_n <= 1'b1;
    bias_wr      <= 1'b1;
    bias_wr_data <= 16'd0;
    @(posedge core_clk);
    bias_wr <= 1'b0;
    repeat (3) @(posedge core_clk);
    off_count = 0;
    off_clear();

    // shot window and three idle windows, then 50 samples into the fourth
    loads = loads_seen;
    off_feed(1024 + 3 * 128 + 50, 1'b1);
    if (loads_seen - loads != 4 || off_steps != 4 || bias_value == 16'd0) begin
      $display("FAIL: %s = 0 case: %0d windows and %0d steps before the write, expected 4 of each, BIAS %0d",
               name, loads_seen - loads, off_steps, $signed(bias_value));
      errors++;
    end

    // Off. A marker late in the off time must not count once the windows are back on.
    held_i    = lockin_i;
    held_q    = lockin_q;
    held_p    = lockin_p;
    held_quot = lockin_quot;
    held_bias = bias_value;
    loads = loads_seen;
    off_clear();
    @(posedge core_clk);
    if (zero_half) pilot_half <= 8'd0;
    else bias_periods <= 8'd0;
    off_feed(8500);
    off_feed(500, 1'b1);
    if (off_finishes != 0 || loads_seen != loads || off_steps != 0 || off_darks != 0 || off_starts != 0) begin
      $display("FAIL: %0d windows finished while %s = 0 (%0d LOCKIN loads, %0d integrator steps, %0d dark, %0d starts)",
               off_finishes, name, loads_seen - loads, off_steps, off_darks, off_starts);
      errors++;
    end
    if (lockin_i !== held_i || lockin_q !== held_q || lockin_p !== held_p || lockin_quot !== held_quot) begin
      $display("FAIL: LOCKIN moved while %s = 0: I %0d to %0d, P %0d to %0d", name, $signed(held_i), $signed(lockin_i),
               held_p, lockin_p);
      errors++;
    end
    if (bias_value !== held_bias) begin
      $display("FAIL: BIAS moved while %s = 0: %0d to %0d", name, $signed(held_bias), $signed(bias_value));
      errors++;
    end

    // on again: nothing before the next marker
    loads = loads_seen;
    off_clear();
    @(posedge core_clk);
    if (zero_half) pilot_half <= 8'd16;
    else bias_periods <= 8'd4;
    off_feed(1500);
    if (off_starts != 0 || off_finishes != 0 || loads_seen != loads) begin
      $display("FAIL: %0d windows started and %0d finished after %s went back to non-zero, before a marker",
               off_starts, off_finishes, name);
      errors++;
    end

    // from the marker on: the shot window at t = 0 and idle windows from t = 1024
    loads = loads_seen;
    off_clear();
    marker_n = off_count;
    off_feed(1024 + 2 * 128 + 50, 1'b1);
    if (off_starts != 2 || off_first_t != 0 || off_first_idle || off_finishes != 3 || loads_seen - loads != 3) begin
      $display("FAIL: after the marker that follows %s = 0, %0d starts (first %s at t=%0d) and %0d windows, expected 2 starts (shot at t=0) and 3 windows",
               name, off_starts, off_first_idle ? "idle" : "shot", off_first_t, off_finishes);
      errors++;
    end
    want_p = off_power(marker_n + 1024 + 128, 128);
    if (lockin_p !== 32'(want_p)) begin
      $display("FAIL: after %s = 0, the window at t=1152 shows P=%0d, expected %0d", name, lockin_p, want_p);
      errors++;
    end

    // Non-zero writes run on. The window of t = 1280 .. is 50 samples in, and N = 6 makes it 192
    // samples long. H = 24 then meets the window of t = 1664 .. in its first period, so it and the
    // next have 2 * 24 * 6 samples.
    window_n = marker_n + 1024 + 2 * 128;
    off_clear();
    @(posedge core_clk);
    bias_periods <= 8'd6;
    off_feed(1472 + 20 - 1330);
    want_p = off_power(window_n, 192);
    if (off_lengths.size() != 1 || off_lengths[0] != 192 || off_steps != 1 || lockin_p !== 32'(want_p)) begin
      $display("FAIL: N from 4 to 6 in a window: %0d windows finished (the first of %0d samples), %0d steps, P=%0d, expected one of 192 with P=%0d",
               off_lengths.size(), off_lengths.size() > 0 ? off_lengths[0] : 0, off_steps, lockin_p, want_p);
      errors++;
    end
    off_feed(1664 + 10 - 1492);
    repeat (30) @(posedge core_clk);
    off_clear();
    pilot_half <= 8'd24;
    off_feed(1664 + 2 * 288 + 20 - 1674);
    want_p = off_power(window_n + 2 * 192 + 288, 288);
    if (off_lengths.size() != 2 || off_lengths[0] != 288 || off_lengths[1] != 288 || off_steps != 2
        || lockin_p !== 32'(want_p)) begin
      $display("FAIL: H from 16 to 24 in a window: %0d windows finished (the first two of %0d and %0d samples), %0d steps, P=%0d, expected two of 288, the last with P=%0d",
               off_lengths.size(), off_lengths.size() > 0 ? off_lengths[0] : 0, off_lengths.size() > 1 ? off_lengths[1] : 0,
               off_steps, lockin_p, want_p);
      errors++;
    end
    if (errors == errors_before) begin
      $display("%s = 0 in an idle window: LOCKIN P=%0d and BIAS %0d held, windows again from the marker after %s is back, N 4 to 6 and H 16 to 24 ran on",
               name, held_p, $signed(held_bias), name);
    end
  endtask

  task automatic windows_off();
    off_case(1'b0);
    off_case(1'b1);
  endtask

  int loads_before;
  int model_windows = 0;

  task automatic run_model_sets();
    run_set("main");
    model_windows += window_count;

    // MON reset in mid-window: the window is dropped and none runs before the next marker
    checking = 1'b0;
    loads_before = loads_seen;
    shot(2'd0);
    send_entry(2'b01, 12'd2000, 12'd2000);
    for (int n = 0; n < 8; n++) begin
      send_entry(2'b00, 12'd2000, 12'd2100);
    end
    csr_mon_reset <= 1'b1;
    repeat (4) @(posedge core_clk);
    csr_mon_reset <= 1'b0;
    for (int n = 0; n < 1500; n++) begin
      send_entry(2'b00, 12'd2000, 12'd2100);
    end
    repeat (40) @(posedge core_clk);
    if (loads_seen != loads_before) begin
      $display("FAIL: %0d windows ran after a MON reset without a marker", loads_seen - loads_before);
      errors++;
    end else begin
      $display("MON reset in mid-window: no window until the next marker ok");
    end
    shot(2'd1);
    send_entry(2'b01, 12'd2000, 12'd2000);
    for (int n = 0; n < 40; n++) begin
      send_entry(2'b00, 12'd2000, 12'd2100);
    end
    repeat (40) @(posedge core_clk);
    if (loads_seen == loads_before) begin
      $display("FAIL: no window after the marker that follows a MON reset");
      errors++;
    end

    run_set("long");
    model_windows += window_count;
    run_set("late");
    model_windows += window_count;
    run_set("main", 1'b1);
    model_windows += window_count;
  endtask

  // +test=bias_write, +test=shot_fit or +test=windows_off runs that check alone
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "model";
    end
    void'($value$plusargs("break_marker=%d", break_marker));
    void'($value$plusargs("race_offset=%d", race_offset));
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    dp_rst_n   <= 1'b1;
    repeat (3) @(posedge core_clk);

    if (test == "bias_write") begin
      bias_write_race();
    end else if (test == "shot_fit") begin
      shot_fit();
    end else if (test == "windows_off") begin
      windows_off();
    end else begin
      run_model_sets();
    end

    if (errors == 0 && test == "model") begin
      $display("PASS: bias_tracker_tb, %0d model windows", model_windows);
    end else if (errors == 0) begin
      $display("PASS: bias_tracker_tb %s", test);
    end else begin
      $display("FAIL: bias_tracker_tb %s, %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: bias_tracker_tb timed out");
    $finish;
  end

endmodule
