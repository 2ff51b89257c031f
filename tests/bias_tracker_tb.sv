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
  logic        mon_marker = 1'b0;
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
  task automatic send_entry(input logic marker, input logic [11:0] first, input logic [11:0] second);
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

  // One vector set: datapath reset, host write of the starting bias, then the model stream
  task automatic run_set(input string name);
    load_set(name);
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

    for (int n = 0; n < sample_count; n += 2) begin
      if (stream_words[n][20]) begin
        shot(stream_words[n][17:16]);
      end
      send_entry(stream_words[n][20], stream_words[n][11:0], stream_words[n + 1][11:0]);
    end
    repeat (60) @(posedge core_clk);
    if (loads_seen != window_count) begin
      $display("FAIL: %s: %0d windows finished, model has %0d", name, loads_seen, window_count);
      errors++;
    end else begin
      $display("set %s: %0d windows match the model", name, window_count);
    end
  endtask

  int loads_before;
  int model_windows = 0;

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    dp_rst_n   <= 1'b1;
    repeat (3) @(posedge core_clk);

    run_set("main");
    model_windows += window_count;

    // MON reset in mid-window: the window is dropped and none runs before the next marker
    checking = 1'b0;
    loads_before = loads_seen;
    shot(2'd0);
    send_entry(1'b1, 12'd2000, 12'd2000);
    for (int n = 0; n < 8; n++) begin
      send_entry(1'b0, 12'd2000, 12'd2100);
    end
    csr_mon_reset <= 1'b1;
    repeat (4) @(posedge core_clk);
    csr_mon_reset <= 1'b0;
    for (int n = 0; n < 1500; n++) begin
      send_entry(1'b0, 12'd2000, 12'd2100);
    end
    repeat (40) @(posedge core_clk);
    if (loads_seen != loads_before) begin
      $display("FAIL: %0d windows ran after a MON reset without a marker", loads_seen - loads_before);
      errors++;
    end else begin
      $display("MON reset in mid-window: no window until the next marker ok");
    end
    shot(2'd1);
    send_entry(1'b1, 12'd2000, 12'd2000);
    for (int n = 0; n < 40; n++) begin
      send_entry(1'b0, 12'd2000, 12'd2100);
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

    if (errors == 0) begin
      $display("PASS: bias_tracker_tb, %0d model windows", model_windows);
    end else begin
      $display("FAIL: bias_tracker_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: bias_tracker_tb timed out");
    $finish;
  end

endmodule
