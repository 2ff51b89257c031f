// Chip testbench for dunstable, driven and checked at the pins only
`timescale 1ns/1ps

module dunstable_tb;

  `include "scenario.svh"

  // register map
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_COMMIT = 'h02;
  localparam int REG_RESET = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_COUNTS = 'h05;
  localparam int REG_IDLE = 'h06;
  localparam int REG_PILOT = 'h07;
  localparam int REG_BIAS = 'h08;
  localparam int REG_BIAS_LIMIT = 'h09;
  localparam int REG_BIAS_LOOP = 'h0A;
  localparam int REG_POWER_FLOOR = 'h0B;
  localparam int REG_SETPOINT0 = 'h0C;
  localparam int REG_SETPOINT_IDLE = 'h10;
  localparam int REG_LOCKIN_I = 'h11;
  localparam int REG_LOCKIN_Q = 'h12;
  localparam int REG_LOCKIN_P = 'h13;
  localparam int REG_LOCKIN_QUOT = 'h14;
  localparam int REG_LMS_CTRL = 'h15;
  localparam int REG_LMS_ALIGN = 'h16;
  localparam int REG_MON_SCALE = 'h17;
  localparam int REG_LMS_ERROR = 'h18;
  localparam int REG_LMS_PASSES = 'h19;
  localparam int REG_REVISION = 'h1A;
  localparam int SHADOW_BASE = 'h40;
  localparam int ACTIVE_BASE = 'h50;
  localparam int TABLE_BASE = 'h200;
  localparam int BANK_BASE = 'h400;
  localparam int MONITOR_CAPTURE_BASE = 'hE00;

  // STATUS bits
  localparam int ST_UNDERRUN = 0;
  localparam int ST_ACCESS_REFUSED = 1;
  localparam int ST_SHADOW_REFUSED = 2;
  localparam int ST_TRIGGER_IGNORED = 3;
  localparam int ST_DARK = 4;
  localparam int ST_CAPTURE_DROPPED = 5;
  localparam int ST_BIAS_CLAMPED = 6;
  localparam int ST_SHOT_ACTIVE = 16;
  localparam int ST_LMS_BUSY = 19;
  localparam int ST_CAPTURE_OUTSTANDING = 20;
  localparam int ST_COMMIT_PENDING = 21;
  localparam int ST_FIFO_READY = 22;
  localparam int ST_MON_READY = 23;

  localparam int FILLER = 'h800;
  localparam int REVISION = 2;
  localparam int UNKNOWN = -1;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic trigger = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic dco = 1'b0;
  logic mon_clk = 1'b0;
  logic [11:0] mon_d = 12'd0;
  wire spi_miso;
  wire [3:0] scan_out;
  wire lane_a_ck;
  wire [11:0] lane_a_d;
  wire lane_b_ck;
  wire [11:0] lane_b_d;

  dunstable dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .trigger(trigger),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .dco(dco),
    .mon_clk(mon_clk),
    .mon_d(mon_d),
    .spi_miso(spi_miso),
    .scan_out(scan_out),
    .lane_a_ck(lane_a_ck),
    .lane_a_d(lane_a_d),
    .lane_b_ck(lane_b_ck),
    .lane_b_d(lane_b_d)
  );

  // run control
  string test_name = "workload";
  bit debug = 1'b0;
  int debug_changes = 0;
  int seed = 1;
  int errors = 0;
  real core_period = 8.695;
  real dco_offset = 3.1;
  real mon_offset = 11.7;
  bit mon_running = 1'b1;
  bit core_running = 1'b1;
  bit dco_running = 1'b1;
  bit light_record = 1'b0;
  int mon_pulses = 0;
  real mon_period = 20.0;
  real mon_high = 10.0;
  real core_phase = -1.0;
  real mon_phase = -1.0;
  realtime rst_release_time = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic int sext16(int value);
    return (value & 'h8000) ? ((value & 'hFFFF) - 'h10000) : (value & 'hFFFF);
  endfunction

  function automatic int sext12(int value);
    return (value & 'h800) ? ((value & 'hFFF) - 'h1000) : (value & 'hFFF);
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  // a stopped clock rests low and keeps its phase
  task automatic run_core_clock();
    real stretch;
    #(0.9);
    forever begin
      if (core_running)
        core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      stretch = phase_stretch(core_phase, core_period / 2.0);
      core_phase = -1.0;
      #(core_period / 2.0 + stretch);
    end
  endtask

  task automatic run_dco();
    #(dco_offset);
    forever begin
      if (dco_running)
        dco = 1'b1;
      #(10.0);
      dco = 1'b0;
      #(10.0);
    end
  endtask

  // A stopped MON_CLK can still be given single cycles. A mon_period off 20 ns by less than the 1 ps
  // time step is kept in mon_slip until it makes a whole step.
  real mon_slip = 0.0;

  task automatic run_mon_clock();
    real stretch;
    real slip;
    #(mon_offset);
    forever begin
      mon_slip += mon_period - 20.0;
      slip = real'($rtoi(mon_slip * 1000.0)) / 1000.0;
      mon_slip -= slip;
      if (mon_running || mon_pulses > 0) begin
        if (!mon_running)
          mon_pulses--;
        mon_clk = 1'b1;
        #(mon_high);
        mon_clk = 1'b0;
        stretch = phase_stretch(mon_phase, 20.0 - mon_high + slip);
        mon_phase = -1.0;
        #(20.0 - mon_high + slip + stretch);
      end else begin
        #(20.0 + slip);
      end
    end
  endtask

  // A phase request lengthens one low half-period, so that the next rising edge lands the
  // requested time after a DCO rising edge. The clock task then clears the request.
  function automatic real phase_stretch(real phase, real low_half);
    real rise;
    real target;
    if (phase < 0.0)
      return 0.0;
    rise = $realtime + low_half;
    target = dco_offset + phase + 20.0 * $ceil((rise - dco_offset - phase) / 20.0 - 1.0e-6);
    return target - rise;
  endfunction

  // ---------------------------------------------------------------------------
  // SPI host, mode 0

  localparam real SCK_HALF = 25.0;
  real cs_lead = 25.0;
  real cs_tail = 40.0;
  real cs_gap = 50.0;
  int frame_length = 64;
  event spi_last_edge;
  event spi_frame_start;

  // one host process drives every frame, callers queue behind it
  int spi_requests = 0;
  int spi_completed = 0;
  logic [63:0] spi_out_frame;
  logic [31:0] spi_in_data;
  event spi_request;
  event spi_done;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int ticket;
    while (spi_requests != spi_completed)
      @(spi_done);
    spi_out_frame = {command, address, 8'h00, data};
    spi_requests++;
    ticket = spi_requests;
    -> spi_request;
    while (spi_completed != ticket)
      @(spi_done);
    read_data = spi_in_data;
  endtask

  task automatic run_spi_host();
    logic [63:0] frame;
    logic [31:0] read_data;
    forever begin
      while (spi_requests == spi_completed)
        @(spi_request);
      frame = spi_out_frame;
      read_data = 32'd0;
      spi_mosi = frame[63];
      spi_cs_n = 1'b0;
      -> spi_frame_start;
      #(cs_lead);
      for (int i = frame_length - 1; i >= 0; i--) begin
        if (i < 32)
          read_data[i] = spi_miso;
        spi_sck = 1'b1;
        if (i == 0) begin
          -> spi_last_edge;
        end
        #(SCK_HALF);
        spi_sck = 1'b0;
        if (i > 0) begin
          #(10.0);
          spi_mosi = frame[i - 1];
          #(SCK_HALF - 10.0);
        end
      end

      // CS rises cs_tail after the last rising edge, 25 ns at the earliest
      if (cs_tail > SCK_HALF)
        #(cs_tail - SCK_HALF);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(cs_gap);
      spi_in_data = read_data;
      spi_completed++;
      -> spi_done;
    end
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(8'h02, address[15:0], data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    spi_frame(8'h03, address[15:0], 32'd0, data);
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: address 0x%04x read 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, value, expected, mask));
  endtask

  // +break_revision=1 flips bit 0 of every REVISION word as the bench receives it
  int break_revision = 0;

  task automatic expect_revision(input string what);
    logic [31:0] value;
    reg_read(REG_REVISION, value);
    if (break_revision != 0)
      value[0] = ~value[0];
    check(value == REVISION, $sformatf("REVISION %s reads 0x%08x, expected 0x%08x", what, value, REVISION));
    expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, $sformatf("ID %s", what));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h7F);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[bit_index] == value)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: STATUS[%0d] not %0d within %0.0f ns (STATUS 0x%08x)", what, bit_index, value, timeout_ns, status));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // model of the programmed state

  int fir_taps = 8;
  int bank_val [4][1024];
  bit bank_known [4][1024];
  int tab_val [512];
  int tab_slope [512];
  bit tab_known [512];
  int idle_level = 0;
  int pilot_half = 16;
  int pilot_amp = 0;
  bit dither_on = 1'b0;
  int bias_value = 0;
  int control_value = 0;
  int coef [64][12];
  int coef_count = 0;
  int active_set = 0;
  int shadow_taps [12];

  function automatic int add_set(int taps [12]);
    for (int i = 0; i < coef_count; i++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < 12; k++)
        if (coef[i][k] != taps[k])
          same = 1'b0;
      if (same)
        return i;
    end
    if (coef_count == 64) begin
      fail("bench: too many coefficient sets");
      return 0;
    end
    for (int k = 0; k < 12; k++)
      coef[coef_count][k] = taps[k];
    coef_count++;
    return coef_count - 1;
  endfunction

  function automatic int unity_set();
    int taps [12];
    for (int k = 0; k < 12; k++)
      taps[k] = 0;
    taps[0] = 1024;
    return add_set(taps);
  endfunction

  function automatic void model_chip_reset();
    int unused;
    idle_level = 0;
    pilot_half = 16;
    pilot_amp = 0;
    dither_on = 1'b0;
    bias_value = 0;
    control_value = 0;
    active_set = unity_set();
    for (int k = 0; k < 12; k++)
      shadow_taps[k] = 0;
    shadow_taps[0] = 1024;
  endfunction

  function automatic int lin(int s, inout bit known);
    int j;
    int f;
    int p;
    j = (s >> 7) & 511;
    f = s & 127;
    if (!tab_known[j])
      known = 1'b0;
    p = tab_slope[j] * f;
    return tab_val[j] + (p >>> 7);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int dither_of(int c);
    if (!dither_on || pilot_half == 0)
      return 0;
    return (c < pilot_half) ? pilot_amp : -pilot_amp;
  endfunction

  // x for intensity s, bias b and pilot count c; UNKNOWN where the table entry is not loaded
  function automatic int drive_x(int s, int b, int c);
    bit known;
    int l;
    known = 1'b1;
    l = lin(s, known);
    if (!known)
      return UNKNOWN;
    return clamp(l + b + dither_of(c), 0, 65535);
  endfunction

  function automatic int code_of(longint y);
    y = (y + 8192) >>> 14;
    if (y < 0)
      return 0;
    if (y > 4095)
      return 4095;
    return int'(y);
  endfunction

  // ---------------------------------------------------------------------------
  // lane stream checker: a set of hypotheses of the pipeline state, each advanced by the pairs seen at the pins

  class Hyp;
    bit shot;
    int n;
    int c;
    int b;
    int bank;
    int set;
    int started;
    int shots_done;
    int shot_start_pair;
    realtime shot_start_time;
    realtime shot_light;
    longint shot_pairs;
    longint shot_samples;
    int late;
    int aborted;
    int ref_miss;
    int x [12];

    function Hyp clone();
      Hyp h;
      h = new();
      h.shot = shot;
      h.n = n;
      h.c = c;
      h.b = b;
      h.bank = bank;
      h.set = set;
      h.started = started;
      h.shots_done = shots_done;
      h.shot_start_pair = shot_start_pair;
      h.shot_start_time = shot_start_time;
      h.shot_light = shot_light;
      h.shot_pairs = shot_pairs;
      h.shot_samples = shot_samples;
      h.late = late;
      h.aborted = aborted;
      h.ref_miss = ref_miss;
      h.x = x;
      return h;
    endfunction

    function bit same(Hyp o);
      if (shot != o.shot || n != o.n || c != o.c || b != o.b || bank != o.bank || set != o.set || started != o.started)
        return 1'b0;
      for (int k = 0; k < 12; k++)
        if (x[k] != o.x[k])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  Hyp hyps [$];
  bit rx_on = 1'b0;
  bit rx_seed_request = 1'b0;
  int rx_seed_started = 0;
  int rx_warmup = 0;
  int pair_count = 0;
  int pair_log_a [4096];
  int pair_log_b [4096];
  int env_shots_allowed = 0;
  int env_shot_bank = 0;
  int env_b_opts [$];
  int env_set_opts [$];
  bit env_abort_ok = 1'b0;
  int ref_code [4][1024];
  bit ref_valid [4];

  // With shot_start_high above 0 a shot may start only from shot_start_low to shot_start_high ns
  // after its trigger. Where shot and idle codes are alike, that is what places sample 0.
  real shot_start_low = 0.0;
  real shot_start_high = 0.0;

  function automatic bit shot_start_allowed(realtime t);
    return shot_start_high <= 0.0 || (t - trigger_time >= shot_start_low && t - trigger_time <= shot_start_high);
  endfunction

  function automatic int fir_out(Hyp h);
    longint y;
    y = 0;
    for (int k = 0; k < fir_taps; k++) begin
      if (coef[h.set][k] != 0) begin
        if (h.x[k] < 0)
          return UNKNOWN;
        y += longint'(coef[h.set][k]) * longint'(h.x[k]);
      end
    end
    return code_of(y);
  endfunction

  function automatic int step_sample(Hyp h);
    int s;
    bit known;
    int xv;
    if (h.shot) begin
      if (h.n == 0)
        h.c = 0;
      s = bank_val[h.bank][h.n];
      known = bank_known[h.bank][h.n];
    end else begin
      s = idle_level;
      known = 1'b1;
    end
    xv = known ? drive_x(s, h.b, h.c) : UNKNOWN;
    if (pilot_half != 0)
      h.c = (h.c + 1) % (2 * pilot_half);
    for (int k = 11; k > 0; k--)
      h.x[k] = h.x[k - 1];
    h.x[0] = xv;
    if (h.shot) begin
      h.n++;
      if (h.n == 1024)
        h.shot = 1'b0;
    end
    return fir_out(h);
  endfunction

  function automatic bit code_matches(int seen, int expected);
    return expected == UNKNOWN || seen == expected;
  endfunction

  function automatic void rx_add(ref Hyp list [$], input Hyp h);
    foreach (list[i])
      if (list[i].same(h))
        return;
    list.push_back(h);
  endfunction

  function automatic void rx_try(ref Hyp list [$], input Hyp h, input int a, input int b);
    int n0;
    bit was_shot;
    int ea;
    int eb;
    was_shot = h.shot;
    n0 = h.shot ? h.n : -1;
    ea = step_sample(h);
    eb = step_sample(h);
    if (!code_matches(a, ea) || !code_matches(b, eb))
      return;
    if (n0 >= 0 && ref_valid[h.bank])
      if (a != ref_code[h.bank][n0] || b != ref_code[h.bank][n0 + 1])
        h.ref_miss++;
    if (was_shot && !h.shot) begin
      if (debug) $display("%t DEBUG shot done at pair %0d, started at %0d", $realtime, pair_count, h.shot_start_pair);
      h.shots_done++;
      h.shot_pairs += pair_count - h.shot_start_pair + 1;
      h.shot_samples += 1024;
    end
    rx_add(list, h);
  endfunction

  function automatic void rx_seed();
    int phases;
    hyps.delete();
    phases = (dither_on && pilot_half != 0) ? 2 * pilot_half : 1;
    foreach (env_b_opts[bi]) begin
      for (int p = 0; p < phases; p++) begin
        Hyp h;
        h = new();
        h.shot = 1'b0;
        h.b = env_b_opts[bi];
        h.set = active_set;
        h.c = (pilot_half != 0) ? (((p - 12) % (2 * pilot_half)) + 2 * pilot_half) % (2 * pilot_half) : 0;
        for (int k = 0; k < 12; k++)
          h.x[k] = UNKNOWN;
        for (int k = 0; k < 12; k++)
          void'(step_sample(h));
        h.started = rx_seed_started;
        h.shots_done = 0;
        h.shot_pairs = 0;
        h.shot_samples = 0;
        h.late = 0;
        h.aborted = 0;
        h.ref_miss = 0;
        hyps.push_back(h);
      end
    end
  endfunction

  function automatic string rx_describe(int a, int b);
    Hyp h;
    Hyp g;
    int ea;
    int eb;
    if (hyps.size() == 0)
      return "no hypothesis";
    h = hyps[0];
    g = h.clone();
    ea = step_sample(g);
    eb = step_sample(g);
    return $sformatf("pair %0d seen (0x%03x, 0x%03x); first of %0d hypotheses: %s n=%0d c=%0d b=%0d set=%0d expects (0x%03x, 0x%03x)",
                     pair_count, a, b, hyps.size(), h.shot ? "shot" : "idle", h.n, h.c, h.b, h.set, ea & 'hFFF, eb & 'hFFF);
  endfunction

  function automatic void rx_pair(int a, int b, realtime t);
    Hyp next [$];
    bit filler;
    pair_count++;
    if (debug && (a != pair_log_a[(pair_count - 1) & 4095] || b != pair_log_b[(pair_count - 1) & 4095]) && debug_changes < 200) begin
      debug_changes++;
      $display("%t DEBUG pair %0d: 0x%03x 0x%03x", $realtime, pair_count, a, b);
    end
    pair_log_a[pair_count & 4095] = a;
    pair_log_b[pair_count & 4095] = b;
    if (!rx_on)
      return;
    if (rx_seed_request) begin
      rx_seed();
      rx_seed_request = 1'b0;
    end
    filler = (a == FILLER) && (b == FILLER);
    foreach (hyps[i]) begin
      Hyp h;
      h = hyps[i];
      if (filler) begin
        Hyp g;
        g = h.clone();
        if (h.shot)
          g.late++;
        rx_add(next, g);
      end
      if (h.shot) begin
        rx_try(next, h.clone(), a, b);
        if (env_abort_ok) begin
          Hyp g;
          g = h.clone();
          g.shot = 1'b0;
          g.aborted++;
          rx_try(next, g, a, b);
        end
      end else begin
        rx_try(next, h.clone(), a, b);
        if (h.started < env_shots_allowed && shot_start_allowed(t)) begin
          foreach (env_b_opts[bi]) begin
            foreach (env_set_opts[si]) begin
              Hyp g;
              g = h.clone();
              g.shot = 1'b1;
              g.n = 0;
              g.bank = env_shot_bank;
              g.b = env_b_opts[bi];
              g.set = env_set_opts[si];
              g.started++;
              g.shot_start_pair = pair_count;
              g.shot_start_time = t;
              g.shot_light = lane_a_fall;
              rx_try(next, g, a, b);
            end
          end
        end
      end
    end
    if (next.size() == 0) begin
      if (rx_warmup == 0) begin
        fail($sformatf("lane stream: %s", rx_describe(a, b)));
        rx_warmup = 8 + fir_taps;
      end else if (debug)
        $display("%t DEBUG warm-up reseed: %s", $realtime, rx_describe(a, b));
      rx_seed_started = env_shots_allowed;
      rx_seed_request = 1'b1;
    end else if (next.size() > 600) begin
      fail($sformatf("lane stream: %0d hypotheses at pair %0d", next.size(), pair_count));
      rx_seed_started = env_shots_allowed;
      rx_seed_request = 1'b1;
    end else begin
      hyps = next;
    end
    if (rx_warmup > 0)
      rx_warmup--;
  endfunction

  task automatic rx_off();
    rx_on = 1'b0;
  endtask

  // start checking once the stream has settled on the present configuration
  task automatic rx_restart(input real settle_ns = 1500.0);
    rx_on = 1'b0;
    #(settle_ns);
    env_shots_allowed = 0;
    rx_seed_started = 0;
    rx_seed_request = 1'b1;
    rx_warmup = 8 + fir_taps;
    rx_on = 1'b1;
  endtask

  function automatic int rx_shots_done();
    int low;
    if (hyps.size() == 0)
      return 0;
    low = hyps[0].shots_done;
    foreach (hyps[i])
      if (hyps[i].shots_done < low)
        low = hyps[i].shots_done;
    return low;
  endfunction

  function automatic bit rx_quiet();
    foreach (hyps[i])
      if (hyps[i].shot || hyps[i].started < env_shots_allowed)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_shots(input int count, input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (rx_on && rx_shots_done() < count && $realtime - start < timeout_ns)
      #(200.0);
    check(rx_on && rx_shots_done() >= count,
          $sformatf("%s: %0d shots seen at the lanes within %0.0f ns, expected %0d", what, rx_shots_done(), timeout_ns, count));
    while (rx_on && !rx_quiet() && $realtime - start < timeout_ns)
      #(200.0);
  endtask

  task automatic rx_expect_clean(input string what);
    if (hyps.size() == 0) begin
      fail($sformatf("%s: lane checker has no state", what));
      return;
    end
    check(hyps[0].late == 0, $sformatf("%s: %0d late sample pairs inside shots", what, hyps[0].late));
    check(hyps[0].ref_miss == 0, $sformatf("%s: %0d shot pairs differ from the reference codes", what, hyps[0].ref_miss));
  endtask

  // ---------------------------------------------------------------------------
  // lane pins: sampling, clock and data alignment

  int lane_b_code = 0;
  realtime lane_a_rise = -100.0;
  realtime lane_b_rise = -100.0;
  realtime lane_a_fall = -100.0;
  realtime lane_b_fall = -100.0;
  realtime lane_a_change = -100.0;
  realtime lane_b_change = -100.0;
  int lane_pin_faults = 0;
  bit scan_log_on = 1'b0;
  int scan_log_a [$];
  int scan_log_b [$];
  int lane_rises = 0;
  bit watch_on = 1'b0;
  int watch_pairs = 0;
  int watch_bad = 0;

  realtime pins_resume_time = 0.0;

  // lane timing holds in the functional mode with every clock running
  function automatic bit pins_checked();
    return rst_n && !test_mode && ($realtime - rst_release_time > 300.0) && ($realtime - pins_resume_time > 300.0);
  endfunction

  function automatic void pin_fault(string message);
    lane_pin_faults++;
    if (lane_pin_faults <= 5)
      fail(message);
  endfunction

  always @(negedge lane_a_ck)
    lane_a_fall = $realtime;

  always @(negedge lane_b_ck)
    lane_b_fall = $realtime;

  always @(posedge lane_b_ck) begin
    lane_b_rise = $realtime;
    lane_b_code = lane_b_d;
  end

  // in RTL terms the data of a lane change with its clock's falling edge and never elsewhere
  always @(lane_a_d) begin
    realtime t;
    t = $realtime;
    lane_a_change = t;
    #(0.001);
    if (pins_checked() && t - lane_a_fall > 0.0005)
      pin_fault($sformatf("lane A data changed %0.3f ns after its clock's falling edge", t - lane_a_fall));
  end

  always @(lane_b_d) begin
    realtime t;
    t = $realtime;
    lane_b_change = t;
    #(0.001);
    if (pins_checked() && t - lane_b_fall > 0.0005)
      pin_fault($sformatf("lane B data changed %0.3f ns after its clock's falling edge", t - lane_b_fall));
  end

  always @(posedge lane_a_ck) begin
    realtime t;
    realtime previous;
    int a;
    previous = lane_a_rise;
    t = $realtime;
    lane_a_rise = t;
    a = lane_a_d;
    lane_rises++;
    #(1.0);
    if (pins_checked()) begin
      if (lane_b_rise != t)
        pin_fault($sformatf("lane B clock rose at %0.3f ns, lane A at %0.3f ns", lane_b_rise, t));
      if (t - previous < 25.0 && (t - previous < 19.9 || t - previous > 20.1))
        pin_fault($sformatf("lane A clock period %0.3f ns", t - previous));
      if (t - lane_a_fall < 9.5 || t - lane_a_fall > 10.5)
        pin_fault($sformatf("lane A clock high %0.3f ns after its falling edge, not mid-period", t - lane_a_fall));
      if (t - lane_a_change < 9.5 || t - lane_b_change < 9.5)
        pin_fault($sformatf("lane data changed %0.3f / %0.3f ns before the rising lane clock", t - lane_a_change, t - lane_b_change));
    end
    if (watch_on) begin
      watch_pairs++;
      if (a != FILLER || lane_b_code != FILLER)
        watch_bad++;
    end
    if (test_mode) begin
      if (scan_log_on) begin
        scan_log_a.push_back(a);
        scan_log_b.push_back(lane_b_code);
      end
    end else begin
      dac_push(t, a, lane_b_code);
      rx_pair(a, lane_b_code, t);
    end
  end

  // ---------------------------------------------------------------------------
  // plant: raised-sine modulator, delay and first-order low-pass, into a DDR monitor ADC

  real plant_span = 3000.0;
  real plant_dark = 20.0;
  real plant_null = 1000.0;
  real plant_halfwave = 128.0;
  real plant_alpha = 0.5;
  real plant_delay = 30.0;
  real light_on = 1.0;
  int plant_step = 0;
  int plant_noise = 0;
  real plant_state = 0.0;
  int mon_count = 0;
  int mon_record [65536];
  realtime mon_time [65536];
  bit mon_rise [65536];
  bit adc_count = 1'b0;
  realtime dac_time [64];
  int dac_code [64];
  int dac_head = 0;

  function automatic void dac_push(realtime t, int a, int b);
    dac_time[dac_head] = t;
    dac_code[dac_head] = a;
    dac_head = (dac_head + 1) & 63;
    dac_time[dac_head] = t + 10.0;
    dac_code[dac_head] = b;
    dac_head = (dac_head + 1) & 63;
  endfunction

  function automatic int dac_at(realtime t);
    for (int i = 1; i <= 64; i++) begin
      int k;
      k = (dac_head - i) & 63;
      if (dac_time[k] <= t)
        return dac_code[k];
    end
    return FILLER;
  endfunction

  function automatic real plant_transfer(int code);
    return plant_span * (1.0 - $cos(3.14159265358979 * (real'(code) - plant_null) / plant_halfwave)) / 2.0;
  endfunction

  // Data valid from 2.5 ns before to 2.5 ns after each edge, noise elsewhere. With adc_count set
  // every sample carries its own index, so a record word tells which samples it holds. plant_noise
  // adds uniform noise of that many codes either way to each sample.
  task automatic run_adc();
    forever begin
      @(mon_clk);

      // the edge that takes the previous sample
      if (mon_count > 0) begin
        mon_time[(mon_count - 1) & 65535] = $realtime;
        mon_rise[(mon_count - 1) & 65535] = mon_clk;
      end
      #(2.5);
      mon_d = 12'($urandom);
      #(5.0);
      begin
        real u;
        int v;
        u = plant_transfer(dac_at($realtime + 2.5 - plant_delay)) * light_on + plant_dark;
        plant_state = plant_state + plant_alpha * (u - plant_state);
        v = int'(plant_state) + plant_step * ((mon_count / 37) % 5);
        if (plant_noise > 0)
          v += int'($urandom_range(0, 2 * plant_noise)) - plant_noise;
        v = clamp(v, 0, 4095);
        if (adc_count)
          v = mon_count & 4095;
        mon_d = 12'(v);
        mon_record[mon_count & 65535] = v;
        mon_count++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // stimulus helpers

  realtime trigger_time = 0.0;
  int trigger_mon_index = 0;
  bit trigger_loop_on = 1'b0;
  real trigger_period = 10360.0;

  task automatic fire_trigger(input bit accepted);
    if (accepted)
      env_shots_allowed++;
    trigger_time = $realtime;
    trigger_mon_index = mon_count;
    trigger = 1'b1;
    #(40.0);
    trigger = 1'b0;
  endtask

  task automatic trigger_loop();
    while (trigger_loop_on) begin
      fire_trigger(1'b1);
      #(trigger_period - 40.0);
    end
  endtask

  task automatic write_control(input int value);
    reg_write(REG_CONTROL, value);
    control_value = value;
    dither_on = value[3];
  endtask

  function automatic int control_word(bit play, int bank, bit dither, bit bias_loop, bit lms);
    return int'(play) | (bank << 1) | (int'(dither) << 3) | (int'(bias_loop) << 4) | (int'(lms) << 5);
  endfunction

  task automatic write_table(input int j, input int value, input int slope);
    reg_write(TABLE_BASE + j, {value[15:0], slope[15:0]});
    tab_val[j] = value & 'hFFFF;
    tab_slope[j] = sext16(slope);
    tab_known[j] = 1'b1;
  endtask

  task automatic write_bank_word(input int bank, input int word, input int s0, input int s1);
    reg_write(BANK_BASE + 'h200 * bank + word, {s1[15:0], s0[15:0]});
    bank_val[bank][2 * word] = s0 & 'hFFFF;
    bank_val[bank][2 * word + 1] = s1 & 'hFFFF;
    bank_known[bank][2 * word] = 1'b1;
    bank_known[bank][2 * word + 1] = 1'b1;
  endtask

  task automatic write_idle(input int value);
    reg_write(REG_IDLE, value & 'hFFFF);
    idle_level = value & 'hFFFF;
  endtask

  task automatic write_pilot(input int half, input int amplitude);
    reg_write(REG_PILOT, (half & 'hFF) | ((amplitude & 'hFFF) << 16));
    pilot_half = half & 'hFF;
    pilot_amp = amplitude & 'hFFF;
  endtask

  task automatic write_bias(input int value);
    reg_write(REG_BIAS, value & 'hFFFF);
    bias_value = sext16(value);
  endtask

  task automatic write_shadow(input int tap, input int value);
    reg_write(SHADOW_BASE + tap, value & 'hFFF);
    shadow_taps[tap] = sext12(value);
  endtask

  task automatic load_shadow(input int taps [12]);
    for (int k = 0; k < fir_taps; k++)
      write_shadow(k, taps[k]);
  endtask

  // the bench's own shape and table: 18 segments, clamping at both ends
  function automatic int shape_value(int bank, int n);
    int v;
    v = 'h3000 + ((n * 1237 + bank * 331 + (n * n) % 911) % 'h800);
    if (n % 61 == 17)
      v = 'hFF80 + (n % 128);
    if (n % 67 == 23)
      v = (n * 7) % 128;
    return v;
  endfunction

  task automatic load_table_standard();
    write_table(0, 150, -500);
    write_table(511, 65200, 900);
    for (int j = 96; j < 112; j++)
      write_table(j, 16000 + (j - 96) * 400 + (j % 3) * 37, (j % 4 == 1) ? -(150 + j) : 300 + (j % 5) * 41);
  endtask

  task automatic load_shape(input int bank, input int first_word, input int last_word);
    for (int w = first_word; w <= last_word; w++)
      write_bank_word(bank, w, shape_value(bank, 2 * w), shape_value(bank, 2 * w + 1));
  endtask

  task automatic load_shape_head_tail(input int bank);
    load_shape(bank, 0, 15);
    load_shape(bank, 496, 511);
  endtask

  function automatic void forget_banks();
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 1024; n++)
        bank_known[b][n] = 1'b0;
    for (int j = 0; j < 512; j++)
      tab_known[j] = 1'b0;
  endfunction

  task automatic chip_reset(input real low_ns);
    rx_off();
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    model_chip_reset();
  endtask

  // first access after a chip reset: CS falls once the reset synchronisers have released
  real first_access_delay = 50.0;

  task automatic boot();
    logic [31:0] id;

    // rst_n and spi_cs_n start in the other state for a few cycles, so that their edges reach every
    // asynchronous clear, reset synchroniser outputs and the chip-select clear of the SPI shift logic included
    #(2.0);
    spi_cs_n = 1'b1;
    #(148.0);
    chip_reset(300.0);
    #(first_access_delay);
    reg_read(REG_ID, id);
    check(id[31:8] == 24'h4D444C, $sformatf("ID reads 0x%08x", id));
    fir_taps = id[7:0];
    if (fir_taps < 6 || fir_taps > 12) begin
      fail($sformatf("ID gives %0d taps", fir_taps));
      fir_taps = 8;
    end
  endtask

  task automatic set_bias_options(input int low, input int high);
    env_b_opts.delete();
    for (int v = low; v <= high; v++)
      env_b_opts.push_back(v);
  endtask

  task automatic set_one_bias(input int value);
    env_b_opts.delete();
    env_b_opts.push_back(value);
  endtask

  task automatic set_one_set(input int index);
    env_set_opts.delete();
    env_set_opts.push_back(index);
  endtask

  task automatic standard_setup(input int bank, input int words);
    load_table_standard();
    if (words >= 512)
      load_shape(bank, 0, 511);
    else if (words > 32) begin
      load_shape(bank, 0, words - 1);
      load_shape(bank, 496, 511);
    end else
      load_shape_head_tail(bank);
    write_idle('h3400);
    write_control(control_word(1'b1, bank, 1'b0, 1'b0, 1'b0));
    env_shot_bank = bank;
    set_one_bias(bias_value);
    set_one_set(active_set);
  endtask

  // three taps that keep the gain near one
  function automatic int three_tap_set();
    int taps [12];
    for (int k = 0; k < 12; k++)
      taps[k] = 0;
    taps[0] = 1100;
    taps[1] = -90;
    taps[2] = 30;
    return add_set(taps);
  endfunction

  task automatic commit_set(input int index);
    int taps [12];
    for (int k = 0; k < 12; k++)
      taps[k] = coef[index][k];
    load_shadow(taps);
    reg_write(REG_COMMIT, 1);
  endtask

  task automatic read_taps(input int base, output int taps [12]);
    logic [31:0] value;
    for (int k = 0; k < 12; k++)
      taps[k] = 0;
    for (int k = 0; k < fir_taps; k++) begin
      reg_read(base + k, value);
      taps[k] = sext12(value);
      check(value[31:12] == {20{value[11]}}, $sformatf("tap %0d at 0x%02x reads 0x%08x, not sign-extended", k, base + k, value));
    end
  endtask

  function automatic bit taps_equal(int a [12], int b [12]);
    for (int k = 0; k < 12; k++)
      if (a[k] != b[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string taps_text(int taps [12]);
    string text;
    text = "";
    for (int k = 0; k < fir_taps; k++)
      text = {text, $sformatf(" %0d", taps[k])};
    return text;
  endfunction

  task automatic counts(output int shots, output int ignored);
    logic [31:0] value;
    reg_read(REG_COUNTS, value);
    shots = value[15:0];
    ignored = value[31:16];
  endtask

  function automatic int lin_idle();
    bit known;
    known = 1'b1;
    return lin(idle_level, known);
  endfunction

  // ---------------------------------------------------------------------------
  // runs, one task per +test= value

  // ---------------------------------------------------------------------------
  // shared steps

  task automatic wait_quiet(input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (rx_on && !rx_quiet() && $realtime - start < timeout_ns)
      #(200.0);
    check(!rx_on || rx_quiet(), $sformatf("%s: lanes did not show the expected shots within %0.0f ns", what, timeout_ns));
  endtask

  task automatic expect_counts(input int shots, input int ignored, input string what);
    int seen_shots;
    int seen_ignored;
    counts(seen_shots, seen_ignored);
    check(seen_shots == shots && seen_ignored == ignored,
          $sformatf("%s: COUNTS shows %0d shots and %0d ignored triggers, expected %0d and %0d",
                    what, seen_shots, seen_ignored, shots, ignored));
  endtask

  task automatic expect_sticky(input logic [6:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    check(status[6:0] == expected, $sformatf("%s: STATUS sticky bits 0x%02x, expected 0x%02x", what, status[6:0], expected));
    if (status[6:0] != 0)
      clear_status();
  endtask

  // a word of the bank the bench loaded, read back through SPI
  task automatic expect_bank_word(input int bank, input int word, input string what);
    expect_read(BANK_BASE + 'h200 * bank + word, {bank_val[bank][2 * word + 1][15:0], bank_val[bank][2 * word][15:0]},
                32'hFFFF_FFFF, what);
  endtask

  task automatic restore_after_chip_reset(input int bank, input bit dither);
    write_idle('h3400);
    if (dither)
      write_pilot(5, 300);
    write_control(control_word(1'b1, bank, dither, 1'b0, 1'b0));
    env_shot_bank = bank;
    set_one_bias(bias_value);
    set_one_set(active_set);
  endtask

  // ---------------------------------------------------------------------------
  // sustained workload on the canonical scenario

  logic [31:0] case_table [512];
  logic [31:0] case_bank [512];
  logic [11:0] case_coef [FIR_TAPS];
  logic [11:0] case_shot [1024];

  bit table_loaded [512];
  int canonical_set = 0;

  // one bank of the canonical scenario with the table entries it and the idle level use
  task automatic load_canonical_bank(input int bank);
    bit needed [512];
    $readmemh("tests/cases/lintab.hex", case_table);
    $readmemh($sformatf("tests/cases/bank%0d.hex", bank), case_bank);
    $readmemh($sformatf("tests/cases/shot_bank%0d.hex", bank), case_shot);
    for (int j = 0; j < 512; j++)
      needed[j] = 1'b0;
    needed[IDLE_LEVEL[15:7]] = 1'b1;
    for (int w = 0; w < 512; w++) begin
      needed[case_bank[w][15:7]] = 1'b1;
      needed[case_bank[w][31:23]] = 1'b1;
    end
    for (int j = 0; j < 512; j++)
      if (needed[j] && !table_loaded[j]) begin
        write_table(j, case_table[j][31:16], case_table[j][15:0]);
        table_loaded[j] = 1'b1;
      end
    for (int w = 0; w < 512; w++)
      write_bank_word(bank, w, case_bank[w][15:0], case_bank[w][31:16]);
    for (int n = 0; n < 1024; n++)
      ref_code[bank][n] = case_shot[n];
    ref_valid[bank] = 1'b1;
  endtask

  // idle level, bias and committed taps of the canonical scenario
  task automatic canonical_settings();
    int taps [12];
    longint y;
    int x;
    check(fir_taps >= FIR_TAPS, $sformatf("ID gives %0d taps, the scenario needs %0d", fir_taps, FIR_TAPS));
    $readmemh("tests/cases/coefs.hex", case_coef);
    write_idle(IDLE_LEVEL);
    write_bias(BIAS);
    for (int k = 0; k < 12; k++)
      taps[k] = (k < FIR_TAPS) ? sext12(case_coef[k]) : 0;
    canonical_set = add_set(taps);
    load_shadow(taps);
    reg_write(REG_COMMIT, 1);

    // the model's idle code under the scenario's taps must be the scenario's
    x = drive_x(IDLE_LEVEL, sext16(BIAS), 0);
    y = 0;
    for (int k = 0; k < fir_taps; k++)
      y += longint'(taps[k]) * longint'(x);
    check(code_of(y) == IDLE_CODE, $sformatf("bench model idle code 0x%03x, scenario 0x%03x", code_of(y), IDLE_CODE));
    set_one_bias(sext16(BIAS));
    set_one_set(canonical_set);
  endtask

  task automatic test_workload();
    int bank;
    int shots;
    real msps;
    Hyp h;
    logic [31:0] status;

    bank = 0;
    shots = 8;
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("shots=%d", shots));
    boot();
    load_canonical_bank(bank);
    canonical_settings();
    write_control(control_word(1'b1, bank, 1'b0, 1'b0, 1'b0));

    env_shot_bank = bank;
    rx_restart();

    // back-to-back shots
    trigger_period = 10360.0;
    for (int i = 0; i < shots; i++) begin
      fire_trigger(1'b1);
      #(trigger_period - 40.0);
    end
    wait_shots(shots, 30000.0, "workload");
    rx_expect_clean("workload");

    if (hyps.size() > 0) begin
      h = hyps[0];
      check(h.set == canonical_set, "workload: shots did not use the committed coefficient set");
      if (h.shot_pairs > 0) begin
        msps = real'(h.shot_samples) / (real'(h.shot_pairs) * 0.020);
        $display("FIGURE drive_msps %0.1f", msps);
        check(msps >= 99.95, $sformatf("workload: %0.2f MS/s at the lanes inside shots", msps));
      end else
        fail("workload: no complete shot measured");
    end

    expect_counts(shots, 0, "workload");
    read_status(status);
    check(status[ST_UNDERRUN] == 1'b0, "workload: underrun flagged");
    check(status[ST_TRIGGER_IGNORED] == 1'b0, "workload: a trigger was ignored");
    check(status[ST_FIFO_READY] == 1'b1, "workload: fifo_ready low");
  endtask

  // ---------------------------------------------------------------------------
  // two more canonical shapes, the bank switched during each shot for the next

  task automatic test_shapes();
    int bank;
    boot();
    load_canonical_bank(2);
    load_canonical_bank(3);
    canonical_settings();
    write_control(control_word(1'b1, 2, 1'b0, 1'b0, 1'b0));
    env_shot_bank = 2;
    rx_restart();
    bank = 2;
    for (int i = 0; i < 6; i++) begin
      fire_trigger(1'b1);
      #(2000.0);
      bank = (bank == 2) ? 3 : 2;
      env_shot_bank = bank;
      write_control(control_word(1'b1, bank, 1'b0, 1'b0, 1'b0));
      #(6000.0);
    end
    wait_quiet(30000.0, "shapes");
    check(rx_shots_done() == 6, $sformatf("shapes: %0d shots seen, expected 6", rx_shots_done()));
    rx_expect_clean("shapes");
    expect_counts(6, 0, "shapes");
    expect_read(REG_STATUS, 32'h3 << 17, 32'h3 << 17, "bank of the last shot");
  endtask

  // ---------------------------------------------------------------------------
  // SPI: reset values, field widths, chip select at its earliest, odd reads, first frame after reset

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] unused;
    int addresses [8];
    logic [31:0] values [8];

    boot();

    // reset values
    expect_read(REG_CONTROL, 0, 32'h3F, "CONTROL after reset");
    expect_read(REG_COMMIT, 0, 32'h1, "COMMIT after reset");
    expect_read(REG_RESET, 0, 32'h7, "RESET after reset");
    expect_read(REG_STATUS, 0, 32'h7F, "STATUS after reset");
    expect_read(REG_COUNTS, 0, 32'hFFFF_FFFF, "COUNTS after reset");
    expect_read(REG_IDLE, 0, 32'hFFFF, "IDLE after reset");
    expect_read(REG_PILOT, 32'h10, 32'h0FFF_00FF, "PILOT after reset");
    expect_read(REG_BIAS, 0, 32'hFFFF, "BIAS after reset");
    expect_read(REG_BIAS_LIMIT, 32'h7FFF_8000, 32'hFFFF_FFFF, "BIAS_LIMIT after reset");
    expect_read(REG_BIAS_LOOP, 32'h100, 32'h03FF_FF1F, "BIAS_LOOP after reset");
    expect_read(REG_POWER_FLOOR, 0, 32'hFF_FFFF, "POWER_FLOOR after reset");
    for (int i = 0; i < 5; i++)
      expect_read(REG_SETPOINT0 + i, 0, 32'hFFFF, "SETPOINT after reset");
    expect_read(REG_LMS_CTRL, 0, 32'h01FF_000F, "LMS_CTRL after reset");
    expect_read(REG_LMS_ALIGN, 0, 32'h01FF_03FF, "LMS_ALIGN after reset");
    expect_read(REG_MON_SCALE, 32'h10, 32'hFFFF, "MON_SCALE after reset");
    expect_read(REG_LMS_PASSES, 0, 32'hFFFF, "LMS_PASSES after reset");
    for (int k = 0; k < fir_taps; k++) begin
      expect_read(SHADOW_BASE + k, (k == 0) ? 1024 : 0, 32'hFFFF_FFFF, "shadow tap after reset");
      expect_read(ACTIVE_BASE + k, (k == 0) ? 1024 : 0, 32'hFFFF_FFFF, "active tap after reset");
    end

    // every field holds ones
    addresses = '{REG_IDLE, REG_PILOT, REG_BIAS_LIMIT, REG_BIAS_LOOP, REG_POWER_FLOOR, REG_LMS_CTRL, REG_LMS_ALIGN, REG_MON_SCALE};
    values = '{32'hFFFF, 32'h0FFF_00FF, 32'hFFFF_FFFF, 32'h03FF_FF1F, 32'hFF_FFFF, 32'h01FF_000F, 32'h01FF_03FF, 32'hFFFF};
    for (int i = 0; i < 8; i++) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      expect_read(addresses[i], values[i], values[i], "all-ones write");
    end
    write_bias('hFFFF);
    expect_read(REG_BIAS, 32'hFFFF, 32'hFFFF, "BIAS holds -1");
    write_shadow(1, 'h800);
    expect_read(SHADOW_BASE + 1, 32'hFFFF_F800, 32'hFFFF_FFFF, "shadow tap sign extension");

    // chip select raised at the earliest time, shortest gap, then reads back
    cs_tail = 25.0;
    cs_gap = 25.0;
    for (int i = 0; i < 5; i++)
      reg_write(REG_SETPOINT0 + i, 'h1111 * (i + 1) + 'h0F0F);
    write_idle('hA5C3);
    reg_write(REG_POWER_FLOOR, 'h123456);
    reg_write(REG_MON_SCALE, 'h8001);
    for (int i = 0; i < 5; i++)
      expect_read(REG_SETPOINT0 + i, 'h1111 * (i + 1) + 'h0F0F, 32'hFFFF, "early chip select, write then read");
    expect_read(REG_IDLE, 'hA5C3, 32'hFFFF, "early chip select");
    expect_read(REG_POWER_FLOOR, 'h123456, 32'hFF_FFFF, "early chip select");
    expect_read(REG_MON_SCALE, 'h8001, 32'hFFFF, "early chip select");

    // odd numbers of reads, each followed by a read of something else
    for (int count = 1; count <= 5; count += 2) begin
      for (int i = 0; i < count; i++)
        expect_read(REG_SETPOINT0 + i, 'h1111 * (i + 1) + 'h0F0F, 32'hFFFF, "odd read run");
      expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, "read after an odd run of reads");
      write_idle('h1000 + count);
      expect_read(REG_IDLE, 'h1000 + count, 32'hFFFF, "write between read runs");
    end
    cs_tail = 40.0;
    cs_gap = 50.0;

    // unknown commands, unused and read-only addresses
    spi_frame(8'h05, REG_IDLE, 32'h0000_7777, unused);
    spi_frame(8'h00, REG_IDLE, 32'h0000_6666, unused);
    expect_read(REG_IDLE, 'h1005, 32'hFFFF, "unknown commands change nothing");
    spi_frame(8'h0B, REG_IDLE, 32'h0, value);
    check(value == 0, $sformatf("read with command 0x0B returned 0x%08x", value));
    reg_write('h0020, 32'hFFFF_FFFF);
    expect_read('h0020, 0, 32'hFFFF_FFFF, "unused register");
    expect_read('h004C, 0, 32'hFFFF_FFFF, "unused address after the shadow taps");
    expect_read('h1000, 0, 32'hFFFF_FFFF, "address beyond the map");
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, "ID is read only");
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    expect_revision("after a write of all ones");

    // a frame cut short by chip select does nothing, the next one works
    fork
      spi_frame(8'h02, REG_IDLE, 32'h0000_2222, unused);
      begin
        #(cs_lead + 40 * 2 * SCK_HALF - 10.0);
        spi_cs_n = 1'b1;
        #(100.0);
        spi_cs_n = 1'b0;
      end
    join
    #(200.0);
    expect_read(REG_IDLE, 'h1005, 32'hFFFF, "frame cut after 40 bits");

    // sticky flags clear on a written one only
    fire_trigger(1'b0);
    #(200.0);
    expect_counts(0, 1, "trigger without play_en");
    reg_write(REG_STATUS, 32'h77);
    expect_read(REG_STATUS, 32'h8, 32'h7F, "STATUS keeps a flag written with zero");
    reg_write(REG_STATUS, 32'h8);
    expect_read(REG_STATUS, 32'h0, 32'h7F, "STATUS flag cleared");
    expect_counts(0, 1, "COUNTS after clearing STATUS");

    // chip reset in the middle of a frame, then the first frame after reset is a write
    fork
      spi_frame(8'h02, REG_IDLE, 32'h0000_5555, unused);
      begin
        #(1500.0);
        rst_n = 1'b0;
        #(150.0);
        rst_n = 1'b1;
        rst_release_time = $realtime;
      end
    join
    model_chip_reset();
    expect_read(REG_IDLE, 0, 32'hFFFF, "frame cut by a chip reset");
    chip_reset(300.0);
    #(first_access_delay);
    write_idle('h4321);
    expect_read(REG_IDLE, 'h4321, 32'hFFFF, "first frame after reset");
    cs_tail = 25.0;
    cs_gap = 25.0;
    chip_reset(100.0);
    #(first_access_delay);
    reg_read(REG_SETPOINT_IDLE, value);
    check(value[15:0] == 0, $sformatf("first frame after reset is a read: 0x%08x", value));
    expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, "second frame after reset");
    cs_tail = 40.0;
    cs_gap = 50.0;
  endtask

  // ---------------------------------------------------------------------------
  // each reset alone in mid-traffic, an access right after it ends

  int resets_words = 512;

  task automatic test_resets();
    int three;
    int expected_shots;
    int expected_ignored;

    boot();
    standard_setup(0, resets_words);
    write_pilot(5, 300);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    three = three_tap_set();
    commit_set(three);
    set_one_set(three);
    rx_restart();
    fire_trigger(1'b1);
    wait_quiet(20000.0, "first shot");
    active_set = three;
    expected_shots = 1;
    expected_ignored = 0;

    // chip reset
    $display("%t chip reset in mid-shot", $realtime);
    fire_trigger(1'b1);
    #(4000.0);
    chip_reset(200.0);
    #(first_access_delay);
    expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, "first access after chip reset");
    expect_counts(0, 0, "after chip reset");
    expect_read(REG_CONTROL, 0, 32'h3F, "CONTROL after chip reset");
    expect_read(ACTIVE_BASE, 1024, 32'hFFFF_FFFF, "active tap 0 after chip reset");
    expect_revision("after chip reset");
    fire_trigger(1'b0);
    expected_shots = 0;
    expected_ignored = 1;
    restore_after_chip_reset(0, 1'b1);
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after chip reset");
    expect_bank_word(0, 2, "bank word after chip reset");
    rx_restart();
    fire_trigger(1'b1);
    expected_shots++;
    wait_quiet(20000.0, "shot after chip reset");
    expect_sticky(7'h08, "after chip reset");

    // CSR core datapath reset
    $display("%t core datapath reset in mid-shot", $realtime);
    commit_set(three);
    set_one_set(three);
    fire_trigger(1'b1);
    expected_shots++;
    wait_quiet(20000.0, "shot that commits");
    active_set = three;
    fire_trigger(1'b1);
    expected_shots++;
    #(3000.0);
    rx_off();
    reg_write(REG_RESET, 1);
    expect_read(BANK_BASE + 2, 0, 32'hFFFF_FFFF, "bank read during datapath reset");
    reg_write(REG_RESET, 0);
    fire_trigger(1'b0);
    expected_ignored++;
    expect_bank_word(0, 2, "first access after datapath reset");
    expect_read(ACTIVE_BASE + 1, coef[three][1], 32'hFFF, "active set kept through datapath reset");
    expect_revision("after datapath reset");
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after datapath reset");
    expect_sticky(7'h0A, "after datapath reset");
    set_one_bias(bias_value);
    rx_restart();
    fire_trigger(1'b1);
    expected_shots++;
    wait_quiet(20000.0, "shot after datapath reset");

    // CSR DCO reset: the lane clock runs on with the idle code on the data
    $display("%t DCO reset in mid-shot", $realtime);
    fire_trigger(1'b1);
    expected_shots++;
    #(3000.0);
    rx_off();
    reg_write(REG_RESET, 2);
    watch_pairs = 0;
    watch_bad = 0;
    watch_on = 1'b1;
    expect_read(REG_STATUS, 0, 32'h1 << ST_FIFO_READY, "fifo_ready during DCO reset");
    watch_on = 1'b0;
    check(watch_pairs >= 160, $sformatf("lane clock during DCO reset: %0d rising edges in 3.3 us", watch_pairs));
    check(watch_bad == 0, $sformatf("lane data not 0x800 on %0d of %0d pairs during DCO reset", watch_bad, watch_pairs));
    reg_write(REG_RESET, 0);
    fire_trigger(1'b0);
    expected_ignored++;
    expect_bank_word(0, 3, "first access after DCO reset");
    expect_revision("after DCO reset");
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after DCO reset");
    expect_sticky(7'h08, "after DCO reset");
    rx_restart();
    fire_trigger(1'b1);
    expected_shots++;
    wait_quiet(20000.0, "shot after DCO reset");

    // CSR MON reset: the shot is cut short, the DAC FIFO runs on
    $display("%t MON reset in mid-shot", $realtime);
    fire_trigger(1'b1);
    expected_shots++;
    #(3000.0);
    env_abort_ok = 1'b1;
    reg_write(REG_RESET, 4);
    expect_read(REG_STATUS, 0, (32'h1 << ST_MON_READY) | (32'h1 << ST_SHOT_ACTIVE), "mon_ready and shot_active during MON reset");
    reg_write(REG_RESET, 0);
    env_abort_ok = 1'b0;
    fire_trigger(1'b1);
    expected_shots++;
    expect_read(TABLE_BASE + 104, {tab_val[104][15:0], tab_slope[104][15:0]}, 32'hFFFF_FFFF, "first access after MON reset");
    wait_quiet(20000.0, "shot right after MON reset");
    foreach (hyps[i])
      check(hyps[i].aborted == 1, $sformatf("MON reset in mid-shot: lanes fit a stream with %0d aborted shots", hyps[i].aborted));
    wait_status(ST_MON_READY, 1'b1, 20000.0, "mon_ready after MON reset");
    expect_sticky(7'h00, "after MON reset");
    expect_revision("after MON reset");
    fire_trigger(1'b1);
    expected_shots++;
    wait_quiet(20000.0, "shot after MON reset");
    expect_counts(expected_shots, expected_ignored, "end of resets");
    rx_expect_clean("resets");
  endtask

  // ---------------------------------------------------------------------------
  // resets at their minimum length, alone and together, release swept over the clocks

  task automatic test_min_resets();
    int kinds [4];
    int expected_shots;
    int expected_ignored;

    boot();
    standard_setup(0, 32);
    write_pilot(5, 300);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    rx_restart();
    expected_shots = 0;
    expected_ignored = 0;

    // chip reset of 100 ns across the SPI write crossing, from a random point in a shot
    for (int k = 0; k < 10; k++) begin
      fire_trigger(1'b1);
      #(1000.0 + real'($urandom_range(0, 6000)));
      fork
        reg_write(REG_IDLE, 'h3480);
        begin
          @(spi_last_edge);
          #(real'(k) * core_period / 2.0 + real'(k) * 0.37);
          chip_reset(100.0);
        end
      join
      #(first_access_delay);
      expect_read(REG_ID, 32'h4D444C00 | fir_taps, 32'hFFFF_FFFF, $sformatf("first access after chip reset %0d", k));
      expect_read(REG_IDLE, 0, 32'hFFFF, $sformatf("IDLE after chip reset %0d across its write", k));
      expect_counts(0, 0, $sformatf("COUNTS after chip reset %0d", k));
      restore_after_chip_reset(0, 1'b1);
      wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after minimum chip reset");
      rx_restart();
      fire_trigger(1'b1);
      wait_quiet(20000.0, $sformatf("shot after chip reset %0d", k));
      expect_sticky(7'h00, $sformatf("after chip reset %0d", k));
    end
    expected_shots = 1;

    // each CSR reset for one frame, and all three together, the frame start stepped against the clocks
    kinds = '{1, 2, 4, 7};
    for (int i = 0; i < 4; i++) begin
      for (int phase = 0; phase < 3; phase++) begin
        bit empties;
        empties = kinds[i] != 4;
        fire_trigger(1'b1);
        expected_shots++;
        #(1000.0 + real'($urandom_range(0, 5000)) + real'(phase) * 6.7 + real'(i) * 1.1);
        if (empties)
          rx_off();
        else
          env_abort_ok = 1'b1;
        reg_write(REG_RESET, kinds[i]);
        reg_write(REG_RESET, 0);
        env_abort_ok = 1'b0;
        if (empties) begin
          fire_trigger(1'b0);
          expected_ignored++;
        end
        expect_read(TABLE_BASE + 96 + phase, {tab_val[96 + phase][15:0], tab_slope[96 + phase][15:0]}, 32'hFFFF_FFFF,
                    $sformatf("first access after reset 0x%0x", kinds[i]));
        if (empties) begin
          wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after a CSR reset");
          rx_restart();
        end
        fire_trigger(1'b1);
        expected_shots++;
        wait_quiet(20000.0, $sformatf("shot after reset 0x%0x", kinds[i]));
        expect_sticky(empties ? 7'h08 : 7'h00, $sformatf("after reset 0x%0x", kinds[i]));
      end
    end
    expect_counts(expected_shots, expected_ignored, "after the CSR resets");

    // chip reset while all CSR resets are held
    fire_trigger(1'b1);
    #(2000.0 + real'($urandom_range(0, 3000)));
    rx_off();
    reg_write(REG_RESET, 7);
    #(real'($urandom_range(0, 40)) * 0.5);
    chip_reset(100.0);
    #(first_access_delay);
    expect_read(REG_RESET, 0, 32'h7, "RESET cleared by the chip reset");
    expect_counts(0, 0, "after chip and CSR resets together");
    restore_after_chip_reset(0, 1'b1);
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after chip and CSR resets");
    rx_restart();
    fire_trigger(1'b1);
    wait_quiet(20000.0, "shot after chip and CSR resets");
    expect_counts(1, 0, "end of minimum resets");
    rx_expect_clean("minimum resets");
  endtask

  // ---------------------------------------------------------------------------
  // R1: taps loaded across shot starts, commits during back-to-back shots

  int commit_words = 512;

  task automatic test_commit();
    int three;
    int other;
    int taps [12];
    int read_back [12];

    boot();
    standard_setup(0, commit_words);
    write_pilot(5, 300);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    three = three_tap_set();
    for (int k = 0; k < 12; k++)
      taps[k] = 0;
    taps[0] = 800;
    taps[1] = 400;
    taps[2] = -300;
    taps[3] = 280;
    taps[4] = -290;
    taps[5] = 300;
    other = add_set(taps);
    set_one_set(active_set);
    rx_restart();

    trigger_period = 10360.0;
    trigger_loop_on = 1'b1;
    fork
      trigger_loop();
    join_none

    // shadow taps written across shot starts change nothing
    for (int k = 0; k < 12; k++)
      taps[k] = coef[three][k];
    load_shadow(taps);
    load_shadow(taps);

    // commit in mid-shot: the next shot starts on the new set
    while (!($realtime - trigger_time > 2000.0 && $realtime - trigger_time < 2500.0))
      #(10.0);
    set_one_set(three);
    reg_write(REG_COMMIT, 1);
    reg_write(SHADOW_BASE, 'h123);
    expect_read(REG_COMMIT, 1, 1, "commit pending in mid-shot");
    expect_read(SHADOW_BASE, coef[three][0], 32'hFFF, "shadow write refused while a commit is pending");
    expect_sticky(7'h04, "shadow write while a commit is pending");
    #(12000.0);
    expect_read(REG_COMMIT, 0, 1, "commit applied at the shot start");
    read_taps(ACTIVE_BASE, read_back);
    check(taps_equal(read_back, taps), $sformatf("active taps%s after commit", taps_text(read_back)));
    active_set = three;

    // commit landing near a shot start: one set or the other for the whole shot
    for (int k = 0; k < 12; k++)
      taps[k] = coef[other][k];
    load_shadow(taps);
    while (!($realtime - trigger_time > trigger_period - 3300.0 && $realtime - trigger_time < trigger_period - 3200.0))
      #(10.0);
    env_set_opts.push_back(other);
    reg_write(REG_COMMIT, 1);
    #(3000.0);
    set_one_set(other);
    #(12000.0);
    expect_read(REG_COMMIT, 0, 1, "racing commit applied");
    read_taps(ACTIVE_BASE, read_back);
    check(taps_equal(read_back, taps), $sformatf("active taps%s after racing commit", taps_text(read_back)));
    active_set = other;

    // a host commit of the same set while shots run
    for (int k = 0; k < 12; k++)
      taps[k] = coef[three][k];
    load_shadow(taps);
    while (!($realtime - trigger_time > 1000.0 && $realtime - trigger_time < 1500.0))
      #(10.0);
    set_one_set(three);
    reg_write(REG_COMMIT, 1);
    reg_write(REG_COMMIT, 1);
    expect_sticky(7'h04, "commit while a commit is pending");
    #(25000.0);
    trigger_loop_on = 1'b0;
    wait_quiet(30000.0, "commit run");
    expect_read(REG_COMMIT, 0, 1, "last commit applied");
    expect_read(REG_STATUS, 0, 32'h7F, "no flags at the end of the commit run");
    rx_expect_clean("commit");
  endtask

  // ---------------------------------------------------------------------------
  // light at the lanes: the first pair of a shot, timed from its trigger edge

  bit light_armed = 1'b0;
  int light_a = 0;
  int light_b = 0;
  realtime light_time = 0.0;
  real light_delays [$];

  // the pair is on the pins from the falling lane clock edge before the DAC takes it
  always @(posedge lane_a_ck)
    if (light_armed && lane_a_d == 12'(light_a) && lane_b_d == 12'(light_b) && lane_a_fall > trigger_time) begin
      light_time = lane_a_fall;
      light_armed = 1'b0;
    end

  // codes of shot samples 0 and 1 after a settled idle stream without dither
  function automatic void set_light_pair(int bank);
    Hyp h;
    int idle_code;
    h = new();
    h.shot = 1'b0;
    h.b = bias_value;
    h.set = active_set;
    h.c = 0;
    for (int k = 0; k < 12; k++)
      h.x[k] = UNKNOWN;
    for (int k = 0; k < 12; k++)
      idle_code = step_sample(h);
    h.shot = 1'b1;
    h.n = 0;
    h.bank = bank;
    light_a = step_sample(h);
    light_b = step_sample(h);
    check(light_a != UNKNOWN && light_b != UNKNOWN && idle_code != UNKNOWN && idle_code != FILLER
          && !(light_a == idle_code && light_b == idle_code),
          $sformatf("bench: shot pair 0x%03x/0x%03x cannot be told from the idle code 0x%03x", light_a, light_b, idle_code));
  endfunction

  task automatic light_shot(input string what);
    realtime fired;
    real delay;
    light_armed = 1'b1;
    fired = $realtime;
    fire_trigger(1'b1);
    while (light_armed && $realtime - fired < 3000.0)
      #(10.0);
    if (light_armed) begin
      light_armed = 1'b0;
      fail($sformatf("%s: no light within 3 us of the trigger", what));
    end else begin
      delay = light_time - fired;
      light_delays.push_back(delay);
      $display("%t %s: trigger to light %0.1f ns", $realtime, what, delay);
    end
    wait_quiet(20000.0, what);
  endtask

  // index of the first monitor sample taken at or after time t
  function automatic int mon_index_after(realtime t);
    int k;
    k = mon_count - 2;
    while (k > 0 && mon_count - k < 60000 && mon_time[(k - 1) & 65535] >= t)
      k--;
    return k;
  endfunction

  // A light-tied record's first sample is taken 20 * (C + 1) ns after the light at the earliest, later
  // by up to the longer MON_CLK half-cycle, and by one more sample where the light meets a MON_CLK edge.
  function automatic real record_low(int c);
    return 20.0 * real'(c + 1) - 0.5;
  endfunction

  function automatic real record_high(int c);
    return 20.0 * real'(c + 1) + ((mon_high > 10.0) ? mon_high : 20.0 - mon_high) + 10.5;
  endfunction

  function automatic bit record_aligned(real delay, int c);
    return delay >= record_low(c) && delay <= record_high(c);
  endfunction

  // D for a light-tied record: DAC sample 0 is held from 10 to 20 ns after the light and reaches the
  // monitor plant_delay later, while the record starts on average 20 * (C + 1) + 5 ns after the light
  function automatic int light_alignment(int c);
    real lead;
    lead = 15.0 + plant_delay - (20.0 * real'(c + 1) + 5.0);
    if (lead <= 0.0)
      return 0;
    return int'($floor(lead / 10.0 + 0.5));
  endfunction

  // A light-tied acknowledge comes later by the trigger-to-light delay less the arm crossing
  function automatic real acknowledge_shift();
    if (!light_record)
      return 0.0;
    return light_time - capture_trigger_time + record_low(lms_delay) - 60.0;
  endfunction

  // an armed shot, its light timed at the lanes
  realtime capture_trigger_time = 0.0;

  task automatic capture_trigger(output int index);
    set_light_pair(env_shot_bank);
    light_armed = 1'b1;
    fire_trigger(1'b1);
    capture_trigger_time = trigger_time;
    index = trigger_mon_index;
  endtask

  // ---------------------------------------------------------------------------
  // LMS pass against the bench's model, and capture ownership (R4)

  int drive_s [512];
  int drive_xv [512];
  int cand_taps [64][12];
  longint cand_error [64];
  int cand_start [64];
  int cand_count = 0;
  int record_starts [$];
  int lms_mu = 8;
  int lms_offset = 0;
  int lms_delay = 0;
  int lms_align = 64;
  int lms_scale = 2000;

  function automatic int sat(longint value, int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return int'(high);
    if (value < -high - 1)
      return int'(-high - 1);
    return int'(value);
  endfunction

  // candidate results for every plausible start of the monitor record
  function automatic void lms_candidates(int bank, int first_index, int last_index, int b);
    int e [512];
    int xs [512];
    cand_count = 0;
    for (int i = 0; i < 512; i++) begin
      drive_s[i] = bank_val[bank][lms_offset + i];
      drive_xv[i] = drive_x(drive_s[i], b, (pilot_half != 0) ? (lms_offset + i) % (2 * pilot_half) : 0);
      xs[i] = drive_xv[i] >> 1;
    end
    for (int start = first_index; start <= last_index && cand_count < 64; start++) begin
      longint total;
      total = 0;
      for (int i = 0; i < 512; i++) begin
        longint ms;
        ms = (longint'(mon_record[(start + i + lms_align) & 65535]) * longint'(lms_scale)) >>> 8;
        e[i] = sat(longint'(drive_s[i]) - ms, 16);
        total += (e[i] < 0) ? -e[i] : e[i];
      end
      for (int k = 0; k < 12; k++) begin
        longint acc;
        longint delta;
        acc = 0;
        if (k < fir_taps)
          for (int i = k; i < 512; i++)
            acc += longint'(e[i]) * longint'(xs[i - k]);
        delta = (acc + (longint'(1) << (19 + lms_mu))) >>> (20 + lms_mu);
        cand_taps[cand_count][k] = (k < fir_taps) ? sat(longint'(coef[active_set][k]) + delta, 12) : 0;
      end
      cand_error[cand_count] = (total > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : total;
      cand_start[cand_count] = start - first_index;
      cand_count++;
    end
  endfunction

  // where the matched record starts, against the light or the trigger
  function automatic void record_report(string what);
    int aligned;
    if (!light_record) begin
      $display("%t %s: record starts %0.1f ns after the trigger", $realtime, what,
               mon_time[record_starts[0] & 65535] - capture_trigger_time);
      return;
    end
    aligned = -1;
    foreach (record_starts[i])
      if (aligned < 0 && record_aligned(mon_time[record_starts[i] & 65535] - light_time, lms_delay))
        aligned = i;
    check(aligned >= 0, $sformatf("%s: record starts %0.1f ns after the light, outside %0.1f to %0.1f ns", what,
                                  mon_time[record_starts[0] & 65535] - light_time, record_low(lms_delay), record_high(lms_delay)));
    if (aligned >= 0)
      $display("%t %s: record starts %0.1f ns after the light", $realtime, what, mon_time[record_starts[aligned] & 65535] - light_time);
  endfunction

  // wait for one more pass, compare its taps and error with the model; returns the set it wrote
  task automatic lms_expect_pass(input int passes_before, input int trigger_index, input string what, output int result_set);
    logic [31:0] value;
    int taps [12];
    int found;
    int origin;
    int first;
    realtime start;
    start = $realtime;
    result_set = active_set;
    forever begin
      reg_read(REG_LMS_PASSES, value);
      if (value[15:0] != passes_before[15:0])
        break;
      if ($realtime - start > 100000.0)
        break;
    end
    check(value[15:0] == passes_before + 1, $sformatf("%s: LMS_PASSES %0d, expected %0d", what, value[15:0], passes_before + 1));
    expect_read(REG_COMMIT, 1, 1, $sformatf("%s: commit pending after the pass", what));
    read_taps(SHADOW_BASE, taps);
    reg_read(REG_LMS_ERROR, value);

    // the record starts C cycles after the arm, or after the light where the monitor waits for it
    origin = trigger_index;
    if (light_record) begin
      check(!light_armed, $sformatf("%s: the capture shot's light was not seen at the lanes", what));
      origin = mon_index_after(light_time);
    end
    first = origin + 2 * lms_delay - 4;
    lms_candidates(env_shot_bank, first, first + 44, bias_value);
    found = -1;
    record_starts.delete();
    for (int i = 0; i < cand_count; i++)
      if (taps_equal(taps, cand_taps[i]) && longint'(value) == cand_error[i]) begin
        if (found < 0)
          found = i;
        record_starts.push_back(first + cand_start[i]);
      end
    if (found < 0) begin
      fail($sformatf("%s: pass wrote taps%s, LMS_ERROR %0d; no monitor alignment of the model gives them",
                     what, taps_text(taps), value));
      for (int i = 0; i < cand_count; i += 8)
        $display("  model at offset %0d: taps%s error %0d", cand_start[i], taps_text(cand_taps[i]), cand_error[i]);
    end else begin
      $display("%t %s: pass matches the model at monitor offset %0d%s, taps%s, LMS_ERROR %0d", $realtime, what,
               cand_start[found], (record_starts.size() > 1) ? $sformatf(" and %0d others", record_starts.size() - 1) : "",
               taps_text(taps), value);
      record_report(what);
    end
    result_set = add_set(taps);
  endtask

  function automatic logic [31:0] monitor_word(int start, int w);
    return {4'd0, 12'(mon_record[(start + 2 * w + 1) & 65535]), 4'd0, 12'(mon_record[(start + 2 * w) & 65535])};
  endfunction

  // a few words of both capture records, read over SPI once the pass is done
  task automatic expect_capture_words(input string what);
    int words [4];
    logic [31:0] seen [4];
    int start;
    words = '{0, 1, 255, 511};
    foreach (words[i]) begin
      int w;
      w = words[i];
      expect_read('hC00 + w, {drive_s[w][15:0], drive_xv[w][15:0]}, 32'hFFFF_FFFF, $sformatf("%s: drive capture word %0d", what, w));
      reg_read(MONITOR_CAPTURE_BASE + w, seen[i]);
    end

    // A pass with every error saturated gives the same taps and LMS_ERROR at many monitor alignments,
    // so the words read back choose among those alignments.
    start = (record_starts.size() > 0) ? record_starts[0] : 0;
    for (int j = record_starts.size() - 1; j >= 0; j--) begin
      bit agree;
      agree = 1'b1;
      foreach (words[i])
        if (seen[i] != monitor_word(record_starts[j], words[i]))
          agree = 1'b0;
      if (agree)
        start = record_starts[j];
    end
    foreach (words[i])
      check(seen[i] == monitor_word(start, words[i]),
            $sformatf("%s: monitor capture word %0d: address 0x%04x read 0x%08x, expected 0x%08x (mask 0xffffffff)",
                      what, words[i], MONITOR_CAPTURE_BASE + words[i], seen[i], monitor_word(start, words[i])));
  endtask

  task automatic commit_shot(input int new_set, input string what);
    int taps [12];
    set_one_set(new_set);
    fire_trigger(1'b1);
    wait_quiet(20000.0, what);
    active_set = new_set;
    read_taps(ACTIVE_BASE, taps);
    check(taps_equal(taps, coef[new_set]), $sformatf("%s: active taps%s", what, taps_text(taps)));
    expect_read(REG_COMMIT, 0, 1, what);
  endtask

  task automatic test_lms();
    int passes;
    int result;
    int index;
    logic [31:0] status;
    int lms_control;

    boot();
    standard_setup(0, 256);
    if (light_record) begin
      lms_delay = 0;
      lms_align = light_alignment(lms_delay);
      $display("%t record tied to the light: C %0d, D %0d", $realtime, lms_delay, lms_align);
    end
    reg_write(REG_LMS_CTRL, lms_mu | (lms_offset << 16));
    reg_write(REG_LMS_ALIGN, lms_delay | (lms_align << 16));
    reg_write(REG_MON_SCALE, lms_scale);
    lms_control = control_word(1'b1, 0, 1'b0, 1'b0, 1'b1);
    rx_restart();
    passes = 0;

    // one pass from a lone shot, committed by the next shot; capture reads are refused while it runs
    write_control(lms_control);
    capture_trigger(index);
    #(1000.0);
    expect_read('hC00, 0, 32'hFFFF_FFFF, "drive capture read during a capture");
    expect_read(MONITOR_CAPTURE_BASE, 0, 32'hFFFF_FFFF, "monitor capture read during a capture");
    expect_sticky(7'h02, "capture reads during a capture");
    wait_quiet(20000.0, "capture shot");
    lms_expect_pass(passes, index, "first pass", result);
    passes++;
    expect_capture_words("first pass");
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "shot committing the first pass");

    // a second shot starting while the capture's acknowledge crosses back
    for (int k = 0; k < 2; k++) begin
      write_control(lms_control);
      capture_trigger(index);
      #(1000.0);
      #(10320.0 + real'(k) * 60.0 - 1040.0 + acknowledge_shift());
      fire_trigger(1'b1);
      wait_quiet(30000.0, "shots around the acknowledge");
      lms_expect_pass(passes, index, $sformatf("pass with a shot in the acknowledge window %0d", k), result);
      passes++;
      read_status(status);
      check(!status[ST_LMS_BUSY] && !status[ST_CAPTURE_OUTSTANDING], "second shot armed a capture inside the acknowledge window");
      write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
      commit_shot(result, "commit after the acknowledge window");
    end

    // MON reset during a capture drops it
    write_control(lms_control);
    fire_trigger(1'b1);
    #(3000.0);
    env_abort_ok = 1'b1;
    reg_write(REG_RESET, 4);
    reg_write(REG_RESET, 0);
    env_abort_ok = 1'b0;
    wait_status(ST_MON_READY, 1'b1, 20000.0, "mon_ready after MON reset in capture");
    #(50000.0);
    expect_read(REG_LMS_PASSES, passes, 32'hFFFF, "no pass after a capture cut by a MON reset");
    expect_read(REG_STATUS, 32'h1 << ST_CAPTURE_DROPPED,
                (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_COMMIT_PENDING) | (32'h1 << ST_CAPTURE_OUTSTANDING) | (32'h1 << ST_LMS_BUSY),
                "capture dropped by a MON reset");
    clear_status();
    capture_trigger(index);
    wait_quiet(20000.0, "capture shot after a dropped capture");
    lms_expect_pass(passes, index, "pass after a dropped capture", result);
    passes++;
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "commit after a dropped capture");

    // MON reset during the pass leaves the pass alone
    write_control(lms_control);
    capture_trigger(index);
    wait_quiet(20000.0, "capture shot before a MON reset in the pass");
    reg_write(REG_RESET, 4);
    reg_write(REG_RESET, 0);
    lms_expect_pass(passes, index, "pass with a MON reset inside", result);
    passes++;
    expect_read(REG_STATUS, 0, 32'h1 << ST_CAPTURE_DROPPED, "MON reset during the pass drops nothing");
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "commit after a MON reset in the pass");

    // MON_CLK stopped in mid-capture: dropped by time-out, the next arm waits for the late acknowledge
    write_control(lms_control);
    fire_trigger(1'b1);
    #(3000.0);
    mon_running = 1'b0;
    wait_quiet(20000.0, "shot with MON_CLK stopped");
    #(80000.0);
    read_status(status);
    check(status[ST_CAPTURE_DROPPED], "capture not dropped after its time-out");
    check(status[ST_CAPTURE_OUTSTANDING], "capture no longer outstanding while MON_CLK is stopped");
    fire_trigger(1'b1);
    wait_quiet(20000.0, "shot while the dropped capture is outstanding");
    mon_running = 1'b1;
    #(15000.0);
    expect_read(REG_LMS_PASSES, passes, 32'hFFFF, "no pass from a timed-out capture");
    expect_read(REG_STATUS, 32'h1 << ST_CAPTURE_DROPPED,
                (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_COMMIT_PENDING) | (32'h1 << ST_CAPTURE_OUTSTANDING) | (32'h1 << ST_LMS_BUSY),
                "late acknowledge after MON_CLK restarts");
    clear_status();
    capture_trigger(index);
    wait_quiet(20000.0, "capture shot after MON_CLK restarts");
    lms_expect_pass(passes, index, "pass after MON_CLK restarts", result);
    passes++;
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "commit after MON_CLK restarts");

    // full-scale error and step: the error and the taps saturate, the capture waits C cycles
    lms_mu = 0;
    lms_scale = 'hFFFF;
    lms_delay = 3;
    reg_write(REG_LMS_CTRL, lms_mu | (lms_offset << 16));
    reg_write(REG_LMS_ALIGN, lms_delay | (lms_align << 16));
    reg_write(REG_MON_SCALE, lms_scale);
    write_control(lms_control);
    capture_trigger(index);
    wait_quiet(20000.0, "capture shot at full scale");
    lms_expect_pass(passes, index, "pass at full scale", result);
    passes++;
    expect_capture_words("pass at full scale");
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "commit of the full-scale pass");
    rx_expect_clean("lms");
    expect_datapath_reset_keeps();
  endtask

  // ---------------------------------------------------------------------------
  // The datapath reset aborts the shot and any pass and clears the pipeline, but it changes no
  // register: STATUS keeps the bank of the last shot, and LMS_ERROR, LMS_PASSES, COUNTS, LOCKIN_* and
  // BIAS keep their values.

  task automatic expect_datapath_reset_keeps();
    int addresses [$];
    string names [$];
    logic [31:0] kept [$];
    logic [31:0] value;
    logic [31:0] status;

    rx_off();
    write_control(control_word(1'b1, 1, 1'b0, 1'b0, 1'b0));
    fire_trigger(1'b1);
    #(11500.0);
    wait_status(ST_SHOT_ACTIVE, 1'b0, 20000.0, "shot of bank 1");

    // N = 0 and H = 0 stop the windows, so LOCKIN_* stand still until the reset.
    reg_write(REG_BIAS_LOOP, 32'h0155_0013);
    write_pilot(0, 0);
    write_bias(-1234);
    reg_write(REG_POWER_FLOOR, 'h00A5A5);
    reg_write(REG_SETPOINT_IDLE, 'h1357);
    for (int b = 0; b < 4; b++)
      reg_write(REG_SETPOINT0 + b, 'h2000 + 'h111 * b);
    reg_write(REG_BIAS_LIMIT, 32'h6000_9000);
    clear_status();
    read_status(status);
    check(status[18:17] == 2'd1, $sformatf("datapath reset: STATUS[18:17] reads bank %0d after a shot of bank 1", status[18:17]));

    addresses = '{REG_ID, REG_CONTROL, REG_COMMIT, REG_RESET, REG_STATUS, REG_COUNTS, REG_IDLE, REG_PILOT, REG_BIAS,
                  REG_BIAS_LIMIT, REG_BIAS_LOOP, REG_POWER_FLOOR, REG_SETPOINT0, REG_SETPOINT0 + 1, REG_SETPOINT0 + 2,
                  REG_SETPOINT0 + 3, REG_SETPOINT_IDLE, REG_LOCKIN_I, REG_LOCKIN_Q, REG_LOCKIN_P, REG_LOCKIN_QUOT,
                  REG_LMS_CTRL, REG_LMS_ALIGN, REG_MON_SCALE, REG_LMS_ERROR, REG_LMS_PASSES, REG_REVISION};
    names = '{"ID", "CONTROL", "COMMIT", "RESET", "STATUS", "COUNTS", "IDLE", "PILOT", "BIAS", "BIAS_LIMIT", "BIAS_LOOP",
              "POWER_FLOOR", "SETPOINT0", "SETPOINT1", "SETPOINT2", "SETPOINT3", "SETPOINT_IDLE", "LOCKIN_I",
              "LOCKIN_Q", "LOCKIN_P", "LOCKIN_QUOT", "LMS_CTRL", "LMS_ALIGN", "MON_SCALE", "LMS_ERROR", "LMS_PASSES",
              "REVISION"};
    for (int k = 0; k < fir_taps; k++) begin
      addresses.push_back(SHADOW_BASE + k);
      names.push_back($sformatf("shadow tap %0d", k));
      addresses.push_back(ACTIVE_BASE + k);
      names.push_back($sformatf("active tap %0d", k));
    end
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      kept.push_back(value);
    end
    check(kept[5][15:0] != 0 && kept[24] != 0 && kept[25] != 0 && kept[19] != 0,
          "datapath reset: COUNTS, LMS_ERROR, LMS_PASSES or LOCKIN_P reads 0 before the reset, so it cannot show a clear");

    // RESET[0] for one frame
    reg_write(REG_RESET, 1);
    reg_write(REG_RESET, 0);
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after the datapath reset");
    read_status(status);
    check(status[18:17] == 2'd1, $sformatf("datapath reset: STATUS[18:17] reads bank %0d once fifo_ready is back, the last shot's bank is 1",
                                           status[18:17]));
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      check(value == kept[i], $sformatf("datapath reset: %s (0x%03x) reads 0x%08x after it, 0x%08x before", names[i],
                                        addresses[i], value, kept[i]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // bias loop: holds the peak of the transfer, dark monitor then light (R5), clamp

  realtime bias_light = -1.0;

  task automatic bias_shots(input int count, input real spacing_ns);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      reg_read(REG_BIAS, value);
      set_bias_options(sext16(value) - 120, sext16(value) + 120);
      fire_trigger(1'b1);
      #(spacing_ns);
      wait_quiet(20000.0, "bias shot");
      bias_light = shot_light("bias shot");
    end
  endtask

  task automatic expect_bias_near(input int target, input int tolerance, input string what);
    logic [31:0] value;
    reg_read(REG_BIAS, value);
    check(sext16(value) >= target - tolerance && sext16(value) <= target + tolerance,
          $sformatf("%s: BIAS %0d, expected %0d +- %0d", what, sext16(value), target, tolerance));
    $display("%t %s: BIAS %0d (peak at %0d)", $realtime, what, sext16(value), target);
  endtask

  // a host write moves the bias in use at once
  task automatic host_bias(input int value);
    rx_off();
    write_bias(value);
    set_one_bias(bias_value);
    rx_restart();
  endtask

  // light of the last shot's sample 0 at the lane pins, as the lane checker placed it
  function automatic realtime shot_light(string what);
    realtime t;
    if (hyps.size() == 0 || hyps[0].started == 0) begin
      fail($sformatf("%s: the lane checker has placed no shot", what));
      return -1.0;
    end
    t = hyps[0].shot_light;
    foreach (hyps[i])
      if (hyps[i].shot_light != t) begin
        fail($sformatf("%s: the lane checker places the shot's light at %0.1f and at %0.1f ns", what, t, hyps[i].shot_light));
        break;
      end
    return t;
  endfunction

  function automatic void window_sums(int start, int half, int length, output longint i_sum, output longint q_sum,
                                      output longint p_sum);
    i_sum = 0;
    q_sum = 0;
    p_sum = 0;
    for (int j = 0; j < length; j++) begin
      int m;
      m = mon_record[(start + j) & 65535];
      i_sum += ((j % (2 * half)) < half) ? m : -m;
      q_sum += (((j + half / 2) % (2 * half)) < half) ? m : -m;
      p_sum += m;
    end
  endfunction

  // t = 0 of a shot: the first monitor sample, on either edge, taken after the light toggle flips on
  // the DCO edge that puts sample 0 on the lane pins. A sample taken on that very edge may count as
  // before or after the flip, so late is then set and the next sample may be t = 0 as well.
  function automatic void light_origin(realtime light, output int first, output bit late);
    first = mon_index_after(light);
    late = mon_time[first & 65535] - light < 0.001;
  endfunction

  // LOCKIN_I, Q and P must be the sums of one window of the monitor samples the plant sent, and that
  // window must sit on the grid that t = 0 of the shot at light sets: the shot window at t = W if
  // W + 2HN <= 1024, the idle windows back to back from t = 1024 + W
  task automatic expect_lockin_window(input int half, input int periods, input int offset, input realtime light,
                                      input bit dark, input string what);
    logic [31:0] value;
    longint lockin_i;
    longint lockin_q;
    longint lockin_p;
    longint i_sum;
    longint q_sum;
    longint p_sum;
    int quotient;
    longint expected_q;
    int length;
    int found;
    int origin;
    int first;
    bit late;
    reg_read(REG_LOCKIN_I, value);
    lockin_i = longint'(signed'(value));
    reg_read(REG_LOCKIN_Q, value);
    lockin_q = longint'(signed'(value));
    reg_read(REG_LOCKIN_P, value);
    lockin_p = longint'(value);
    reg_read(REG_LOCKIN_QUOT, value);
    quotient = sext16(value);
    length = 2 * half * periods;
    light_origin(light, first, late);
    found = -1;
    for (int step = 0; step <= int'(late) && found < 0; step++) begin
      origin = first + step;
      if (offset + length <= 1024) begin
        window_sums(origin + offset, half, length, i_sum, q_sum, p_sum);
        if (i_sum == lockin_i && q_sum == lockin_q && p_sum == lockin_p)
          found = offset;
      end
      for (int t = 1024 + offset; origin + t + length <= mon_count && found < 0; t += length) begin
        window_sums(origin + t, half, length, i_sum, q_sum, p_sum);
        if (i_sum == lockin_i && q_sum == lockin_q && p_sum == lockin_p)
          found = t;
      end
    end
    if (found < 0) begin
      for (int start = mon_count - 8000; start <= mon_count - length && found < 0; start++) begin
        window_sums(start, half, length, i_sum, q_sum, p_sum);
        if (i_sum == lockin_i && q_sum == lockin_q && p_sum == lockin_p)
          found = start;
      end
      if (found < 0)
        fail($sformatf("%s: no window of the monitor samples gives I %0d, Q %0d, P %0d", what, lockin_i, lockin_q, lockin_p));
      else
        fail($sformatf("%s: I %0d, Q %0d, P %0d are the sums of the window from sample %0d after the light's t = 0, off the window grid (W %0d, %0d samples)",
                       what, lockin_i, lockin_q, lockin_p, found - first, offset, length));
    end else if (debug)
      $display("%t DEBUG %s: window at t = %0d", $realtime, what, found);
    if (dark)
      expected_q = 0;
    else if (lockin_p > 0) begin
      expected_q = ((lockin_i < 0) ? -lockin_i : lockin_i) * 16384 / lockin_p;
      if (lockin_i < 0)
        expected_q = -expected_q;
    end else
      expected_q = 0;
    check(quotient == expected_q, $sformatf("%s: LOCKIN_QUOT %0d, I %0d and P %0d give %0d", what, quotient, lockin_i, lockin_p, expected_q));
  endtask

  task automatic test_bias();
    int idle_code;
    int peak_code;
    int target;
    int latency;
    int window_offset;
    int loop_word;
    logic [31:0] held;

    boot();
    load_table_standard();
    load_shape_head_tail(0);
    write_idle('h3400);
    write_pilot(16, 512);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    env_shot_bank = 0;
    set_one_bias(0);
    set_one_set(active_set);

    // A little monitor noise makes every window's sums its own, so that a window off the grid by a
    // pilot period shows too.
    plant_noise = 2;

    // transfer peak 6 codes above the idle code
    idle_code = (lin_idle() + 8) >>> 4;
    peak_code = idle_code + 6;
    plant_null = real'(peak_code) - plant_halfwave;
    target = 16 * peak_code - lin_idle();
    reg_write(REG_POWER_FLOOR, 40);
    for (int b = 0; b < 4; b++)
      reg_write(REG_SETPOINT0 + b, 3000 + 1000 * b);

    // samples from t = 0 to the light of sample 0 at the monitor set the window offset; the DAC
    // takes sample 0 10 ns after it reaches the lane pins
    rx_restart();
    fire_trigger(1'b1);
    wait_quiet(20000.0, "latency shot");
    bias_light = shot_light("latency shot");
    latency = mon_index_after(bias_light + 10.0 + plant_delay) - mon_index_after(bias_light);
    window_offset = 993 + (((latency - 993) % 32) + 32) % 32;
    loop_word = 1 | (1 << 8) | (window_offset << 16);
    $display("%t light latency %0d samples, window offset %0d, target bias %0d", $realtime, latency, window_offset, target);
    reg_write(REG_BIAS_LOOP, loop_word);

    // closed loop from 16 codes below the peak
    host_bias(target - 256);
    write_control(control_word(1'b1, 0, 1'b1, 1'b1, 1'b0));
    bias_shots(14, 24000.0);
    expect_bias_near(target, 40, "bias loop settled");
    bias_shots(3, 24000.0);
    expect_bias_near(target, 40, "bias loop holds");

    // lock-in registers of the last window, windows stopped
    reg_write(REG_BIAS_LOOP, loop_word & ~32'hFF00);
    #(1000.0);
    expect_lockin_window(16, 1, window_offset, bias_light, 1'b0, "window in light");
    reg_write(REG_BIAS_LOOP, loop_word);
    expect_sticky(7'h00, "bias loop in light");

    // a window near the null: little light and a large quotient
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    reg_write(REG_POWER_FLOOR, 1);
    // Windows stopped by N = 0 start again from the next marker, so a shot comes first.
    host_bias(16 * (int'(plant_null) + 24) - lin_idle());
    bias_shots(1, 24000.0);
    reg_write(REG_BIAS_LOOP, loop_word & ~32'hFF00);
    #(1000.0);
    expect_lockin_window(16, 1, window_offset, bias_light, 1'b0, "window near the null");
    reg_write(REG_BIAS_LOOP, loop_word);
    reg_write(REG_POWER_FLOOR, 40);
    host_bias(target);
    write_control(control_word(1'b1, 0, 1'b1, 1'b1, 1'b0));

    // dark monitor: the bias holds, even after a host write
    light_on = 0.0;
    #(2000.0);
    reg_read(REG_BIAS, held);
    bias_shots(3, 24000.0);
    expect_read(REG_BIAS, held, 32'hFFFF, "bias holds while dark");
    reg_write(REG_BIAS_LOOP, loop_word & ~32'hFF00);
    #(1000.0);
    expect_lockin_window(16, 1, window_offset, bias_light, 1'b1, "dark window");
    reg_write(REG_BIAS_LOOP, loop_word);
    host_bias(target + 160);
    bias_shots(2, 24000.0);
    expect_read(REG_BIAS, target + 160, 32'hFFFF, "written bias holds while dark");
    expect_sticky(7'h10, "dark windows");

    // light again: back to the peak
    light_on = 1.0;
    bias_shots(12, 24000.0);
    expect_bias_near(target, 40, "bias settles after the dark");
    expect_sticky(7'h00, "bias loop back in light");

    // clamp below the peak
    reg_write(REG_BIAS_LIMIT, (((target - 100) & 'hFFFF) << 16) | 'h8000);
    host_bias(target - 200);
    bias_shots(3, 24000.0);
    expect_read(REG_BIAS, target - 100, 32'hFFFF, "bias clamped at its maximum");
    expect_sticky(7'h40, "bias clamp");
    rx_expect_clean("bias");
    rx_off();

    // a monitor level that steps inside and between windows: each quotient must use its own window's power
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    reg_write(REG_BIAS_LIMIT, 32'h7FFF_8000);
    clear_status();
    plant_step = 150;
    #(3000.0);
    reg_write(REG_BIAS_LOOP, loop_word & ~32'hFF00);
    #(1000.0);
    expect_lockin_window(16, 1, window_offset, bias_light, 1'b0, "window of a stepping monitor level");
    plant_step = 0;

    // integrator fraction: a constant monitor gives q = 0, so with a set point of -1 each window adds
    // exactly 1/256. The windows that follow one shot (about 200) must leave the integer part where
    // the host wrote it.
    light_on = 0.0;
    plant_noise = 0;
    reg_write(REG_POWER_FLOOR, 0);
    reg_write(REG_SETPOINT_IDLE, 'hFFFF);
    for (int b = 0; b < 4; b++)
      reg_write(REG_SETPOINT0 + b, 'hFFFF);
    reg_write(REG_BIAS_LOOP, 1 << 8);
    write_bias(40);
    set_one_bias(40);
    rx_restart();
    write_control(control_word(1'b1, 0, 1'b1, 1'b1, 1'b0));
    fire_trigger(1'b1);
    #(70000.0);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    expect_read(REG_BIAS, 40, 32'hFFFF, "integrator after 1/256 steps");
    expect_lockin_window(16, 1, 0, shot_light("integrator shot"), 1'b0, "window of a constant monitor level");
    expect_read(REG_LOCKIN_QUOT, 0, 32'hFFFF, "quotient of a constant monitor level");
    light_on = 1.0;
    expect_sticky(7'h00, "integrator fraction");
  endtask

  // ---------------------------------------------------------------------------
  // Lock-in window tied to the light: loop open and dither on over an idle level at quadrature, the
  // first idle window read after every shot. MON_CLK runs faster than DCO, so its phase against the
  // light moves from shot to shot and the shots meet every phase.

  task automatic test_lockin_repeat();
    int shots;
    real mon_ppm;
    int loop_word;
    int window_t;
    realtime fired;
    realtime light;
    real spacing;
    logic [31:0] value;
    longint lockin_i;
    longint lockin_p;
    longint i_sum;
    longint q_sum;
    longint p_sum;
    longint i_near [3];
    longint levels [$];
    longint step;
    longint low;
    longint high;
    longint full;
    longint mean;
    real delays [$];
    real delay;
    real spread;
    real bound;
    int first;
    int found;
    bit late;

    shots = 12;
    mon_ppm = 100.0;
    void'($value$plusargs("repeat_shots=%d", shots));
    void'($value$plusargs("repeat_ppm=%f", mon_ppm));
    boot();

    // DCO at 50 MHz and MON_CLK mon_ppm faster. At 100 ppm their phase moves about 3 ns from shot to
    // shot, so twelve shots sweep almost two MON_CLK cycles. CORE_CLK runs at 8.696 ns in every run,
    // 115 ppm slow, since the bench's 1 ps step rounds its half period.
    mon_period = 20.0 / (1.0 + mon_ppm * 1.0e-6);

    // modulator at quadrature on the idle code (8000 / 16 = 500), V_pi 512 codes, one pole at 0.3 a
    // sample, 213 ns from the lane pads to the ADC
    plant_halfwave = 512.0;
    plant_null = 500.0 - 256.0;
    plant_alpha = 0.7;
    plant_delay = 213.0;

    // Noise of 8 codes either way moves LOCKIN_I by about 0.1%, and it tells a window's sums from
    // those of the windows a pilot period away.
    plant_noise = 8;

    // Only the table entry of the idle level is written (identity), and bank 0 not at all. The first
    // idle window starts 200 samples after the shot's light has ended, so the shot's codes do not reach
    // it, and unknown shot codes let the lane checker place sample 0.
    write_table(8000 >> 7, (8000 >> 7) * 128, 128);
    write_idle(8000);
    write_pilot(32, 2000);
    window_t = 1024 + 200;
    loop_word = (200 << 16) | (4 << 8);
    reg_write(REG_BIAS_LOOP, loop_word);
    write_control(control_word(1'b1, 0, 1'b1, 1'b0, 1'b0));
    env_shot_bank = 0;
    set_one_bias(0);
    set_one_set(active_set);
    shot_start_low = 400.0;
    shot_start_high = 1000.0;
    rx_restart();

    // Shots come 26 to 35 us apart, since reading each shot's window takes the first 26 us.
    step = 0;
    for (int n = 0; n < shots; n++) begin
      spacing = 26000.0 + 10.0 * real'($urandom_range(0, 900));
      fired = $realtime;
      fire_trigger(1'b1);

      // The windows stop once the first idle window (t = 1224 .. 1479) has ended, about 15.5 us after
      // the trigger at the latest, so that LOCKIN_I and LOCKIN_P both come from it.
      #(12450.0 - ($realtime - fired));
      reg_write(REG_BIAS_LOOP, loop_word & ~32'hFF00);
      reg_read(REG_LOCKIN_I, value);
      lockin_i = longint'(signed'(value));
      reg_read(REG_LOCKIN_P, value);
      lockin_p = longint'(value);
      reg_write(REG_BIAS_LOOP, loop_word);
      levels.push_back(lockin_i);

      // t = 0 of the specification, and the one the sums give
      light = shot_light($sformatf("lockin_repeat shot %0d", n));
      light_origin(light, first, late);
      found = -1;
      for (int k = 0; k <= 400 && found < 0; k++) begin
        int start;
        start = first + window_t + ((k % 2 == 0) ? k / 2 : -(k + 1) / 2);
        window_sums(start, 32, 256, i_sum, q_sum, p_sum);
        if (i_sum == lockin_i && p_sum == lockin_p)
          found = start - window_t;
      end
      if (found < 0)
        fail($sformatf("lockin_repeat shot %0d: LOCKIN_I %0d and LOCKIN_P %0d are the sums of no window within 200 samples of t = %0d",
                       n, lockin_i, lockin_p, window_t));
      else begin
        delay = mon_time[found & 65535] - (light + 10.0 + plant_delay);
        delays.push_back(delay);
        check(found == first || (late && found == first + 1),
              $sformatf("lockin_repeat shot %0d: t = 0 is the sample taken %0.1f ns after the light toggle flips, not the first sample after it (%0.1f ns)",
                        n, mon_time[found & 65535] - light, mon_time[first & 65535] - light));
      end

      // a one-sample shift of the window against the light moves LOCKIN_I by this much
      for (int k = 0; k < 3; k++)
        window_sums(first + window_t - 1 + k, 32, 256, i_near[k], q_sum, p_sum);
      for (int k = 0; k < 2; k++)
        if ((i_near[k + 1] > i_near[k] ? i_near[k + 1] - i_near[k] : i_near[k] - i_near[k + 1]) > step)
          step = i_near[k + 1] > i_near[k] ? i_near[k + 1] - i_near[k] : i_near[k] - i_near[k + 1];
      if (debug)
        $display("%t DEBUG lockin_repeat shot %0d: LOCKIN_I %0d, t = 0 %0.1f ns after the light at the pins", $realtime, n,
                 lockin_i, (found >= 0) ? mon_time[found & 65535] - light : 0.0);
      if ($realtime - fired < spacing)
        #(spacing - ($realtime - fired));
    end

    // A sub-sample phase of the samples against the light moves the window by at most one sample. A
    // quarter more covers the monitor noise (about 75 in LOCKIN_I) many times over. Full scale is the
    // largest LOCKIN_I that a shift of the last shot's window gives.
    low = levels[0];
    high = levels[0];
    foreach (levels[i]) begin
      if (levels[i] < low)
        low = levels[i];
      if (levels[i] > high)
        high = levels[i];
    end
    full = 0;
    for (int k = 0; k < 64; k++) begin
      window_sums(first + window_t + k, 32, 256, i_sum, q_sum, p_sum);
      if (i_sum > full || -i_sum > full)
        full = (i_sum > 0) ? i_sum : -i_sum;
    end
    mean = (high + low > 0) ? (high + low) / 2 : -(high + low) / 2;
    spread = 100.0 * real'(high - low) / real'((mean > 0) ? mean : 1);
    bound = 1.25 * real'(step);
    $display("lockin_repeat: LOCKIN_I %0d .. %0d over %0d shots, spread %0d, %0.1f%% of the full-scale %0d (%0.1f%% of the mean level)",
             low, high, levels.size(), high - low, 100.0 * real'(high - low) / real'((full > 0) ? full : 1), full, spread);
    $display("lockin_repeat: bound %0.0f (%0.1f%% of full scale), 1.25 times the %0d that one sample of shift makes",
             bound, 100.0 * bound / real'((full > 0) ? full : 1), step);
    if (delays.size() > 0) begin
      real first_delay;
      real last_delay;
      first_delay = delays[0];
      last_delay = delays[0];
      foreach (delays[i]) begin
        if (delays[i] < first_delay)
          first_delay = delays[i];
        if (delays[i] > last_delay)
          last_delay = delays[i];
      end
      $display("lockin_repeat: t = 0 from the light of shot sample 0 at the ADC %0.1f .. %0.1f ns (plant delay %0.0f ns)",
               first_delay, last_delay, plant_delay);
    end
    check(levels.size() == shots, $sformatf("lockin_repeat: %0d of %0d shots read", levels.size(), shots));
    check(real'(high - low) <= bound,
          $sformatf("lockin_repeat: LOCKIN_I of one window spreads %0d (%0.1f%%) over %0d shots, over the bound of %0.0f",
                    high - low, spread, levels.size(), bound));
    expect_counts(shots, 0, "lockin_repeat");
    expect_sticky(7'h00, "lockin_repeat");

    mon_period = 20.0;
    plant_halfwave = 128.0;
    plant_null = 1000.0;
    plant_alpha = 0.5;
    plant_delay = 30.0;
    plant_noise = 0;
    shot_start_low = 0.0;
    shot_start_high = 0.0;
  endtask

  // ---------------------------------------------------------------------------
  // Lock-in windows off: N = 0, then H = 0 with the loop on, each written during an idle window.
  // LOCKIN_P and BIAS must hold, and windows run again only from the next shot's marker.

  task automatic windows_off_hold(input int reads, input real spacing_ns, input bit bias_too, input string what,
                                  output logic [31:0] held_p);
    logic [31:0] value;
    logic [31:0] held_bias;
    logic [31:0] last_bias;
    int changes;
    int moves;
    string seen;
    reg_read(REG_LOCKIN_P, held_p);
    reg_read(REG_BIAS, held_bias);
    last_bias = held_bias;
    changes = 0;
    moves = 0;
    seen = $sformatf("%0d", sext16(held_bias));
    for (int k = 0; k < reads; k++) begin
      #(spacing_ns);
      reg_read(REG_LOCKIN_P, value);
      if (value != held_p)
        changes++;
      held_p = value;
      reg_read(REG_BIAS, value);
      if (value != last_bias)
        moves++;
      last_bias = value;
      seen = {seen, $sformatf(", %0d", sext16(value))};
    end
    check(changes == 0, $sformatf("windows_off: LOCKIN_P changed %0d times in %0.0f us after %s", changes,
                                  reads * spacing_ns / 1000.0, what));
    if (bias_too)
      check(moves == 0, $sformatf("windows_off: BIAS read %s after %s", seen, what));
    $display("%t windows_off: after %s LOCKIN_P %0d changed %0d times, BIAS %s", $realtime, what, held_p, changes, seen);
  endtask

  task automatic test_windows_off();
    logic [31:0] held_p;
    logic [31:0] value;
    realtime light;

    boot();

    // identity table over the shape's codes, a random shape in the head and tail of bank 0
    for (int j = 56; j < 72; j++)
      write_table(j, j * 128, 128);
    for (int w = 0; w < 512; w = (w == 15) ? 496 : w + 1)
      write_bank_word(0, w, $urandom_range(56 * 128, 72 * 128 - 1), $urandom_range(56 * 128, 72 * 128 - 1));
    write_idle(8000);
    write_pilot(16, 100);
    reg_write(REG_BIAS_LOOP, 4 << 8);
    reg_write(REG_SETPOINT_IDLE, 0);
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    env_shot_bank = 0;
    set_one_bias(0);
    set_one_set(active_set);
    plant_noise = 2;
    rx_restart();

    // N = 0 in an idle window
    fire_trigger(1'b1);
    #(20000.0);
    reg_write(REG_BIAS_LOOP, 0);
    windows_off_hold(6, 60000.0, 1'b0, "N = 0", held_p);

    // N back: nothing before the next shot, then windows on its grid
    reg_write(REG_BIAS_LOOP, 4 << 8);
    #(30000.0);
    expect_read(REG_LOCKIN_P, held_p, 32'hFFFF_FFFF, "windows_off: LOCKIN_P 30 us after N is back, before a shot");
    fire_trigger(1'b1);
    wait_quiet(20000.0, "windows_off shot");
    light = shot_light("windows_off shot");
    #(2000.0);
    reg_write(REG_BIAS_LOOP, 0);
    #(1000.0);
    expect_lockin_window(16, 4, 0, light, 1'b0, "windows_off: window after N is back");
    reg_read(REG_LOCKIN_P, value);
    check(value != held_p, "windows_off: LOCKIN_P unchanged by the shot after N is back");

    // H = 0 with the loop on, in an idle window
    reg_write(REG_BIAS_LOOP, 4 << 8);
    fire_trigger(1'b1);
    wait_quiet(20000.0, "windows_off shot with the loop on");
    write_control(control_word(1'b1, 0, 1'b0, 1'b1, 1'b0));
    #(3000.0);
    write_pilot(0, 100);
    windows_off_hold(6, 60000.0, 1'b1, "H = 0", held_p);
    expect_sticky(7'h00, "windows_off");
    rx_expect_clean("windows_off");
    rx_off();
    plant_noise = 0;
  endtask

  // ---------------------------------------------------------------------------
  // R9: a bank write meeting the trigger of its own bank

  task automatic test_bank_write();
    int old_value;
    int new_value;
    int code_old;
    int code_new;
    int a;
    int b;
    int refused;
    int served;
    logic [31:0] status;
    logic [31:0] word;

    boot();
    standard_setup(1, 32);
    write_bank_word(1, 3, 'h3400, 'h3400);
    bank_known[1][6] = 1'b0;
    bank_known[1][7] = 1'b0;
    rx_restart();
    old_value = bank_val[1][6];
    refused = 0;
    served = 0;

    for (int k = 0; k < 11; k++) begin
      new_value = (k % 2 == 0) ? 'h3010 + k : 'h37F0 - k;
      if (new_value == old_value)
        new_value += 3;
      fork
        reg_write(BANK_BASE + 'h200 + 3, {new_value[15:0], new_value[15:0]});
        begin
          @(spi_frame_start);
          #(cs_lead + 63.0 * 2.0 * SCK_HALF + real'(k) * 8.0 - 20.0);
          fire_trigger(1'b1);
        end
      join
      wait_quiet(20000.0, "shot meeting a bank write");
      read_status(status);
      reg_read(BANK_BASE + 'h200 + 3, word);
      a = pair_log_a[(hyps[0].shot_start_pair + 3) & 4095];
      b = pair_log_b[(hyps[0].shot_start_pair + 3) & 4095];
      code_old = code_of(longint'(1024) * longint'(drive_x(old_value, bias_value, 0)));
      code_new = code_of(longint'(1024) * longint'(drive_x(new_value, bias_value, 0)));
      if (status[ST_ACCESS_REFUSED]) begin
        refused++;
        check(word == {old_value[15:0], old_value[15:0]}, $sformatf("refused bank write at step %0d changed the word to 0x%08x", k, word));
        check(a == code_old && b == code_old, $sformatf("step %0d: shot played 0x%03x/0x%03x, the kept word gives 0x%03x", k, a, b, code_old));
        clear_status();
      end else begin
        served++;
        check(word == {new_value[15:0], new_value[15:0]}, $sformatf("served bank write at step %0d reads 0x%08x", k, word));
        check(a == code_new && b == code_new, $sformatf("step %0d: shot played 0x%03x/0x%03x, the written word gives 0x%03x", k, a, b, code_new));
        old_value = new_value;
      end
      bank_val[1][6] = old_value;
      bank_val[1][7] = old_value;
    end
    $display("%t bank writes around the trigger: %0d refused, %0d served", $realtime, refused, served);
    check(refused > 0 && served > 0, "the trigger sweep did not reach both outcomes");

    // other banks take writes while one plays, the playing one refuses reads
    fire_trigger(1'b1);
    #(2000.0);
    write_bank_word(2, 0, 'h1234, 'h5678);
    expect_read(BANK_BASE + 'h200, 0, 32'hFFFF_FFFF, "read of the playing bank");
    expect_sticky(7'h02, "read of the playing bank refused");
    expect_bank_word(2, 0, "write to an idle bank during a shot");
    wait_quiet(20000.0, "last shot");
    rx_expect_clean("bank write");
  endtask

  // ---------------------------------------------------------------------------
  // lane pins (R6, R7) on a dithered idle stream, through a DCO reset and a chip reset

  task automatic test_lanes();
    boot();
    write_table(104, 19274, -300);
    write_table('h3F00 >> 7, 4000, 2000);
    write_idle('h3400);
    write_pilot(5, 300);
    write_control(control_word(1'b0, 0, 1'b1, 1'b0, 1'b0));
    set_one_bias(0);
    set_one_set(active_set);
    rx_restart();
    #(20000.0);

    // a second idle level and a negative bias
    rx_off();
    write_idle('h3F55);
    write_bias(-1234);
    set_one_bias(-1234);
    rx_restart();
    #(10000.0);

    // DCO reset keeps the lane clocks running with the idle code
    rx_off();
    reg_write(REG_RESET, 2);
    watch_pairs = 0;
    watch_bad = 0;
    watch_on = 1'b1;
    #(3000.0);
    watch_on = 1'b0;
    check(watch_pairs >= 148, $sformatf("lane clock during DCO reset: %0d rising edges in 3 us", watch_pairs));
    check(watch_bad == 0, $sformatf("lane data not 0x800 on %0d of %0d pairs during DCO reset", watch_bad, watch_pairs));
    reg_write(REG_RESET, 0);
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after DCO reset");
    rx_restart();
    #(10000.0);

    // chip reset: lanes come back with the reset configuration
    chip_reset(150.0);
    #(first_access_delay);
    write_table(0, 150, -500);
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after chip reset");
    set_one_bias(0);
    set_one_set(active_set);
    rx_restart();
    #(10000.0);
    check(lane_rises > 2000, $sformatf("only %0d lane clock edges", lane_rises));
    expect_sticky(7'h00, "lanes");
  endtask

  // after a reset that empties the DAC FIFO the lanes carry 0x800 until the DCO side reads again
  task automatic wait_lanes_reading(input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    do
      @(posedge lane_a_ck);
    while (lane_a_d == FILLER && lane_b_d == FILLER && $realtime - start < timeout_ns);
    check(lane_a_d != FILLER || lane_b_d != FILLER, $sformatf("%s: lanes at 0x800 for %0.0f ns", what, timeout_ns));
  endtask

  // ---------------------------------------------------------------------------
  // S6: the first shot after each reset has the trigger-to-light delay of every later shot

  task automatic test_first_shot();
    int kinds [3];
    string names [3];
    int shots;
    real low;
    real high;

    boot();
    standard_setup(0, 32);
    set_light_pair(0);
    rx_restart();

    // steady state after the configuration
    for (int i = 0; i < 4; i++) begin
      light_shot($sformatf("steady shot %0d", i + 1));
      #(real'($urandom_range(0, 3000)));
    end

    // chip reset: CONTROL is the first frame after it and the trigger follows at once
    chip_reset(100.0);
    #(first_access_delay);
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    set_one_bias(bias_value);
    set_one_set(active_set);
    set_light_pair(0);
    rx_restart(0.0);
    light_shot("first shot after chip reset");
    shots = 1;
    for (int i = 0; i < 3; i++) begin
      #(real'($urandom_range(0, 3000)));
      light_shot($sformatf("shot %0d after chip reset", i + 2));
      shots++;
    end

    // CSR resets for one frame, the trigger as soon as the lanes leave 0x800
    kinds = '{2, 1, 4};
    names = '{"DCO", "datapath", "MON_CLK"};
    foreach (kinds[i]) begin
      bit empties;
      empties = kinds[i] != 4;
      if (empties)
        rx_off();
      reg_write(REG_RESET, kinds[i]);
      reg_write(REG_RESET, 0);
      if (empties) begin
        wait_lanes_reading(3000.0, $sformatf("after the %s reset", names[i]));
        #(real'(i) * 7.0);
        rx_restart(0.0);
      end
      light_shot($sformatf("first shot after %s reset", names[i]));
      shots++;
      for (int k = 0; k < 3; k++) begin
        #(real'($urandom_range(0, 3000)));
        light_shot($sformatf("shot %0d after %s reset", k + 2, names[i]));
        shots++;
      end
    end

    // one delay for every shot, first or later
    low = 1.0e9;
    high = 0.0;
    foreach (light_delays[i]) begin
      if (light_delays[i] < low)
        low = light_delays[i];
      if (light_delays[i] > high)
        high = light_delays[i];
    end
    $display("%t trigger to light over %0d shots: %0.1f to %0.1f ns", $realtime, light_delays.size(), low, high);
    check(light_delays.size() == 20, $sformatf("first shot: %0d of 20 shots timed", light_delays.size()));
    check(high - low <= 40.0, $sformatf("first shot: trigger to light spreads %0.1f ns over the shots, more than 40 ns", high - low));
    check(low >= 550.0 && high <= 750.0, $sformatf("first shot: trigger to light %0.1f to %0.1f ns, outside 650 +- 100 ns", low, high));
    expect_counts(shots, 0, "first shot");
    expect_sticky(7'h00, "first shot");
    rx_expect_clean("first shot");
  endtask

  // ---------------------------------------------------------------------------
  // S5: DCO reset in the middle of an armed capture

  task automatic test_dco_capture();
    int result;
    int index;
    logic [31:0] status;
    int lms_control;
    int busy_bits;

    boot();
    standard_setup(0, 256);
    lms_mu = 8;
    lms_offset = 0;
    lms_delay = 190;
    lms_align = 64;
    lms_scale = 2000;
    reg_write(REG_LMS_CTRL, lms_mu | (lms_offset << 16));
    reg_write(REG_LMS_ALIGN, lms_delay | (lms_align << 16));
    reg_write(REG_MON_SCALE, lms_scale);
    lms_control = control_word(1'b1, 0, 1'b0, 1'b0, 1'b1);
    write_control(lms_control);
    rx_restart();
    busy_bits = (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_COMMIT_PENDING) | (32'h1 << ST_CAPTURE_OUTSTANDING)
                | (32'h1 << ST_LMS_BUSY) | (32'h1 << ST_FIFO_READY) | (32'h1 << ST_SHOT_ACTIVE);

    // The reset lands about 4 us after the trigger, at drive sample 390 or so. With C = 190 the MON
    // side has begun writing (or, with the record tied to the light, is still in its C wait) and
    // acknowledges about 14 us after the trigger, after the next shot's start.
    fire_trigger(1'b1);
    #(800.0);
    rx_off();
    fork
      reg_write(REG_RESET, 2);
      begin
        @(spi_last_edge);
        $display("%t DCO reset written %0.0f ns after the trigger", $realtime, $realtime - trigger_time);
      end
    join
    watch_pairs = 0;
    watch_bad = 0;
    watch_on = 1'b1;
    read_status(status);
    check((status & busy_bits) == ((32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_CAPTURE_OUTSTANDING)),
          $sformatf("DCO reset in a capture: STATUS 0x%08x while held, expected capture_dropped and capture_outstanding alone", status));
    fire_trigger(1'b0);
    watch_on = 1'b0;
    check(watch_pairs >= 160, $sformatf("lane clock during DCO reset: %0d rising edges in 3.3 us", watch_pairs));
    check(watch_bad == 0, $sformatf("lane data not 0x800 on %0d of %0d pairs during DCO reset", watch_bad, watch_pairs));
    reg_write(REG_RESET, 0);
    wait_lanes_reading(3000.0, "after the DCO reset in a capture");
    rx_restart(0.0);

    // the next shot plays but cannot arm before the dropped capture's acknowledge
    fire_trigger(1'b1);
    read_status(status);
    check((status & busy_bits) == ((32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_CAPTURE_OUTSTANDING) | (32'h1 << ST_FIFO_READY)
                                   | (32'h1 << ST_SHOT_ACTIVE)),
          $sformatf("shot after the DCO reset: STATUS 0x%08x, expected no arm while the dropped capture is outstanding", status));
    wait_status(ST_CAPTURE_OUTSTANDING, 1'b0, 30000.0, "acknowledge of the dropped capture");
    wait_quiet(20000.0, "shot while the dropped capture is outstanding");
    expect_read(REG_STATUS, (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_FIFO_READY) | (32'h1 << ST_TRIGGER_IGNORED),
                busy_bits | (32'h1 << ST_TRIGGER_IGNORED), "after the acknowledge of the dropped capture");
    expect_read(REG_LMS_PASSES, 0, 32'hFFFF, "no pass on a capture cut by a DCO reset");
    expect_counts(2, 1, "DCO reset in a capture");
    clear_status();

    // the next capture is whole
    capture_trigger(index);
    wait_quiet(20000.0, "capture shot after the DCO reset");
    lms_expect_pass(0, index, "pass after a DCO reset in a capture", result);
    expect_capture_words("pass after a DCO reset in a capture");
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    commit_shot(result, "commit after a DCO reset in a capture");
    expect_counts(4, 1, "end of DCO reset in a capture");
    expect_sticky(7'h00, "end of DCO reset in a capture");
    rx_expect_clean("DCO reset in a capture");
  endtask

  // ---------------------------------------------------------------------------
  // light-to-record delay: the record's first word read back against its shot's light at the lanes

  real record_delays [$];
  int record_falling = 0;
  int light_passes = 0;
  bit measuring = 1'b0;
  string stage_name = "";

  // Bank 0 samples 0 .. 511 are zero and MON_SCALE is 0, so every pass sees e = 0 and writes back the
  // active taps. The lanes stay on one set while the ADC sends sample numbers.
  task automatic light_setup();
    boot();
    load_table_standard();
    for (int w = 0; w < 256; w++)
      write_bank_word(0, w, 0, 0);
    write_idle('h3400);
    lms_mu = 8;
    lms_offset = 0;
    lms_delay = 0;
    lms_align = 0;
    lms_scale = 0;
    reg_write(REG_LMS_CTRL, lms_mu | (lms_offset << 16));
    reg_write(REG_LMS_ALIGN, lms_delay | (lms_align << 16));
    reg_write(REG_MON_SCALE, lms_scale);
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b1));
    env_shot_bank = 0;
    set_one_bias(bias_value);
    set_one_set(active_set);
    adc_count = 1'b1;
    light_passes = 0;
    rx_restart();
  endtask

  task automatic wait_pass(input string what, output bit done);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    do begin
      #(2000.0);
      reg_read(REG_LMS_PASSES, value);
    end while (value[15:0] == light_passes[15:0] && $realtime - start < 100000.0);
    done = value[15:0] == light_passes[15:0] + 16'd1;
    check(done, $sformatf("%s: LMS_PASSES %0d, expected %0d", what, value[15:0], light_passes + 1));
    if (done)
      light_passes++;
  endtask

  // One armed shot and its pass. The record's first word, read over SPI, names the ADC sample that
  // starts the record. The shot after it commits the pass.
  task automatic light_capture(input string what, output real delay, output bit valid);
    logic [31:0] word;
    int index;
    int origin;
    int sample;
    bit done;
    realtime start;
    valid = 1'b0;
    delay = 0.0;
    measuring = 1'b1;
    capture_trigger(index);
    start = $realtime;
    while (light_armed && $realtime - start < 3000.0)
      #(10.0);
    if (light_armed) begin
      light_armed = 1'b0;
      measuring = 1'b0;
      fail($sformatf("%s: no light within 3 us of the trigger", what));
      return;
    end
    wait_pass(what, done);
    measuring = 1'b0;
    if (!done)
      return;
    reg_read(MONITOR_CAPTURE_BASE, word);
    origin = mon_index_after(light_time);
    sample = -1;
    for (int k = origin - 1024; k < origin + 2048; k++)
      if ((k & 4095) == word[11:0])
        sample = k;
    check(word[31:28] == 0 && word[15:12] == 0 && word[27:16] == 12'(sample + 1),
          $sformatf("%s: record word 0 reads 0x%08x, not two successive samples", what, word));
    delay = mon_time[sample & 65535] - light_time;
    if (debug)
      $display("%t DEBUG light at %0.2f ns, record sample %0d taken at %0.2f ns on a %s edge", $realtime, light_time, sample,
               mon_time[sample & 65535], mon_rise[sample & 65535] ? "rising" : "falling");
    valid = 1'b1;
    if (!mon_rise[sample & 65535])
      record_falling++;
    fire_trigger(1'b1);
    wait_quiet(20000.0, what);
    expect_read(REG_COMMIT, 0, 1, $sformatf("%s: commit of the pass", what));
  endtask

  // ---------------------------------------------------------------------------
  // E2, E5: shots over CORE_CLK and MON_CLK phases against DCO

  task automatic test_spread();
    int steps;
    int duty;
    real delay;
    bit valid;
    real low;
    real high;
    real longer;
    real limit;
    real core_at;
    real mon_at;
    string figure;

    steps = 24;
    duty = 50;
    void'($value$plusargs("spread_steps=%d", steps));
    void'($value$plusargs("mon_duty=%d", duty));
    longer = (mon_high > 10.0) ? mon_high : 20.0 - mon_high;
    limit = longer + 10.0;
    light_setup();
    stage("spread");

    // CORE_CLK phase swept with MON_CLK held, then MON_CLK swept in half steps with CORE_CLK at both
    // ends of its sweep in turn
    for (int k = 0; k < 3 * steps; k++) begin
      if (k < steps) begin
        mon_at = 5.0;
        core_at = real'(k) * core_period / real'(steps);
      end else begin
        mon_at = real'(k - steps) * 10.0 / real'(steps);
        core_at = ((k - steps) % 2 == 0) ? 0.0 : real'(steps - 1) * core_period / real'(steps);
      end
      mon_phase = mon_at;
      core_phase = core_at;
      #(200.0);
      light_capture($sformatf("spread, capture %0d", k), delay, valid);
      if (valid) begin
        record_delays.push_back(delay);
        $display("%t CORE_CLK rising %5.2f ns after DCO, MON_CLK %5.2f ns: light to record %0.1f ns", $realtime,
                 core_at, mon_at, delay);
      end
    end

    low = 1.0e9;
    high = -1.0e9;
    foreach (record_delays[i]) begin
      if (record_delays[i] < low)
        low = record_delays[i];
      if (record_delays[i] > high)
        high = record_delays[i];
    end
    figure = (duty == 50) ? "light_spread_ns" : $sformatf("light_spread_duty%0d_ns", duty);
    $display("%t light to record %0.1f to %0.1f ns over %0d captures (%0d start on a falling edge), MON_CLK high %0.1f ns",
             $realtime, low, high, record_delays.size(), record_falling, mon_high);
    $display("FIGURE %s %0.1f", figure, high - low);
    check(record_delays.size() == 3 * steps, $sformatf("spread: %0d of %0d captures measured", record_delays.size(), 3 * steps));
    if (light_record) begin
      check(high - low <= limit, $sformatf("spread: light to record spreads %0.1f ns, over the limit of %0.1f ns", high - low, limit));
      check(record_aligned(low, lms_delay) && record_aligned(high, lms_delay),
            $sformatf("spread: light to record %0.1f to %0.1f ns, outside %0.1f to %0.1f ns", low, high,
                      record_low(lms_delay), record_high(lms_delay)));
    end
    expect_read(REG_STATUS, 0, (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_TRIGGER_IGNORED) | (32'h1 << ST_UNDERRUN),
                "spread: no dropped capture, ignored trigger or underrun");
    rx_expect_clean("spread");
  endtask

  // ---------------------------------------------------------------------------
  // planted faults, +break_<fault>=<stage>: each forces one monitor signal during one stage

  // The forces need the RTL hierarchy, which a gate-level netlist does not keep, so they are compiled
  // only with BENCH_FAULTS defined.
  string break_drop = "";
  string break_timeout = "";
  string break_stuck_ack = "";
  string break_light_wait = "";
  logic held_ack = 1'b0;

  task automatic stage(input string name);
`ifdef BENCH_FAULTS
    release dut.u_core.u_monitor.reset_drop;
    release dut.u_core.u_monitor.timer_expired;
    release dut.u_core.u_monitor.ack_q;
`endif
    stage_name = name;
    if (break_drop == name) begin
      $display("%t planted fault break_drop: no capture is dropped by a reset in stage %s", $realtime, name);
`ifdef BENCH_FAULTS
      force dut.u_core.u_monitor.reset_drop = 1'b0;
`endif
    end
    if (break_timeout == name) begin
      $display("%t planted fault break_timeout: the capture time-out never expires in stage %s", $realtime, name);
`ifdef BENCH_FAULTS
      force dut.u_core.u_monitor.timer_expired = 1'b0;
`endif
    end
    if (break_stuck_ack == name) begin
      $display("%t planted fault break_stuck_ack: the MON side acknowledge is held in stage %s", $realtime, name);
`ifdef BENCH_FAULTS
      held_ack = dut.u_core.u_monitor.ack_q;
      force dut.u_core.u_monitor.ack_q = held_ack;
`endif
    end
    if (break_light_wait == name)
      $display("%t planted fault break_light_wait: a measured capture stops waiting for the light in stage %s", $realtime, name);
  endtask

`ifdef BENCH_FAULTS
  // the wait for the light ends at once, as a stale light reference would make it
  always @(negedge mon_clk)
    if (measuring && break_light_wait == stage_name && dut.u_core.u_monitor.capture_state_q == 2'd3) begin
      force dut.u_core.u_monitor.capture_state_q = type(dut.u_core.u_monitor.capture_state_q)'(2'd1);
      @(posedge mon_clk);
      #(1.0);
      release dut.u_core.u_monitor.capture_state_q;
    end
`endif

  // ---------------------------------------------------------------------------
  // resets between a capture's arm and its light, and the first capture after each

  task automatic first_capture(input string what);
    real delay;
    bit valid;
    light_capture(what, delay, valid);
    if (!valid)
      return;
    $display("%t %s: light to record %0.1f ns", $realtime, what, delay);
    if (light_record)
      check(record_aligned(delay, lms_delay), $sformatf("%s: light to record %0.1f ns, outside %0.1f to %0.1f ns",
                                                        what, delay, record_low(lms_delay), record_high(lms_delay)));
  endtask

  task automatic test_light_resets();
    int index;
    bit done;
    logic [31:0] status;
    realtime written;
    int drop_bits;
    string stages [4];
    string firsts [4];

    drop_bits = (32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_CAPTURE_OUTSTANDING) | (32'h1 << ST_LMS_BUSY)
                | (32'h1 << ST_COMMIT_PENDING);
    light_setup();
    stages = '{"reference", "dco_reset", "dco_stop", "mon_reset"};
    firsts = '{"capture before the resets", "first capture after a DCO reset before the light",
               "first capture after DCO restarts", "first capture after a MON reset"};
    foreach (stages[i]) begin
      stage(stages[i]);
      case (stages[i])
        "dco_reset": begin
          // CSR DCO reset written after the arm: the FIFO loses sample 0 before it is read
          rx_off();
          fork
            reg_write(REG_RESET, 2);
            begin
              #(cs_lead + 63.0 * 2.0 * SCK_HALF - 350.0);
              capture_trigger(index);
            end
            begin
              @(spi_last_edge);
              written = $realtime;
            end
          join
          $display("%t DCO reset written %0.0f ns after the trigger", $realtime, written - capture_trigger_time);
          read_status(status);
          check(light_armed, "DCO reset before the light: sample 0 reached the lanes before the reset");
          light_armed = 1'b0;
          check((status & drop_bits) == ((32'h1 << ST_CAPTURE_DROPPED) | (32'h1 << ST_CAPTURE_OUTSTANDING)),
                $sformatf("DCO reset before the light: STATUS 0x%08x while held, expected capture_dropped and capture_outstanding", status));
          reg_write(REG_RESET, 0);
          wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready after the DCO reset before the light");
          wait_lanes_reading(3000.0, "after the DCO reset before the light");
          rx_restart(0.0);

          // A light-tied MON side finishes the dropped capture only at the next shot's light, so that shot
          // cannot arm. Release 1.2 has acknowledged it by now.
          fire_trigger(1'b1);
          read_status(status);
          if (light_record)
            check(status[ST_CAPTURE_OUTSTANDING] && !status[ST_LMS_BUSY],
                  $sformatf("DCO reset before the light: STATUS 0x%08x at the next shot, expected the dropped capture outstanding", status));
          wait_status(ST_CAPTURE_OUTSTANDING, 1'b0, 30000.0, "DCO reset before the light: acknowledge of the dropped capture");
          wait_quiet(20000.0, "shot after the DCO reset before the light");
          expect_read(REG_LMS_PASSES, light_passes, 32'hFFFF, "DCO reset before the light: pass count");
          expect_read(REG_STATUS, 32'h1 << ST_CAPTURE_DROPPED, drop_bits, "DCO reset before the light: capture dropped");
          clear_status();
        end
        "dco_stop": begin
          // DCO stopped after the arm, past the capture time-out, then restarted
          capture_trigger(index);
          #(300.0);
          dco_running = 1'b0;
          #(80000.0);
          check(light_armed, "DCO stopped before the light: sample 0 reached the lanes");
          read_status(status);
          if (light_record) begin
            check(status[ST_CAPTURE_DROPPED], $sformatf("DCO stopped: capture not dropped by its time-out, STATUS 0x%08x", status));
            check(status[ST_CAPTURE_OUTSTANDING], $sformatf("DCO stopped: acknowledge came without a light, STATUS 0x%08x", status));
          end else
            check(!status[ST_CAPTURE_DROPPED], $sformatf("DCO stopped: capture dropped, STATUS 0x%08x", status));
          dco_running = 1'b1;
          pins_resume_time = $realtime;
          while (light_armed && $realtime - pins_resume_time < 3000.0)
            #(10.0);
          check(!light_armed, "DCO restarted: no light within 3 us");
          light_armed = 1'b0;
          if (light_record) begin
            wait_status(ST_CAPTURE_OUTSTANDING, 1'b0, 30000.0, "DCO restarted: acknowledge of the dropped capture");
            wait_quiet(20000.0, "shot across the DCO stop");
            expect_read(REG_LMS_PASSES, light_passes, 32'hFFFF, "DCO restarted: pass count");
            expect_read(REG_STATUS, 32'h1 << ST_CAPTURE_DROPPED, drop_bits, "DCO restarted: capture dropped");
          end else begin
            wait_pass("DCO restarted: pass on the capture across the stop", done);
            wait_quiet(20000.0, "shot across the DCO stop");
            fire_trigger(1'b1);
            wait_quiet(20000.0, "shot committing the pass across the DCO stop");
          end
          clear_status();
        end
        "mon_reset": begin
          // CSR MON reset written while the MON side waits for the light
          env_abort_ok = 1'b1;
          fork
            reg_write(REG_RESET, 4);
            begin
              #(cs_lead + 63.0 * 2.0 * SCK_HALF - 350.0);
              capture_trigger(index);
            end
            begin
              @(spi_last_edge);
              written = $realtime;
            end
          join
          $display("%t MON reset written %0.0f ns after the trigger", $realtime, written - capture_trigger_time);
          reg_write(REG_RESET, 0);
          env_abort_ok = 1'b0;
          check(!light_armed && light_time > written, "MON reset while waiting for the light: the light came before the reset");
          light_armed = 1'b0;
          wait_status(ST_MON_READY, 1'b1, 20000.0, "mon_ready after the MON reset");
          wait_status(ST_CAPTURE_OUTSTANDING, 1'b0, 30000.0, "MON reset while waiting for the light: acknowledge of the dropped capture");
          wait_quiet(20000.0, "shot cut by the MON reset");
          expect_read(REG_LMS_PASSES, light_passes, 32'hFFFF, "MON reset while waiting for the light: pass count");
          expect_read(REG_STATUS, 32'h1 << ST_CAPTURE_DROPPED, drop_bits, "MON reset while waiting for the light: capture dropped");
          clear_status();
        end
        default: ;
      endcase
      first_capture(firsts[i]);
    end
    stage("end");
    rx_expect_clean("light resets");
  endtask

  // ---------------------------------------------------------------------------
  // a trigger stepped across the end of each reset

  task automatic test_release_edge();
    int kinds [3];
    string names [3];
    int shots;
    int ignored;
    int seen_shots;
    int seen_ignored;
    int taken;
    int dropped;

    boot();
    standard_setup(0, 32);
    set_light_pair(0);
    shots = 0;
    ignored = 0;

    // CSR resets: the trigger from the releasing frame's last edge to 11 core cycles after it
    kinds = '{1, 2, 4};
    names = '{"datapath", "DCO", "MON_CLK"};
    foreach (kinds[i]) begin
      taken = 0;
      dropped = 0;
      for (int step = 0; step < 16; step++) begin
        real offset;
        offset = real'(step) * core_period * 0.7 + real'(i) * 1.3;
        reg_write(REG_RESET, kinds[i]);
        light_armed = 1'b1;
        fork
          reg_write(REG_RESET, 0);
          begin
            @(spi_last_edge);
            #(offset);
            fire_trigger(1'b0);
          end
        join
        #(2000.0);
        counts(seen_shots, seen_ignored);
        if (seen_shots == shots + 1 && seen_ignored == ignored) begin
          taken++;
          shots++;
          check(kinds[i] == 4, $sformatf("%s reset: trigger %0.1f ns after the releasing edge accepted before fifo_ready",
                                          names[i], offset));
          check(!light_armed, $sformatf("%s reset: trigger %0.1f ns after the releasing edge counted but no light",
                                         names[i], offset));
          #(10000.0);
        end else if (seen_shots == shots && seen_ignored == ignored + 1) begin
          dropped++;
          ignored++;
          check(light_armed, $sformatf("%s reset: trigger %0.1f ns after the releasing edge ignored but the shot played",
                                        names[i], offset));
        end else begin
          fail($sformatf("%s reset: trigger %0.1f ns after the releasing edge: COUNTS %0d/%0d, before %0d/%0d",
                         names[i], offset, seen_shots, seen_ignored, shots, ignored));
          shots = seen_shots;
          ignored = seen_ignored;
        end
        light_armed = 1'b0;
      end
      $display("%t %s reset release: %0d triggers accepted, %0d ignored", $realtime, names[i], taken, dropped);
      if (kinds[i] == 4)
        check(taken > 0 && dropped > 0, "MON_CLK reset release: the trigger sweep did not reach both outcomes");
    end
    expect_sticky(7'h08, "triggers across the CSR reset releases");

    // chip reset: a 40 ns trigger pulse from inside the reset to after its release
    dropped = 0;
    for (int step = 0; step < 18; step++) begin
      real offset;
      offset = -90.0 + real'(step) * 8.3;
      fork
        chip_reset(100.0);
        begin
          #(100.0 + offset);
          fire_trigger(1'b0);
        end
      join
      #(first_access_delay);
      counts(seen_shots, seen_ignored);
      check(seen_shots == 0, $sformatf("chip reset: shot counted after a trigger %0.1f ns from the release", offset));
      if (offset + 40.0 <= 0.0)
        check(seen_ignored == 0, $sformatf("chip reset: trigger ending %0.1f ns before the release counted", -offset - 40.0));
      else if (offset >= 40.0)
        check(seen_ignored == 1, $sformatf("chip reset: trigger %0.1f ns after the release not counted", offset));
      else
        check(seen_ignored <= 1, $sformatf("chip reset: %0d triggers counted for one pulse", seen_ignored));
      dropped += seen_ignored;
    end
    $display("%t chip reset release: %0d of 18 trigger pulses counted as ignored", $realtime, dropped);
  endtask

  // ---------------------------------------------------------------------------
  // no port takes a transfer while the logic behind it is in reset

  task automatic test_reset_write();
    logic [31:0] value;
    int kept_value;
    int kept_slope;

    boot();
    load_table_standard();
    write_bank_word(0, 5, 'h3210, 'h3456);
    kept_value = tab_val[100];
    kept_slope = tab_slope[100];

    // Whole frames while rst_n is low. The two rounds leave the write request toggle at both values,
    // so a request flag that kept its state through the reset would replay a frame in one of them.
    for (int round = 0; round < 2; round++) begin
      write_idle('h1234 + round);
      if (round == 1)
        reg_write(REG_SETPOINT_IDLE, 'h0042);
      expect_read(REG_IDLE, 'h1234 + round, 32'hFFFF, "IDLE before the chip reset");
      rx_off();
      rst_n = 1'b0;
      #(100.0);
      reg_write(REG_IDLE, 'h5A5A);
      reg_write(REG_CONTROL, 32'h1F);
      reg_read(REG_ID, value);
      check(value == 0, $sformatf("read during chip reset returned 0x%08x", value));
      #(100.0);
      rst_n = 1'b1;
      rst_release_time = $realtime;
      model_chip_reset();
      #(first_access_delay);
      expect_read(REG_IDLE, 0, 32'hFFFF, "write frame during chip reset");
      expect_read(REG_CONTROL, 0, 32'h3F, "write frame during chip reset");
      expect_read(REG_SETPOINT_IDLE, 0, 32'hFFFF, "SETPOINT_IDLE after chip reset");
      expect_counts(0, 0, "after frames during chip reset");
      expect_read(REG_STATUS, 32'h0, 32'h7F, "no flag after frames during chip reset");
    end

    // datapath reset: register writes are served, memory writes refused
    reg_write(REG_RESET, 1);
    reg_write(TABLE_BASE + 100, 32'hDEAD_BEEF);
    reg_write(BANK_BASE + 5, 32'h0BAD_F00D);
    write_idle('h2222);
    reg_write(REG_RESET, 0);
    expect_read(TABLE_BASE + 100, {kept_value[15:0], kept_slope[15:0]}, 32'hFFFF_FFFF, "table write during datapath reset");
    expect_bank_word(0, 5, "bank write during datapath reset");
    expect_read(REG_IDLE, 'h2222, 32'hFFFF, "register write during datapath reset");
    expect_sticky(7'h02, "memory writes during datapath reset");
  endtask

  // ---------------------------------------------------------------------------
  // test mode: every domain on core_clk, resets straight from rst_n, SPI clocked by core_clk

  task automatic stop_clocks();
    core_running = 1'b0;
    dco_running = 1'b0;
    mon_running = 1'b0;
    #(40.0);
  endtask

  task automatic start_clocks();
    core_running = 1'b1;
    dco_running = 1'b1;
    mon_running = 1'b1;
  endtask

  // In test mode the frame counter runs from the reset release on every core_clk edge, so frames
  // follow each other without gaps. MOSI changes a quarter period after each rising edge.
  task automatic scan_mode_frames(input logic [63:0] frames [3]);
    for (int f = 0; f < 3; f++)
      for (int i = 63; i >= 0; i--) begin
        if (f > 0 || i < 63) begin
          @(posedge core_clk);
          #(core_period / 4.0);
        end
        spi_mosi = frames[f][i];
      end
    @(posedge core_clk);
    #(core_period / 4.0);
    spi_mosi = 1'b0;
  endtask

  // idle pairs interleaved with underruns: the data pairs alone must repeat with the pilot period
  task automatic check_scan_stream(input int pairs_per_period, input string what);
    int data_a [$];
    int data_b [$];
    int half_filler;
    int mismatches;
    bit varied;
    half_filler = 0;
    foreach (scan_log_a[i]) begin
      if (scan_log_a[i] == FILLER && scan_log_b[i] == FILLER)
        continue;
      if (scan_log_a[i] == FILLER || scan_log_b[i] == FILLER)
        half_filler++;
      data_a.push_back(scan_log_a[i]);
      data_b.push_back(scan_log_b[i]);
    end
    $display("%t %s: %0d data pairs in %0d lane cycles", $realtime, what, data_a.size(), scan_log_a.size());
    check(data_a.size() >= 100, $sformatf("%s: %0d data pairs in %0d lane cycles", what, data_a.size(), scan_log_a.size()));
    check(half_filler == 0, $sformatf("%s: %0d pairs with one idle code", what, half_filler));
    mismatches = 0;
    varied = 1'b0;
    for (int k = 0; k + pairs_per_period < data_a.size(); k++) begin
      if (data_a[k] != data_a[k + pairs_per_period] || data_b[k] != data_b[k + pairs_per_period]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s: data pair %0d is 0x%03x/0x%03x, %0d pairs later 0x%03x/0x%03x", what, k, data_a[k], data_b[k],
                         pairs_per_period, data_a[k + pairs_per_period], data_b[k + pairs_per_period]));
      end
      if (data_a[k] != data_a[0] || data_b[k] != data_b[0])
        varied = 1'b1;
    end
    check(mismatches == 0, $sformatf("%s: %0d data pairs break the pilot period", what, mismatches));
    check(varied, $sformatf("%s: no dither on the data pairs", what));
  endtask

  task automatic test_scan_mode();
    logic [63:0] frames [3];

    boot();
    write_table('h3400 >> 7, 19274, -300);
    write_idle('h3400);
    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
    wait_status(ST_FIFO_READY, 1'b1, 20000.0, "fifo_ready");

    // the MON side is still in reset one MON_CLK edge after its reset bit clears
    mon_running = 1'b0;
    #(60.0);
    reg_write(REG_RESET, 4);
    reg_write(REG_RESET, 0);
    mon_pulses = 1;
    #(200.0);
    expect_read(REG_STATUS, 0, 32'h1 << ST_MON_READY, "mon_ready one MON_CLK edge after the MON reset");
    mon_running = 1'b1;
    wait_status(ST_MON_READY, 1'b1, 5000.0, "mon_ready after the MON reset");

    // one shot leaves the marker toggle set on both sides
    fire_trigger(1'b1);
    #(12000.0);
    expect_counts(1, 0, "shot before test mode");

    // chip reset with every clock stopped, taken in test mode
    rx_off();
    stop_clocks();
    rst_n = 1'b0;
    #(20.0);
    test_mode = 1'b1;
    #(100.0);

    // only core_clk runs in test mode, the monitor input holds one value
    mon_d = 12'h2A5;
    frames[0] = {8'h02, 16'(REG_PILOT), 8'h00, 32'h012C_0005};
    frames[1] = {8'h02, 16'(REG_IDLE), 8'h00, 32'h0000_3400};
    frames[2] = {8'h02, 16'(REG_CONTROL), 8'h00, 32'(control_word(1'b0, 0, 1'b1, 1'b0, 1'b0))};
    spi_mosi = frames[0][63];
    rst_n = 1'b1;
    rst_release_time = $realtime;
    model_chip_reset();
    #(20.0);
    core_running = 1'b1;
    scan_mode_frames(frames);

    // lanes on core_clk after the pilot has settled
    #(3000.0);
    scan_log_on = 1'b1;
    #(3000.0);
    scan_log_on = 1'b0;

    // back to the functional mode without a reset
    stop_clocks();
    test_mode = 1'b0;
    #(20.0);
    start_clocks();
    pins_resume_time = $realtime;
    #(200.0);
    check_scan_stream(5, "test mode lanes");
    expect_read(REG_PILOT, 32'h012C_0005, 32'h0FFF_00FF, "PILOT written in test mode");
    expect_read(REG_IDLE, 'h3400, 32'hFFFF, "IDLE written in test mode");
    expect_read(REG_CONTROL, control_word(1'b0, 0, 1'b1, 1'b0, 1'b0), 32'h3F, "CONTROL written in test mode");
    expect_read(REG_LOCKIN_P, 0, 32'hFFFF_FFFF, "no window without a marker since the reset");
    expect_counts(0, 0, "COUNTS after the reset in test mode");
    expect_read(ACTIVE_BASE, 1024, 32'hFFFF_FFFF, "active tap 0 after the reset in test mode");
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    int duty;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("mon_duty=%d", duty))
      mon_high = 20.0 * real'(duty) / 100.0;
    void'($value$plusargs("break_drop=%s", break_drop));
    void'($value$plusargs("break_timeout=%s", break_timeout));
    void'($value$plusargs("break_stuck_ack=%s", break_stuck_ack));
    void'($value$plusargs("break_light_wait=%s", break_light_wait));
    void'($value$plusargs("break_revision=%d", break_revision));
    void'($urandom(seed));

    // +light_record: the design starts the record from the light, not from the arm
    light_record = $test$plusargs("light_record");
`ifndef BENCH_FAULTS
    if (break_drop != "" || break_timeout != "" || break_stuck_ack != "" || break_light_wait != "")
      fail("planted faults need the bench compiled with BENCH_FAULTS");
`endif
    dco_offset = 2.0 + real'(seed % 7) * 2.3;
    mon_offset = 5.0 + real'(seed % 5) * 3.7;
    for (int i = 0; i < 64; i++) begin
      dac_time[i] = 0.0;
      dac_code[i] = FILLER;
    end
    forget_banks();
    model_chip_reset();
    fork
      run_core_clock();
      run_dco();
      run_mon_clock();
      run_adc();
      run_spi_host();
      watchdog();
    join_none
    $display("test %s seed %0d core period %0.3f ns, monitor record tied to the %s", test_name, seed, core_period,
             light_record ? "light" : "arm");

    // a run may chain tests by commas, each from its own chip reset
    begin
      string names [$];
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (names[i])
        run_test(names[i]);
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "shapes": test_shapes();
      "spi": test_spi();
      "resets": test_resets();
      "min_resets": test_min_resets();
      "commit": test_commit();
      "lms": test_lms();
      "bias": test_bias();
      "lockin_repeat": test_lockin_repeat();
      "bank_write": test_bank_write();
      "windows_off": test_windows_off();
      "lanes": test_lanes();
      "test_mode": test_scan_mode();
      "first_shot": test_first_shot();
      "dco_capture": test_dco_capture();
      "release_edge": test_release_edge();
      "reset_write": test_reset_write();
      "spread": test_spread();
      "light_resets": test_light_resets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic watchdog();
    #(8.0e6);
    fail("watchdog: run exceeded 8 ms of simulated time");
    finish_run();
  endtask

  function automatic void finish_run();
    check(lane_pin_faults == 0, $sformatf("%0d lane pin timing faults", lane_pin_faults));
    $display("%t lane pairs seen %0d, errors %0d", $realtime, pair_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
