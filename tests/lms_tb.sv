// LMS unit bench: monitor and engine together, passes checked against the reference model vectors
`timescale 1ns / 1ps

module lms_tb;

  parameter int FIR_TAPS = 8;

  localparam real CORE_PERIOD = 8.695;
  localparam real MON_HALF = 10.0;
  localparam int  CASE_WORDS = 2080;
  localparam int  MON_DELAY = 4;

  logic        core_clk = 1'b0;
  logic        mon_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_core_reset = 1'b0;
  logic        csr_mon_reset = 1'b0;
  logic        lms_en = 1'b1;
  logic        commit_pending = 1'b0;
  logic        shot_start = 1'b0;
  logic [11:0] mon_d = '0;
  logic        cap_req = 1'b0;
  logic        cap_sel = 1'b0;
  logic [8:0]  cap_addr = '0;
  logic        cap_valid = 1'b0;
  logic [9:0]  cap_index = '0;
  logic [15:0] cap_s = '0;
  logic [15:0] cap_x = '0;

  logic [3:0]               lms_mu;
  logic [8:0]               drv_offset;
  logic [8:0]               lms_align;
  logic [15:0]              mon_scale;
  logic [FIR_TAPS*12-1:0]   active_flat;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MON_HALF) mon_clk = ~mon_clk;

  // Reset tree as clock_reset builds it
  logic core_rst_n;
  logic dp_rst_n;
  logic mon_rst_n;
  logic mon_chip_rst_n;
  logic [1:0] core_sync_q;
  logic [1:0] dp_sync_q;
  logic [1:0] mon_sync_q;
  logic [1:0] mon_chip_sync_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) core_sync_q <= '0;
    else core_sync_q <= {core_sync_q[0], 1'b1};
  end

  wire dp_arst_n = rst_n & ~csr_core_reset;
  always_ff @(posedge core_clk or negedge dp_arst_n) begin
    if (!dp_arst_n) dp_sync_q <= '0;
    else dp_sync_q <= {dp_sync_q[0], 1'b1};
  end

  wire mon_arst_n = rst_n & ~csr_mon_reset;
  always_ff @(posedge mon_clk or negedge mon_arst_n) begin
    if (!mon_arst_n) mon_sync_q <= '0;
    else mon_sync_q <= {mon_sync_q[0], 1'b1};
  end

  always_ff @(posedge mon_clk or negedge rst_n) begin
    if (!rst_n) mon_chip_sync_q <= '0;
    else mon_chip_sync_q <= {mon_chip_sync_q[0], 1'b1};
  end

  assign core_rst_n     = core_sync_q[1];
  assign dp_rst_n       = dp_sync_q[1];
  assign mon_rst_n      = mon_sync_q[1];
  assign mon_chip_rst_n = mon_chip_sync_q[1];

  // Units
  logic        capture_arm;
  logic        capture_done;
  logic        capture_dropped_evt;
  logic        capture_outstanding;
  logic        mon_ready;
  logic        lms_mon_read;
  logic [8:0]  lms_mon_addr;
  logic [31:0] mon_word;
  logic        cap_done;
  logic        cap_refused;
  logic [31:0] cap_rdata;
  logic        drv_read;
  logic [8:0]  drv_read_addr;
  logic [31:0] drv_word;
  logic        lms_busy;
  logic        lms_coef_wr;
  logic [3:0]  lms_coef_tap;
  logic [11:0] lms_coef_data;
  logic        lms_commit;
  logic [31:0] lms_error;
  logic [15:0] lms_passes;

  logic        light_toggle = 1'b0;

  monitor u_monitor (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .mon_clk             (mon_clk),
    .mon_rst_n           (mon_rst_n),
    .mon_chip_rst_n      (mon_chip_rst_n),
    .mon_d               (mon_d),
    .light_toggle        (light_toggle),
    .csr_core_reset      (csr_core_reset),
    .csr_dco_reset       (1'b0),
    .csr_mon_reset       (csr_mon_reset),
    .lms_en              (lms_en),
    .commit_pending      (commit_pending),
    .mon_delay           (10'(MON_DELAY)),
    .shot_start          (shot_start),
    .lms_busy            (lms_busy),
    .capture_arm         (capture_arm),
    .capture_done        (capture_done),
    .capture_dropped_evt (capture_dropped_evt),
    .capture_outstanding (capture_outstanding),
    .mon_ready           (mon_ready),
    .mon_valid           (),
    .mon_marker          (),
    .mon_first           (),
    .mon_second          (),
    .lms_mon_read        (lms_mon_read),
    .lms_mon_addr        (lms_mon_addr),
    .mon_word            (mon_word),
    .cap_req             (cap_req),
    .cap_sel             (cap_sel),
    .cap_addr            (cap_addr),
    .cap_done            (cap_done),
    .cap_refused         (cap_refused),
    .cap_rdata           (cap_rdata),
    .drv_read            (drv_read),
    .drv_read_addr       (drv_read_addr),
    .drv_word            (drv_word)
  );

  lms #(
    .FIR_TAPS (FIR_TAPS)
  ) dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .scan_en             (1'b0),
    .lms_mu              (lms_mu),
    .drv_offset          (drv_offset),
    .lms_align           (lms_align),
    .mon_scale           (mon_scale),
    .active_flat         (active_flat),
    .capture_arm         (capture_arm),
    .capture_done        (capture_done),
    .capture_dropped_evt (capture_dropped_evt),
    .cap_valid           (cap_valid),
    .cap_index           (cap_index),
    .cap_s               (cap_s),
    .cap_x               (cap_x),
    .lms_mon_read        (lms_mon_read),
    .lms_mon_addr        (lms_mon_addr),
    .mon_word            (mon_word),
    .drv_read            (drv_read),
    .drv_read_addr       (drv_read_addr),
    .drv_word            (drv_word),
    .lms_busy            (lms_busy),
    .lms_coef_wr         (lms_coef_wr),
    .lms_coef_tap        (lms_coef_tap),
    .lms_coef_data       (lms_coef_data),
    .lms_commit          (lms_commit),
    .lms_error           (lms_error),
    .lms_passes          (lms_passes)
  );

  int errors = 0;

  // Case vectors
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [11:0] monitor_pattern [0:1023];
  logic [15:0] drive_s [0:511];
  logic [15:0] drive_x [0:511];
  logic [11:0] expected_taps [0:11];
  logic [31:0] expected_error;

  task automatic load_case(input string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = 'x;
    end
    $readmemh(name, case_words);
    if ($isunknown(case_words[CASE_WORDS - 1]) || case_words[0] != FIR_TAPS) begin
      $display("FAIL: case %s missing, short or for another tap count", name);
      $finish;
    end
    lms_mu         = case_words[1][3:0];
    drv_offset     = case_words[2][8:0];
    lms_align      = case_words[3][8:0];
    mon_scale      = case_words[4][15:0];
    expected_error = case_words[5];
    for (int k = 0; k < FIR_TAPS; k++) begin
      active_flat[12 * k +: 12] = case_words[8 + k][11:0];
      expected_taps[k]          = case_words[20 + k][11:0];
    end
    for (int i = 0; i < 512; i++) begin
      drive_s[i] = case_words[32 + i][15:0];
      drive_x[i] = case_words[544 + i][15:0];
    end
    for (int i = 0; i < 1024; i++) begin
      monitor_pattern[i] = case_words[1056 + i][11:0];
    end
    $display("case %s: mu %0d, O %0d, D %0d, S %0d", name, lms_mu, drv_offset, lms_align, mon_scale);
  endtask

  // Light toggle from the DCO side, flipped about 150 ns after each arm. Every other arm adds half a
  // MON_CLK period, so that consecutive records start in opposite phases.
  int arms_seen = 0;

  always @(posedge core_clk) begin
    if (capture_arm) begin
      arms_seen++;
      fork
        begin
          #(150.0 + 10.0 * (arms_seen % 2) + $urandom_range(0, 20) / 10.0);
          light_toggle = ~light_toggle;
        end
      join_none
    end
  end

  // ADC: the record is placed so that u_moncap word 0 holds pattern samples 0 and 1. Word 0 takes the
  // sample 2*(C-1) edges after the rising edge at which the capture leaves its wait for the light,
  // one edge later when the falling-edge synchroniser saw the flip first.
  int edge_count = 0;
  int record_base = 1 << 30;

  always @(mon_clk) begin
    edge_count = edge_count + 1;
    #5;
    if (edge_count + 1 - record_base >= 0 && edge_count + 1 - record_base < 1024) begin
      mon_d = monitor_pattern[edge_count + 1 - record_base];
    end else begin
      mon_d = 12'($urandom);
    end
  end

  logic capture_light_q = 1'b0;
  int   records_by_phase [2] = '{0, 0};

  always @(posedge mon_clk) begin
    #1;
    if (capture_light_q && u_monitor.capture_state_q != 2'd3) begin
      record_base = edge_count + 2 * (MON_DELAY - 1) + int'(u_monitor.fall_first_q);
      records_by_phase[u_monitor.fall_first_q]++;
    end
    capture_light_q = (u_monitor.capture_state_q == 2'd3);
  end

  // Port A snoop
  logic [31:0] shadow [512];
  int          port_a_writes = 0;
  int          busy_writes = 0;

  always @(posedge mon_clk) begin
    if (u_monitor.u_moncap.a_men && u_monitor.u_moncap.a_wen) begin
      shadow[u_monitor.u_moncap.a_addr] = u_monitor.u_moncap.a_din;
      port_a_writes++;
      if (dut.state_q == 3'd2) begin
        busy_writes++;
      end
    end
  end

  // Held arm delay: arm_delay_q and arm_req_q move only at an arm, when arm_req_q equals the
  // synchronised acknowledge, so no capture is outstanding
  logic [9:0] arm_delay_seen = '0;
  logic       arm_req_seen = 1'b0;
  logic       arm_ack_seen = 1'b0;
  bit         arm_judged = 0;
  int         arms_checked = 0;

  always @(negedge core_rst_n) arm_judged = 0;

  always @(posedge core_clk) begin
    if (arm_judged && arm_req_seen !== arm_ack_seen) begin
      if (u_monitor.arm_delay_q !== arm_delay_seen) begin
        $display("FAIL: arm_delay_q moved %0d to %0d with a capture outstanding (arm_req_q %b, ack_core %b), at %0t",
                 arm_delay_seen, u_monitor.arm_delay_q, arm_req_seen, arm_ack_seen, $time);
        errors++;
      end
      if (u_monitor.arm_req_q !== arm_req_seen) begin
        $display("FAIL: arm_req_q flipped with a capture outstanding, at %0t", $time);
        errors++;
      end
    end
    arms_checked += int'(arm_judged && u_monitor.arm_req_q !== arm_req_seen);
    arm_delay_seen = u_monitor.arm_delay_q;
    arm_req_seen   = u_monitor.arm_req_q;
    arm_ack_seen   = u_monitor.ack_core;
    arm_judged     = core_rst_n;
  end

  // +break_arm=1 changes arm_delay_q for one core cycle while the capture it armed is being written
  logic [9:0] arm_delay_kept;

  initial begin
    int break_arm;
    if (!$value$plusargs("break_arm=%d", break_arm)) begin
      break_arm = 0;
    end
    if (break_arm != 0) begin
      wait (u_monitor.capture_state_q == 2'd2);
      @(negedge core_clk);
      arm_delay_kept = u_monitor.arm_delay_q;
      force u_monitor.arm_delay_q = ~arm_delay_kept;
      @(negedge core_clk);
      force u_monitor.arm_delay_q = arm_delay_kept;
      release u_monitor.arm_delay_q;
    end
  end

  // Commit flag with the FIR's timing: lms_commit is registered first, the flag is set one cycle
  // later, and the first sample of the next shot (x_first) takes it
  logic commit_req_q = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_req_q   <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      commit_req_q <= lms_commit;
      if (commit_req_q) begin
        commit_pending <= 1'b1;
      end else if (cap_valid && cap_index == 10'd0 && commit_pending) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Commit gap: from lms_commit until commit pending is set, lms_busy must hold, or a shot could
  // arm between the pass and its commit. Cycles are named from the engine's first idle one.
  int         gap_cycle = 0;
  int         idle_cycle = 0;
  logic       engine_idle_q = 1'b1;
  bit         gap_open = 0;
  int         shot_cycle = 0;
  logic [3:0] shot_signals = '0;

  function automatic string idle_offset(input int cycle);
    if (cycle < idle_cycle) begin
      return $sformatf("idle %0d", cycle - idle_cycle);
    end
    return $sformatf("idle +%0d", cycle - idle_cycle);
  endfunction

  always @(posedge core_clk) begin
    gap_cycle++;
    if (dut.state_q == 3'd0 && !engine_idle_q) idle_cycle = gap_cycle;
    engine_idle_q = (dut.state_q == 3'd0);

    if (shot_start) begin
      shot_cycle   = gap_cycle;
      shot_signals = {lms_busy, lms_commit, commit_req_q, commit_pending};
    end

    gap_open = core_rst_n && (gap_open || lms_commit) && !commit_pending;
    if (gap_open && !lms_busy) begin
      $display("FAIL: pass %0d, cycle %s has lms_busy 0 and commit_pending 0 (lms_commit %b, commit_req_q %b), at %0t",
               lms_passes, idle_offset(gap_cycle), lms_commit, commit_req_q, $time);
      errors++;
    end
  end

  // Coefficient writes
  int          coef_writes = 0;
  logic [11:0] written [0:11];
  int          written_tap [0:11];
  int          commits = 0;
  int          commit_order_bad = 0;

  always @(posedge core_clk) begin
    if (lms_coef_wr) begin
      if (coef_writes < 12) begin
        written[coef_writes]     = lms_coef_data;
        written_tap[coef_writes] = lms_coef_tap;
      end
      coef_writes++;
    end
    if (lms_commit) begin
      commits++;
      if (coef_writes != FIR_TAPS) commit_order_bad++;
    end
  end

  int arms = 0;
  int core_cycle = 0;

  int run_entry_cycle = 0;
  logic run_seen_q = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (capture_arm) arms++;
    if (dut.state_q == 3'd2 && !run_seen_q) run_entry_cycle = core_cycle - 1;
    run_seen_q = (dut.state_q == 3'd2);
  end

  // Shot: marker and arm, then the drive stream leaving P6 in pairs
  task automatic shot_stream();
    @(posedge core_clk);
    shot_start <= 1'b1;
    @(posedge core_clk);
    shot_start <= 1'b0;
    repeat (5) @(posedge core_clk);
    for (int n = 0; n < 1024; n++) begin
      @(posedge core_clk);
      cap_valid <= 1'b1;
      cap_index <= 10'(n);
      if (n >= drv_offset && n < drv_offset + 512) begin
        cap_s <= drive_s[n - drv_offset];
        cap_x <= drive_x[n - drv_offset];
      end else begin
        cap_s <= 16'($urandom);
        cap_x <= 16'($urandom);
      end
      if (n % 2 == 1) begin
        if ($urandom_range(2, 0) == 0) begin
          @(posedge core_clk);
          cap_valid <= 1'b0;
        end
      end
    end
    @(posedge core_clk);
    cap_valid <= 1'b0;
  endtask

  // A shot that takes a commit does not arm, so one runs first while a commit is pending. Its
  // first sample alone is enough to take the commit.
  task automatic shot();
    int arms_before;
    if (commit_pending) begin
      arms_before = arms;
      @(posedge core_clk);
      shot_start <= 1'b1;
      @(posedge core_clk);
      shot_start <= 1'b0;
      repeat (4) @(posedge core_clk);
      if (arms != arms_before) begin
        $display("FAIL: shot armed with a commit pending");
        errors++;
      end
      repeat (2) @(posedge core_clk);
      cap_valid <= 1'b1;
      cap_index <= 10'd0;
      @(posedge core_clk);
      cap_valid <= 1'b0;
      @(posedge core_clk);
      if (commit_pending) begin
        $display("FAIL: shot's first sample left the commit pending");
        errors++;
      end
      repeat (1196) @(posedge core_clk);
    end
    shot_stream();
  endtask

  task automatic host_read(input logic sel, input logic [8:0] addr, output logic refused,
                           output logic [31:0] data);
    @(posedge core_clk);
    cap_req  <= 1'b1;
    cap_sel  <= sel;
    cap_addr <= addr;
    @(posedge core_clk);
    cap_req <= 1'b0;
    while (!cap_done) begin
      @(posedge core_clk);
    end
    refused = cap_refused;
    data    = cap_rdata;
  endtask

  // One armed shot and its pass; optionally a MON reset in the middle of the pass
  task automatic run_pass(input string label, input bit mon_reset_in_pass, input bit shots_at_ack);
    int passes_before;
    int run_cycles;
    int bad;
    logic        refused;
    logic [31:0] data;
    coef_writes      = 0;
    commit_order_bad = 0;
    passes_before    = lms_passes;
    busy_writes   = 0;
    fork
      shot();
      if (shots_at_ack) begin
        int arms_before;
        // shots in the cycle the acknowledge is seen and the one after must not arm
        wait (capture_outstanding);
        while (u_monitor.u_ack_sync.stage1_q == u_monitor.u_ack_sync.stage2_q) begin
          @(posedge core_clk);
        end
        arms_before = arms;
        shot_start <= 1'b1;
        @(posedge core_clk);
        if (!capture_done) begin
          $display("FAIL: %s: shot did not meet the acknowledge", label);
          errors++;
        end
        @(posedge core_clk);
        shot_start <= 1'b0;
        repeat (3) @(posedge core_clk);
        if (arms != arms_before) begin
          $display("FAIL: %s: shot at the acknowledge armed a capture", label);
          errors++;
        end else begin
          $display("%s: shots at the acknowledge and one cycle later did not arm", label);
        end
      end
    join
    wait (dut.state_q == 3'd2);
    fork
      begin
        while (!lms_commit) begin
          @(posedge core_clk);
        end
      end
      begin
        repeat (1000) @(posedge core_clk);
        host_read(1'b1, 9'd2, refused, data);
        if (!refused) begin
          $display("FAIL: monitor capture read during a pass not refused");
          errors++;
        end
        if (mon_reset_in_pass) begin
          if (dut.state_q != 3'd2) begin
            $display("FAIL: %s: MON reset missed the pass", label);
            errors++;
          end
          csr_mon_reset = 1'b1;
          #3200;
          csr_mon_reset = 1'b0;
          $display("MON reset held 3.2 us during the pass");
        end
      end
    join
    run_cycles = core_cycle - run_entry_cycle;
    @(posedge core_clk);

    bad = 0;
    for (int i = 0; i < 512; i++) begin
      if (shadow[i] !== {4'd0, monitor_pattern[2 * i + 1], 4'd0, monitor_pattern[2 * i]}) bad++;
    end
    if (bad != 0) begin
      $display("FAIL: %s: monitor record differs from the case in %0d words", label, bad);
      errors++;
    end
    if (coef_writes != FIR_TAPS || commit_order_bad != 0) begin
      $display("FAIL: %s: %0d tap writes before the commit", label, coef_writes);
      errors++;
    end
    for (int k = 0; k < FIR_TAPS && k < coef_writes; k++) begin
      if (written_tap[k] != k || written[k] !== expected_taps[k]) begin
        $display("FAIL: %s: write %0d tap %0d = %0d, expected tap %0d = %0d", label, k, written_tap[k],
                 $signed(written[k]), k, $signed(expected_taps[k]));
        errors++;
      end
    end
    if (lms_error !== expected_error || lms_passes != 16'(passes_before + 1)) begin
      $display("FAIL: %s: LMS_ERROR %0d expected %0d, passes %0d", label, lms_error, expected_error,
               lms_passes);
      errors++;
    end
    if (run_cycles > 512 * FIR_TAPS + 100) begin
      $display("FAIL: %s: pass took %0d cycles", label, run_cycles);
      errors++;
    end
    if (busy_writes != 0) begin
      $display("FAIL: %s: %0d port A writes during the pass", label, busy_writes);
      errors++;
    end
    $display("%s: pass of %0d cycles, LMS_ERROR %0d, taps %0d %0d %0d ...", label, run_cycles, lms_error,
             $signed(written[0]), $signed(written[1]), $signed(written[2]));

    // captures readable again, word layout as the address map gives it
    repeat (4) @(posedge core_clk);
    host_read(1'b0, 9'd5, refused, data);
    if (refused || data !== {drive_s[5], drive_x[5]}) begin
      $display("FAIL: %s: drive capture word 5 = %08x refused %0d", label, data, refused);
      errors++;
    end
    host_read(1'b1, 9'd7, refused, data);
    if (refused || data !== {4'd0, monitor_pattern[15], 4'd0, monitor_pattern[14]}) begin
      $display("FAIL: %s: monitor capture word 7 = %08x refused %0d", label, data, refused);
      errors++;
    end
  endtask

  // Rounding cases: x[i] >> 1 is 2^14 where i is a multiple of FIR_TAPS and 0 elsewhere, so acc_k is
  // 2^14 times the sum of the errors e[i] with i = k mod FIR_TAPS, and each tap's sum is set on its
  // own. The targets are acc_k / 2^(20 + mu), with fractions above, at and below one half, both signs.
  real round_targets [4][8] = '{
    '{5.75, -2.25, 1.3, -4.7, 6.5, -3.5, 0.97, -5.4},
    '{2.75, -1.25, 1.3, -0.7, 3.5, -2.5, 0.97, -3.4},
    '{1.75, -0.25, 0.3, -1.7, 0.5, -1.5, 1.03, -0.97},
    '{0.75, -0.25, 0.3, -0.7, 0.5, -0.5, 0.9, -0.03}
  };
  int unsigned round_seed = 1;
  int round_classes [4];

  function automatic int round_random(input int range);
    round_seed = round_seed * 1103515245 + 12345;
    return int'((round_seed >> 8) % range);
  endfunction

  task automatic make_rounding_case(input int mu, input int offset, input int align);
    longint error [512];
    longint acc;
    longint delta;
    longint target;
    longint unit;
    longint error_sum;
    longint tap;
    int     terms;
    int     base;
    int     swing;
    int     k;

    if (FIR_TAPS > 8) begin
      $display("FAIL: rounding cases are made for up to 8 taps");
      errors++;
    end
    lms_mu     = 4'(mu);
    drv_offset = 9'(offset);
    lms_align  = 9'(align);
    mon_scale  = 16'd4096;
    unit       = longint'(1) << (20 + mu);

    // Errors per tap in pairs around the tap's mean. S = 4096 makes ms = 16 m, and m within
    // 2000 to 2095 keeps s = e + 16 m inside 16 bits.
    for (k = 0; k < FIR_TAPS; k++) begin
      terms  = (511 - k) / FIR_TAPS + 1;
      target = longint'(round_targets[mu - 12][k] * real'(longint'(1) << (6 + mu)));
      base   = int'(target / terms);
      for (int j = 0; j < terms; j += 2) begin
        swing = (j + 1 < terms) ? round_random(2000) : 0;
        error[k + j * FIR_TAPS] = base + swing;
        if (j + 1 < terms) error[k + (j + 1) * FIR_TAPS] = base - swing;
      end
      error[k] += target - longint'(base) * terms;
    end
    for (int i = 0; i < 1024; i++) begin
      monitor_pattern[i] = 12'(round_random(4096));
    end
    for (int i = 0; i < 512; i++) begin
      monitor_pattern[i + align] = 12'(2000 + round_random(96));
      drive_s[i] = 16'(error[i] + 16 * monitor_pattern[i + align]);
      drive_x[i] = (i % FIR_TAPS == 0) ? 16'(32768 + round_random(2)) : 16'(round_random(2));
    end

    // expected pass from the specification's formulas
    error_sum = 0;
    for (int i = 0; i < 512; i++) begin
      error[i] = longint'(drive_s[i]) - ((longint'(monitor_pattern[i + align]) * longint'(mon_scale)) >>> 8);
      error[i] = error[i] > 32767 ? 32767 : error[i] < -32768 ? -32768 : error[i];
      error_sum += error[i] < 0 ? -error[i] : error[i];
    end
    expected_error = error_sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(error_sum);
    for (k = 0; k < FIR_TAPS; k++) begin
      active_flat[12 * k +: 12] = (k == 0) ? 12'd1024 : 12'(round_random(1201) - 600);
      acc = 0;
      for (int i = k; i < 512; i++) begin
        acc += error[i] * longint'(drive_x[i - k] >> 1);
      end
      delta = (acc + (longint'(1) << (19 + mu))) >>> (20 + mu);
      tap   = $signed(active_flat[12 * k +: 12]) + delta;
      expected_taps[k] = tap > 2047 ? 12'h7FF : tap < -2048 ? 12'h800 : 12'(tap);
      round_classes[{acc < 0, (acc & (unit - 1)) >= unit / 2}]++;
      $display("mu %0d tap %0d: acc / 2^%0d = %0.4f, delta %0d, tap %0d to %0d", mu, k, 20 + mu,
               real'(acc) / real'(unit), delta, $signed(active_flat[12 * k +: 12]), $signed(expected_taps[k]));
    end
  endtask

  task automatic rounding_passes();
    string label;
    int    offsets [4] = '{0, 200, 37, 511};
    int    aligns [4] = '{3, 260, 511, 0};
    for (int mu = 12; mu <= 15; mu++) begin
      round_classes = '{0, 0, 0, 0};
      make_rounding_case(mu, offsets[mu - 12], aligns[mu - 12]);
      label = $sformatf("rounding at mu %0d", mu);
      run_pass(label, 1'b0, 1'b0);
      if (round_classes[0] == 0 || round_classes[1] == 0 || round_classes[2] == 0 || round_classes[3] == 0) begin
        $display("FAIL: %s: sums above and below one half of both signs not all present (%0d %0d %0d %0d)", label,
                 round_classes[0], round_classes[1], round_classes[2], round_classes[3]);
        errors++;
      end
    end
  endtask

  // Shots from two cycles before the engine's return to idle to three after, one pass each. None
  // may arm, and each must take the pass's commit with its first sample.
  task automatic commit_gap_passes();
    string label;
    int    arms_before;
    for (int offset = -2; offset <= 3; offset++) begin
      if (offset < 0) begin
        label = $sformatf("idle %0d", offset);
      end else begin
        label = $sformatf("idle +%0d", offset);
      end
      fork
        run_pass($sformatf("commit gap, shot at %s", label), 1'b0, 1'b0);
        begin
          wait (dut.state_q == 3'd2);
          do @(posedge core_clk); while (dut.state_q != 3'd5);
          // the engine leaves COMMIT at the fifth edge from its first COMMIT cycle
          repeat (3 + offset) @(posedge core_clk);
          arms_before = arms;
          fork
            shot_stream();
            begin
              repeat (12) @(posedge core_clk);
              if (shot_cycle - idle_cycle != offset) begin
                $display("FAIL: shot meant for %s started at %s", label, idle_offset(shot_cycle));
                errors++;
              end
              if (arms != arms_before) begin
                $display("FAIL: shot at %s armed a capture with lms_busy %b, lms_commit %b, commit_req_q %b, commit_pending %b",
                         idle_offset(shot_cycle), shot_signals[3], shot_signals[2], shot_signals[1], shot_signals[0]);
                errors++;
              end
              if (commit_pending) begin
                $display("FAIL: shot at %s left the commit pending after its first sample", idle_offset(shot_cycle));
                errors++;
              end
              if (arms == arms_before && !commit_pending) begin
                $display("shot at %s: no arm, commit taken (lms_busy %b, lms_commit %b, commit_req_q %b, commit_pending %b)",
                         idle_offset(shot_cycle), shot_signals[3], shot_signals[2], shot_signals[1], shot_signals[0]);
              end
            end
          join
        end
      join
      // a shot that armed runs its own pass, and the next shot must see its commit pending
      while (lms_busy || capture_outstanding) begin
        @(posedge core_clk);
      end
      repeat (4) @(posedge core_clk);
    end
  endtask

  int writes_before;
  int commits_before;

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "cases";
    end
    repeat (6) @(posedge mon_clk);
    rst_n = 1'b1;
    wait (mon_ready);
    repeat (20) @(posedge core_clk);

    if (test == "rounding") begin
      rounding_passes();
    end else if (FIR_TAPS == 8) begin
      load_case("tests/cases/lms_random_8.hex");
      run_pass("random", 1'b0, 1'b0);
      // the next shot's first sample takes the commit, as in the FIR
      load_case("tests/cases/lms_full_scale_8.hex");
      run_pass("full-scale error", 1'b0, 1'b0);
      load_case("tests/cases/lms_random_8.hex");
      run_pass("random, MON reset in the pass", 1'b1, 1'b0);

      // datapath reset in the pass: no commit, engine idle, tap writes stop
      commits_before = commits;
      coef_writes    = 0;
      shot();
      wait (dut.state_q == 3'd2);
      repeat (2000) @(posedge core_clk);
      csr_core_reset = 1'b1;
      repeat (10) @(posedge core_clk);
      if (lms_busy) begin
        $display("FAIL: engine busy during a datapath reset");
        errors++;
      end
      csr_core_reset = 1'b0;
      repeat (6000) @(posedge core_clk);
      if (commits != commits_before || coef_writes != 0) begin
        $display("FAIL: aborted pass wrote %0d taps, %0d commits", coef_writes, commits - commits_before);
        errors++;
      end else begin
        $display("datapath reset in the pass: aborted, nothing written");
      end

      // MON reset during the capture: dropped, engine back to idle, no pass
      commits_before = commits;
      fork
        shot();
        begin
          repeat (300) @(posedge core_clk);
          csr_mon_reset = 1'b1;
          #3200;
          csr_mon_reset = 1'b0;
        end
      join
      repeat (6000) @(posedge core_clk);
      if (lms_busy || commits != commits_before || capture_outstanding) begin
        $display("FAIL: MON reset in the capture: busy %0d commits %0d outstanding %0d", lms_busy,
                 commits - commits_before, capture_outstanding);
        errors++;
      end else begin
        $display("MON reset in the capture: dropped, no pass");
      end
      run_pass("random after the drops", 1'b0, 1'b1);
      commit_gap_passes();
    end else begin
      load_case($sformatf("tests/cases/lms_random_%0d.hex", FIR_TAPS));
      run_pass("random", 1'b0, 1'b0);
      commit_gap_passes();
    end

    $display("ARMS checked against the acknowledge: %0d", arms_checked);
    $display("records started by the rising synchroniser %0d, by the falling one %0d", records_by_phase[0], records_by_phase[1]);
    if (records_by_phase[0] + records_by_phase[1] > 1 && (records_by_phase[0] == 0 || records_by_phase[1] == 0)) begin
      $display("FAIL: records of one phase only");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: lms_tb with FIR_TAPS=%0d", FIR_TAPS);
    end else begin
      $display("FAIL: lms_tb with FIR_TAPS=%0d, %0d errors", FIR_TAPS, errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: lms_tb timed out");
    $finish;
  end

endmodule
