// Light toggle unit testbench: DAC FIFO and monitor together, records against the light through DCO,
// datapath, MON_CLK and chip resets and a stopped DCO
`timescale 1ns / 1ps

module light_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real MON_HALF = 10.0;
  localparam int  PIPELINE = 12;

  // DCO a little fast against MON_CLK, so that the light moves over the MON_CLK phases from shot to shot
  localparam real DCO_HALF = 9.99;

  // One SPI frame at 20 MHz (64 SCK periods, 3.2 us) is the shortest CSR reset, 369 core cycles.
  localparam int  FRAME_CYCLES = 369;

  // 3 MON_CLK cycles and 3 core cycles from the reset to the acknowledge seen in the core
  localparam real ACK_LIMIT = 3 * 2.0 * MON_HALF + 3 * 8.696 + 0.1;

  localparam real TIE = 0.0005;
  localparam int  EDGE_RING = 16384;

  // clocks
  logic core_clk = 1'b0;
  logic dco = 1'b0;
  logic mon_clk = 1'b0;
  bit   dco_run = 1;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      #(DCO_HALF);
      if (dco_run) dco = ~dco;
    end
  end

  initial begin
    #7.1;
    forever #(MON_HALF) mon_clk = ~mon_clk;
  end

  // clocks and resets as the chip builds them
  logic rst_n = 1'b0;
  logic csr_core_reset = 1'b0;
  logic csr_dco_reset = 1'b0;
  logic csr_mon_reset = 1'b0;
  logic dco_clk;
  logic mon_domain_clk;
  logic sck_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic fifo_core_rst_n;
  logic dco_rst_n;
  logic dco_chip_rst_n;
  logic mon_rst_n;
  logic mon_chip_rst_n;
  logic sck_rst_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .dco             (dco),
    .mon_clk         (mon_clk),
    .spi_sck         (1'b0),
    .rst_n           (rst_n),
    .spi_cs_n        (1'b1),
    .test_mode       (1'b0),
    .csr_core_reset  (csr_core_reset),
    .csr_dco_reset   (csr_dco_reset),
    .csr_mon_reset   (csr_mon_reset),
    .dco_clk         (dco_clk),
    .mon_domain_clk  (mon_domain_clk),
    .sck_clk         (sck_clk),
    .core_rst_n      (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .fifo_core_rst_n (fifo_core_rst_n),
    .dco_rst_n       (dco_rst_n),
    .dco_chip_rst_n  (dco_chip_rst_n),
    .mon_rst_n       (mon_rst_n),
    .mon_chip_rst_n  (mon_chip_rst_n),
    .sck_rst_n       (sck_rst_n)
  );

  // Sample source in place of the wave player and P1 to P12
  // It issues a pair on every other cycle while the credit allows. A requested shot starts on the next
  // even sample, whose code carries code_first, unless a CSR DCO or MON_CLK reset is set. Pair p
  // carries codes that never equal the idle code, so every word on lane A names its pair.
  function automatic logic [11:0] even_code(input int pair);
    return {1'b0, pair[10:0]};
  endfunction

  function automatic logic [11:0] odd_code(input int pair);
    return {1'b1, pair[9:0], 1'b1};
  endfunction

  logic        credit_ok;
  logic        fifo_ready;
  logic        underrun_evt;
  logic        pair_phase_q;
  logic        pair_issue;
  logic        shot_start;
  logic [2:0]  pipe_q [PIPELINE];
  int          pipe_pair [PIPELINE];
  logic        code_valid;
  logic        code_odd;
  logic        code_first;
  logic [11:0] code;
  int          code_pair;
  int          issued_pairs = 0;
  bit          shot_request = 0;
  int          shots = 0;
  int          first_pair_shot [2048];

  initial begin
    for (int i = 0; i < 2048; i++) first_pair_shot[i] = -1;
  end

  // A reset of the FIFO's core side comes with every reset that empties the FIFO or the pipeline, so a
  // sample 0 not yet read is lost.
  always @(negedge fifo_core_rst_n or negedge dp_rst_n) begin
    for (int i = 0; i < 2048; i++) first_pair_shot[i] = -1;
  end

  always @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pair_phase_q <= 1'b0;
      pair_issue   <= 1'b0;
      shot_start   <= 1'b0;
      for (int i = 0; i < PIPELINE; i++) begin
        pipe_q[i]    <= '0;
        pipe_pair[i] <= -1;
      end
    end else begin
      pair_issue <= !pair_phase_q && credit_ok;
      shot_start <= 1'b0;
      if (csr_dco_reset || csr_mon_reset) begin
        shot_request = 0;
      end
      if (pair_phase_q) begin
        pair_phase_q <= 1'b0;
        pipe_q[0]    <= 3'b110;
        pipe_pair[0] <= issued_pairs - 1;
      end else if (credit_ok) begin
        pair_phase_q <= 1'b1;
        pipe_q[0]    <= {2'b10, shot_request};
        pipe_pair[0] <= issued_pairs;
        if (shot_request) begin
          shot_start   <= 1'b1;
          shots++;
          first_pair_shot[issued_pairs % 2048] = shots;
          shot_request = 0;
        end
        issued_pairs <= issued_pairs + 1;
      end else begin
        pipe_q[0]    <= '0;
        pipe_pair[0] <= -1;
      end
      for (int i = 1; i < PIPELINE; i++) begin
        pipe_q[i]    <= pipe_q[i-1];
        pipe_pair[i] <= pipe_pair[i-1];
      end
    end
  end

  assign code_valid = pipe_q[PIPELINE-1][2];
  assign code_odd   = pipe_q[PIPELINE-1][1];
  assign code_first = pipe_q[PIPELINE-1][0];
  assign code_pair  = pipe_pair[PIPELINE-1];
  assign code       = code_odd ? odd_code(code_pair) : even_code(code_pair);

  logic        lane_a_ck;
  logic [11:0] lane_a_d;
  logic        lane_b_ck;
  logic [11:0] lane_b_d;
  logic        light_toggle;

  dac_fifo u_fifo (
    .core_clk        (core_clk),
    .fifo_core_rst_n (fifo_core_rst_n),
    .code_valid      (code_valid),
    .code_first      (code_first),
    .code_odd        (code_odd),
    .code            (code),
    .pair_issue      (pair_issue),
    .credit_ok       (credit_ok),
    .fifo_ready      (fifo_ready),
    .underrun_evt    (underrun_evt),
    .dco_clk         (dco_clk),
    .dco_rst_n       (dco_rst_n),
    .dco_chip_rst_n  (dco_chip_rst_n),
    .lane_a_ck       (lane_a_ck),
    .lane_a_d        (lane_a_d),
    .lane_b_ck       (lane_b_ck),
    .lane_b_d        (lane_b_d),
    .light_toggle    (light_toggle)
  );

  logic [9:0]  mon_delay = '0;
  logic [11:0] mon_d = '0;
  logic        capture_arm;
  logic        capture_done;
  logic        capture_dropped_evt;
  logic        capture_outstanding;
  logic        mon_ready;
  logic        mon_valid;
  logic [1:0]  mon_marker;
  logic [11:0] mon_first;
  logic [11:0] mon_second;
  logic [31:0] mon_word;
  logic        cap_done;
  logic        cap_refused;
  logic [31:0] cap_rdata;
  logic        drv_read;
  logic [8:0]  drv_read_addr;

  monitor u_mon (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .mon_clk             (mon_domain_clk),
    .mon_rst_n           (mon_rst_n),
    .mon_chip_rst_n      (mon_chip_rst_n),
    .mon_d               (mon_d),
    .light_toggle        (light_toggle),
    .csr_core_reset      (csr_core_reset),
    .csr_dco_reset       (csr_dco_reset),
    .csr_mon_reset       (csr_mon_reset),
    .lms_en              (1'b1),
    .commit_pending      (1'b0),
    .mon_delay           (mon_delay),
    .shot_start          (shot_start),
    .lms_busy            (1'b0),
    .capture_arm         (capture_arm),
    .capture_done        (capture_done),
    .capture_dropped_evt (capture_dropped_evt),
    .capture_outstanding (capture_outstanding),
    .mon_ready           (mon_ready),
    .mon_valid           (mon_valid),
    .mon_marker          (mon_marker),
    .mon_first           (mon_first),
    .mon_second          (mon_second),
    .lms_mon_read        (1'b0),
    .lms_mon_addr        (9'd0),
    .mon_word            (mon_word),
    .cap_req             (1'b0),
    .cap_sel             (1'b0),
    .cap_addr            (9'd0),
    .cap_done            (cap_done),
    .cap_refused         (cap_refused),
    .cap_rdata           (cap_rdata),
    .drv_read            (drv_read),
    .drv_read_addr       (drv_read_addr),
    .drv_word            (32'd0)
  );

  int errors = 0;

  // ADC: the sample taken on MON_CLK edge n is n, and edge 1 is a rising edge
  int  edge_count = 0;
  real edge_time [EDGE_RING];

  always @(mon_clk) begin
    edge_count = edge_count + 1;
    edge_time[edge_count % EDGE_RING] = $realtime;
    #5;
    mon_d = 12'(edge_count + 1);
  end

  function automatic string edge_name(input int n);
    return (n % 2 == 1) ? "rising" : "falling";
  endfunction

  // First edge at or after t
  function automatic int edge_from(input real t);
    int n;
    n = edge_count;
    while (n > 1 && edge_time[(n - 1) % EDGE_RING] >= t - TIE) begin
      n--;
    end
    return n;
  endfunction

  function automatic bit on_edge(input real t);
    int n;
    n = edge_from(t);
    return edge_time[n % EDGE_RING] - t < TIE && edge_time[n % EDGE_RING] - t > -TIE;
  endfunction

  // Light flips
  // Each flip must come on the DCO edge that puts a shot's sample 0 on lane A, and every shot's sample 0
  // on lane A must come with a flip. The chip reset clears the toggle and is no flip.
  int  flip_count = 0;
  real flip_time [8];
  int  flip_shot [8];
  real dco_edge_time = -1.0;

  always @(light_toggle) begin
    if (dco_chip_rst_n === 1'b1) begin
      flip_time[flip_count % 8] = $realtime;
      flip_shot[flip_count % 8] = -1;
      flip_count++;
      marker_owed_at_flip();
      if ($realtime != dco_edge_time) begin
        $display("FAIL: light flipped at %0t, away from a DCO edge", $time);
        errors++;
      end
    end
  end

  always @(posedge dco_clk) begin
    int flips_before;
    int shot;
    dco_edge_time = $realtime;
    flips_before  = flip_count;
    #0.001;
    shot = lane_a_d[11] === 1'b0 ? first_pair_shot[lane_a_d[10:0]] : -1;
    if (dco_chip_rst_n === 1'b1 && flip_count != flips_before + int'(shot >= 0)) begin
      $display("FAIL: DCO edge at %0t put %03x on lane A (sample 0 of shot %0d) with %0d flips of the light",
               $time - 1, lane_a_d, shot, flip_count - flips_before);
      errors++;
    end
    if (shot >= 0) begin
      first_pair_shot[lane_a_d[10:0]] = -1;
      if (flip_count > flips_before) begin
        flip_shot[(flip_count - 1) % 8] = shot;
      end
    end
  end

  // Markers: each flip of the light flags one sample of the monitor stream, the first taken after the
  // flip on either edge, unless a MON_CLK reset meets the flip or its entry. A flip exactly on an edge
  // may be seen one sample later, and one seen while the MON side warms up after its release flags the
  // first sample pushed.
  int  markers = 0;
  int  marker_rising = 0;
  int  marker_falling = 0;
  int  first_pushed = 0;
  bit  marker_owed = 0;
  bit  marker_may_drop = 0;

  always @(posedge mon_rst_n) first_pushed = edge_count + 2;

  always @(negedge mon_rst_n) begin
    if (marker_owed) marker_may_drop = 1;
  end

  task automatic marker_owed_at_flip();
    if (marker_owed && !marker_may_drop) begin
      $display("FAIL: the light of flip %0d has no flagged entry", flip_count - 2);
      errors++;
    end
    marker_owed     = 1;
    marker_may_drop = !mon_rst_n;
  endtask

  always @(posedge core_clk) begin
    logic [11:0] sample;
    int          flagged;
    int          expected;
    real         flip_at;
    if (mon_valid && mon_marker != 2'b00) begin
      markers++;
      if (mon_marker == 2'b11) begin
        $display("FAIL: entry %03x/%03x flags both samples, at %0t", mon_second, mon_first, $time);
        errors++;
      end
      sample  = mon_marker[0] ? mon_first : mon_second;
      flagged = edge_count - ((edge_count - int'(sample)) % 4096 + 4096) % 4096;
      if (flagged % 2 == 1) marker_rising++;
      else marker_falling++;
      if (!marker_owed) begin
        $display("FAIL: flagged entry %03x/%03x without a shot's light, at %0t", mon_second, mon_first, $time);
        errors++;
      end else begin
        marker_owed = 0;
        flip_at     = flip_time[(flip_count - 1) % 8];
        expected    = edge_from(flip_at);
        if (expected < first_pushed) expected = first_pushed;
        if (flagged != expected && !(flagged == expected + 1 && on_edge(flip_at))) begin
          $display("FAIL: flagged sample %03x (%s) %0.3f ns after the light, expected the %s sample %03x, at %0t",
                   sample, edge_name(flagged), edge_time[flagged % EDGE_RING] - flip_at, edge_name(expected),
                   12'(expected), $time);
          errors++;
        end
      end
    end
  end

  // Capture handshake in the core
  int  arms = 0;
  int  dones = 0;
  int  drops = 0;
  int  acks = 0;
  int  core_cycle = 0;
  int  arm_cycle = 0;
  int  drop_cycle = 0;
  int  arm_flips = 0;
  int  arm_delay = 0;
  real ack_time = 0.0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (u_mon.arm) begin
      arms++;
      arm_cycle = core_cycle;
      arm_flips = flip_count;
      arm_delay = mon_delay;
    end
    if (capture_done) dones++;
    if (capture_dropped_evt) begin
      drops++;
      drop_cycle = core_cycle;
    end
    if (core_rst_n && u_mon.ack_event) begin
      acks++;
      ack_time = $realtime;
    end
  end

  // Port A snoop and record check
  // Word 0 must start with the first sample, rising or falling, taken at least C + 1 MON_CLK periods
  // after the latest flip, and every later word follows on at the next address.
  int  port_a_writes = 0;
  int  record_first = 0;
  int  record_writes = 0;
  int  record_flip = -1;
  real record_after = 0.0;
  bit  record_ok = 0;

  task automatic start_record(input logic [31:0] word);
    int  low;
    int  expected;
    real latency;
    record_ok     = 1;
    record_writes = 1;
    record_flip   = -1;
    latency       = 2.0 * MON_HALF * (arm_delay + 1);
    low           = edge_count - ((edge_count - int'(word[11:0])) % 4096 + 4096) % 4096;
    record_first  = low;
    if (word[27:16] !== 12'(word[11:0] + 1) || word[31:28] !== 4'd0 || word[15:12] !== 4'd0) begin
      $display("FAIL: record word 0 = %08x is not two consecutive samples, earlier one low, at %0t", word, $time);
      errors++;
      record_ok = 0;
      return;
    end
    for (int i = flip_count - 1; i >= 0 && i >= flip_count - 8; i--) begin
      if (flip_time[i % 8] + latency <= edge_time[low % EDGE_RING] + TIE) begin
        record_flip = i;
        break;
      end
    end
    if (record_flip < 0) begin
      $display("FAIL: record from the %s sample %03x with no light at least %0.3f ns before it, at %0t",
               edge_name(low), word[11:0], latency, $time);
      errors++;
      record_ok = 0;
      return;
    end
    record_after = edge_time[low % EDGE_RING] - flip_time[record_flip % 8];
    expected     = edge_from(flip_time[record_flip % 8] + latency);
    if (low != expected) begin
      $display("FAIL: record from the %s sample %03x, %0.3f ns after the light, expected the %s sample %03x (C=%0d), at %0t",
               edge_name(low), word[11:0], record_after, edge_name(expected), 12'(expected), arm_delay, $time);
      errors++;
      record_ok = 0;
    end
  endtask

  always @(posedge mon_domain_clk) begin
    logic [31:0] expected;
    if (u_mon.u_moncap.a_men && u_mon.u_moncap.a_wen) begin
      port_a_writes++;
      if (u_mon.u_moncap.a_addr == 9'd0) begin
        start_record(u_mon.u_moncap.a_din);
      end else begin
        expected = {4'd0, 12'(record_first + 2 * record_writes + 1), 4'd0, 12'(record_first + 2 * record_writes)};
        if (u_mon.u_moncap.a_addr != 9'(record_writes) || u_mon.u_moncap.a_din !== expected) begin
          if (record_ok) begin
            $display("FAIL: record word %0d = %08x at address %0d, expected %08x, at %0t", record_writes,
                     u_mon.u_moncap.a_din, u_mon.u_moncap.a_addr, expected, $time);
            errors++;
          end
          record_ok = 0;
        end
        record_writes++;
      end
    end
  end

  // Planted faults
  // +break_dco_reset=1 flips light_toggle_q at the first CSR DCO reset, as if the toggle took that
  // reset. +break_dco_stop=1 forces light_event for one MON_CLK cycle while the DCO is stopped.
  // +break_mon_reset=1 holds ack_q through the first MON_CLK reset and the first edge after it.
  // +break_first=1 inverts fall_first_q through the first record after each reset.
  int   break_dco_reset = 0;
  int   break_dco_stop = 0;
  int   break_mon_reset = 0;
  int   break_first = 0;
  bit   first_after_reset = 0;
  logic kept_bit;

  initial begin
    void'($value$plusargs("break_dco_reset=%d", break_dco_reset));
    void'($value$plusargs("break_dco_stop=%d", break_dco_stop));
    void'($value$plusargs("break_mon_reset=%d", break_mon_reset));
    void'($value$plusargs("break_first=%d", break_first));
  end

  initial begin
    wait (break_dco_reset != 0);
    @(posedge csr_dco_reset);
    #1;
    kept_bit = u_fifo.light_toggle_q;
    force u_fifo.light_toggle_q = ~kept_bit;
    #1;
    release u_fifo.light_toggle_q;
    $display("planted: light_toggle_q flipped by the CSR DCO reset");
  end

  initial begin
    wait (break_dco_stop != 0);
    wait (!dco_run);
    wait (drops > 0 && drop_cycle > arm_cycle);
    @(posedge mon_domain_clk);
    #1;
    force u_mon.light_event = 1'b1;
    @(posedge mon_domain_clk);
    #1;
    release u_mon.light_event;
    $display("planted: light_event forced while the DCO is stopped");
  end

  initial begin
    wait (break_mon_reset != 0);
    @(posedge csr_mon_reset);
    kept_bit = u_mon.ack_q;
    force u_mon.ack_q = kept_bit;
    @(posedge mon_rst_n);
    @(posedge mon_domain_clk);
    #1;
    release u_mon.ack_q;
    $display("planted: ack_q held through the MON_CLK reset");
  end

  initial begin
    wait (break_first != 0);
    forever begin
      wait (first_after_reset && (u_mon.capture_state_q == 2'd1 || u_mon.capture_state_q == 2'd2));
      kept_bit = u_mon.fall_first_q;
      force u_mon.fall_first_q = ~kept_bit;
      wait (u_mon.capture_state_q == 2'd0);
      release u_mon.fall_first_q;
      $display("planted: fall_first_q inverted through a first record after a reset");
      wait (!first_after_reset);
    end
  end

  // Scenarios
  int seed = 1;

  task automatic fire_shot();
    while (!fifo_ready) @(posedge core_clk);
    @(posedge core_clk);
    shot_request = 1;
    while (shot_request) @(posedge core_clk);
  endtask

  task automatic wait_closed(input string label, input int limit);
    int n;
    n = 0;
    while (capture_outstanding && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (capture_outstanding) begin
      $display("FAIL: %s: capture still outstanding %0d cycles on", label, limit);
      errors++;
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_record(input string label, input int shot, input int flip);
    if (!record_ok || record_writes != 512 || record_flip != flip || flip_shot[flip % 8] != shot) begin
      $display("FAIL: %s: record on flip %0d (shot %0d), expected flip %0d of shot %0d, %0d words, record check %0s",
               label, record_flip, record_flip >= 0 ? flip_shot[record_flip % 8] : -1, flip, shot, record_writes,
               record_ok ? "passed" : "failed");
      errors++;
    end
  endtask

  int rising_first = 0;
  int falling_first = 0;

  // A capture armed by a shot and written on that shot's light
  task automatic normal_capture(input string label);
    int arms_before;
    int dones_before;
    int drops_before;
    int shot;
    arms_before  = arms;
    dones_before = dones;
    drops_before = drops;
    mon_delay    = 10'(((($random(seed) % 6) + 6) % 6));
    fire_shot();
    shot = shots;
    repeat (3) @(posedge core_clk);
    if (arms != arms_before + 1) begin
      $display("FAIL: %s: shot %0d did not arm", label, shot);
      errors++;
    end
    wait_closed(label, 4000);
    if (dones != dones_before + 1 || drops != drops_before) begin
      $display("FAIL: %s: %0d capture_done and %0d drops", label, dones - dones_before, drops - drops_before);
      errors++;
    end
    check_record(label, shot, arm_flips);
    if (record_first % 2 == 1) rising_first++;
    else falling_first++;
    $display("%s: C=%0d, %s-first record, first sample %0.3f ns after the light of shot %0d", label, mon_delay,
             edge_name(record_first), record_after, shot);
    first_after_reset = 0;
  endtask

  // Arm, then k core cycles later a CSR DCO reset or datapath reset for one frame while the MON side
  // waits for the light. The flagged entry is lost and the core drops the capture. After the release
  // the next shot arms nothing, its light completes the record and the capture is acknowledged.
  task automatic lost_light_trial(input bit datapath, input int k);
    string label;
    int    flips_before;
    int    writes_before;
    int    drops_before;
    int    dones_before;
    int    arms_before;
    int    shot;
    string domain;
    domain = datapath ? "datapath" : "DCO";
    label = $sformatf("%s reset %0d core cycles after the arm", domain, k);
    mon_delay = 10'(((($random(seed) % 6) + 6) % 6));
    drops_before = drops;
    dones_before = dones;
    fire_shot();
    repeat (k) @(posedge core_clk);
    if (u_mon.capture_state_q != 2'd3 || !capture_outstanding) begin
      $display("FAIL: %s: the MON side is not waiting for the light", label);
      errors++;
    end
    flips_before  = flip_count;
    writes_before = port_a_writes;
    if (datapath) csr_core_reset <= 1'b1;
    else csr_dco_reset <= 1'b1;
    repeat (FRAME_CYCLES) @(posedge core_clk);
    csr_core_reset <= 1'b0;
    csr_dco_reset  <= 1'b0;
    wait (fifo_ready && dp_rst_n);
    repeat (50) @(posedge core_clk);
    if (drops != drops_before + 1 || flip_count != flips_before || port_a_writes != writes_before
        || !capture_outstanding) begin
      $display("FAIL: %s: %0d drops, %0d flips, %0d port A writes and the capture %0s before the next shot", label,
               drops - drops_before, flip_count - flips_before, port_a_writes - writes_before,
               capture_outstanding ? "outstanding" : "acknowledged");
      errors++;
    end
    arms_before = arms;
    fire_shot();
    shot = shots;
    wait_closed(label, 4000);
    if (arms != arms_before || dones != dones_before) begin
      $display("FAIL: %s: the next shot armed %0d captures and %0d completed", label, arms - arms_before,
               dones - dones_before);
      errors++;
    end
    check_record({label, ", record on the next shot's light"}, shot, flips_before);
    $display("%s: dropped, record on the light of the next shot %0d, acknowledged", label, shot);
    first_after_reset = 1;
    normal_capture($sformatf("first capture after the %s", label));
  endtask

  // Arm, then stop the DCO before the light. The core's timeout drops the capture, the record waits
  // and is written on the same shot's light once the DCO runs again.
  task automatic dco_stop_trial(input int k);
    string label;
    int    flips_before;
    int    writes_before;
    int    dones_before;
    int    shot;
    label = $sformatf("DCO stopped %0d core cycles after the arm", k);
    mon_delay = 10'(((($random(seed) % 6) + 6) % 6));
    dones_before = dones;
    fire_shot();
    shot = shots;
    repeat (k) @(posedge core_clk);
    flips_before  = flip_count;
    writes_before = port_a_writes;
    dco_run = 0;
    repeat (8300) @(posedge core_clk);
    if (drop_cycle - arm_cycle < 8190 || drop_cycle - arm_cycle > 8196 || drop_cycle < arm_cycle) begin
      $display("FAIL: %s: timeout drop %0d cycles after the arm", label, drop_cycle - arm_cycle);
      errors++;
    end
    if (flip_count != flips_before || port_a_writes != writes_before || !capture_outstanding) begin
      $display("FAIL: %s: %0d flips, %0d port A writes and the capture %0s before the DCO restarted", label,
               flip_count - flips_before, port_a_writes - writes_before,
               capture_outstanding ? "outstanding" : "acknowledged");
      errors++;
    end
    dco_run = 1;
    wait_closed(label, 4000);
    if (dones != dones_before) begin
      $display("FAIL: %s: capture_done after the timeout", label);
      errors++;
    end
    check_record({label, ", record after the restart"}, shot, flips_before);
    $display("%s: dropped %0d cycles after the arm, record on the light of shot %0d after the restart", label,
             drop_cycle - arm_cycle, shot);
    first_after_reset = 1;
    normal_capture($sformatf("first capture after the %s", label));
  endtask

  // Arm, then k core cycles later a CSR MON_CLK reset for one frame while the MON side waits for the
  // light. The acknowledge follows at once and nothing is written.
  task automatic mon_reset_trial(input int k);
    string label;
    int    writes_before;
    int    drops_before;
    int    dones_before;
    real   reset_time;
    label = $sformatf("MON_CLK reset %0d core cycles after the arm", k);
    mon_delay = 10'(((($random(seed) % 6) + 6) % 6));
    drops_before = drops;
    dones_before = dones;
    fire_shot();
    repeat (k) @(posedge core_clk);
    if (u_mon.capture_state_q != 2'd3 || !capture_outstanding) begin
      $display("FAIL: %s: the MON side is not waiting for the light", label);
      errors++;
    end
    writes_before = port_a_writes;
    csr_mon_reset <= 1'b1;
    @(posedge core_clk);
    reset_time = $realtime;
    repeat (FRAME_CYCLES) @(posedge core_clk);
    if (capture_outstanding || ack_time < reset_time || ack_time - reset_time > ACK_LIMIT) begin
      $display("FAIL: %s: no acknowledge within %0.1f ns of the reset", label, ACK_LIMIT);
      errors++;
    end
    csr_mon_reset <= 1'b0;
    wait (mon_ready);
    repeat (50) @(posedge core_clk);
    if (drops != drops_before + 1 || dones != dones_before || port_a_writes != writes_before) begin
      $display("FAIL: %s: %0d drops, %0d capture_done, %0d port A writes", label, drops - drops_before,
               dones - dones_before, port_a_writes - writes_before);
      errors++;
    end
    $display("%s: dropped, acknowledged %0.1f ns after the reset, nothing written", label, ack_time - reset_time);
    first_after_reset = 1;
    normal_capture($sformatf("first capture after the %s", label));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    repeat (6) @(posedge mon_clk);
    rst_n = 1'b1;
    wait (mon_ready && fifo_ready);
    repeat (50) @(posedge core_clk);
    first_after_reset = 1;
    normal_capture("first capture after the chip reset");
    for (int i = 0; i < 3; i++) normal_capture($sformatf("capture %0d", i + 2));

    // The extra capture puts the toggle high for the next resets, so that a toggle which took the
    // CSR DCO reset would flip.
    lost_light_trial(1'b0, 8);
    normal_capture("capture 5");
    if (light_toggle !== 1'b1) begin
      $display("FAIL: light toggle low before the second DCO reset");
      errors++;
    end
    lost_light_trial(1'b0, 50);
    lost_light_trial(1'b1, 30);
    dco_stop_trial(20);
    mon_reset_trial(12);
    mon_reset_trial(60);

    // chip reset while the MON side waits for the light
    fire_shot();
    repeat (30) @(posedge core_clk);
    if (u_mon.capture_state_q != 2'd3) begin
      $display("FAIL: chip reset: the MON side is not waiting for the light");
      errors++;
    end
    rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    wait (mon_ready && fifo_ready);
    repeat (50) @(posedge core_clk);
    first_after_reset = 1;
    normal_capture("first capture after a chip reset that met the wait for the light");

    repeat (100) @(posedge core_clk);
    $display("LIGHT %0d shots, %0d flips, %0d arms, %0d capture_done, %0d drops; %0d rising-first and %0d falling-first records",
             shots, flip_count, arms, dones, drops, rising_first, falling_first);
    $display("MARKERS %0d flagged samples: %0d rising, %0d falling", markers, marker_rising, marker_falling);
    if (rising_first == 0 || falling_first == 0) begin
      $display("FAIL: light_tb saw one record phase only");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: light_tb");
    end else begin
      $display("FAIL: light_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: light_tb time-out");
    $finish;
  end

endmodule
