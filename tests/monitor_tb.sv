// Monitor unit bench: DDR capture, monitor FIFO, markers, capture handshake, light alignment, drops and port B reads
`timescale 1ns / 1ps

module monitor_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real MON_PERIOD = 20.0;

  // The light of a shot's sample 0 reaches the monitor about 32 DCO cycles and the FIR pipeline
  // after the shot start.
  localparam real LIGHT_DELAY = 700.0;

  // Two times closer than this are the same edge.
  localparam real TIE = 0.0005;
  localparam int  EDGE_RING = 16384;

  logic        core_clk = 1'b0;
  logic        mon_clk = 1'b0;
  logic        mon_run = 1'b1;
  logic        rst_n = 1'b0;
  logic        csr_core_reset = 1'b0;
  logic        csr_dco_reset = 1'b0;
  logic        csr_mon_reset = 1'b0;
  logic        lms_en = 1'b0;
  logic        commit_pending = 1'b0;
  logic [9:0]  mon_delay = '0;
  logic        shot_start = 1'b0;
  logic        lms_busy = 1'b0;
  logic [11:0] mon_d = '0;
  logic        cap_req = 1'b0;
  logic        cap_sel = 1'b0;
  logic [8:0]  cap_addr = '0;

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
  logic [31:0] drv_word = '0;
  logic        light_toggle = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // MON_CLK, 50% duty unless +duty=<percent high> is given
  real mon_high = MON_PERIOD / 2;
  real mon_low = MON_PERIOD / 2;

  initial begin
    int duty;
    if ($value$plusargs("duty=%d", duty)) begin
      mon_high = MON_PERIOD * duty / 100.0;
      mon_low  = MON_PERIOD - mon_high;
    end
    forever begin
      #(mon_clk ? mon_high : mon_low);
      if (mon_run) begin
        mon_clk = ~mon_clk;
      end
    end
  end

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

  monitor dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .mon_clk             (mon_clk),
    .mon_rst_n           (mon_rst_n),
    .mon_chip_rst_n      (mon_chip_rst_n),
    .mon_d               (mon_d),
    .light_toggle        (light_toggle),
    .csr_core_reset      (csr_core_reset),
    .csr_dco_reset       (csr_dco_reset),
    .csr_mon_reset       (csr_mon_reset),
    .lms_en              (lms_en),
    .commit_pending      (commit_pending),
    .mon_delay           (mon_delay),
    .shot_start          (shot_start),
    .lms_busy            (lms_busy),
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

  int errors = 0;

  // ADC: the sample for each clock edge is the running edge count, set up 5 ns ahead of the edge.
  // Edge 1 is a rising edge, so odd samples are rising-edge samples.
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

  // First edge at or after t, -1 if none has come yet
  function automatic int edge_from(input real t);
    int n;
    n = edge_count;
    if (edge_time[n % EDGE_RING] < t - TIE) begin
      return -1;
    end
    while (n > 1 && edge_time[(n - 1) % EDGE_RING] >= t - TIE) begin
      n--;
    end
    return n;
  endfunction

  function automatic bit on_edge(input real t);
    int n;
    n = edge_from(t);
    return n > 0 && edge_time[n % EDGE_RING] - t < TIE;
  endfunction

  // Light toggle from the DCO side
  // Each shot flips it LIGHT_DELAY and a varying fraction of a MON_CLK cycle after its start. With
  // light_auto low the sweeps below place the flips themselves.
  bit  light_auto = 1;
  int  light_shots = 0;
  int  flip_count = 0;
  real flip_time [8];

  task automatic flip_light();
    light_toggle = ~light_toggle;
    flip_time[flip_count % 8] = $realtime;
    flip_count++;
  endtask

  // The same flip after every flop has sampled in this time step, as when a flop on an edge
  // resolves to the old value
  task automatic flip_light_late();
    light_toggle <= ~light_toggle;
    flip_time[flip_count % 8] = $realtime;
    flip_count++;
  endtask

  always @(posedge core_clk) begin
    if (shot_start && light_auto) begin
      light_shots++;
      fork
        begin
          #(LIGHT_DELAY + 0.1 * ((light_shots * 37) % 200));
          flip_light();
        end
      join_none
    end
  end

  // Drive capture port as the engine answers it: data one cycle after the read
  logic       drv_read_q;
  logic [8:0] drv_addr_q;

  always @(posedge core_clk) begin
    drv_read_q <= drv_read;
    drv_addr_q <= drv_read_addr;
    if (drv_read_q) begin
      drv_word <= {16'hD00D, 7'd0, drv_addr_q};
    end
  end

  // Markers
  // Each flip of the light flags one sample, the first taken after the flip on either edge. A flip
  // exactly on an edge may be seen one sample later. A flip seen while the MON side warms up after
  // its release flags the first sample pushed, and a flip that a MON_CLK reset meets may be lost.
  int  first_pushed = 0;
  int  markers = 0;
  int  marker_rising = 0;
  int  marker_falling = 0;
  bit  marker_owed = 0;
  bit  marker_may_drop = 0;
  int  marker_flip = -1;

  always @(posedge mon_rst_n) first_pushed = edge_count + 2;

  always @(negedge mon_rst_n) begin
    if (marker_owed) marker_may_drop = 1;
  end

  always @(light_toggle) begin
    if (marker_owed && !marker_may_drop) begin
      $display("FAIL: the light of flip %0d has no flagged entry", flip_count - 2);
      errors++;
    end
    marker_owed     = 1;
    marker_may_drop = !mon_rst_n;
  end

  task automatic check_marker(input logic [1:0] marker, input logic [11:0] first, input logic [11:0] second);
    logic [11:0] sample;
    int          flagged;
    int          expected;
    real         flip_at;
    markers++;
    if (marker == 2'b11) begin
      $display("FAIL: entry {%03x, %03x} flags both samples, at %0t", second, first, $time);
      errors++;
    end
    sample  = marker[0] ? first : second;
    flagged = edge_count - ((edge_count - int'(sample)) % 4096 + 4096) % 4096;
    if (flagged % 2 == 1) marker_rising++;
    else marker_falling++;
    if (!marker_owed) begin
      $display("FAIL: flagged entry {%03x, %03x} without a shot's light, at %0t", second, first, $time);
      errors++;
      return;
    end
    marker_owed = 0;
    marker_flip = flip_count - 1;
    flip_at     = flip_time[marker_flip % 8];
    expected    = edge_from(flip_at);
    if (expected < first_pushed) expected = first_pushed;
    if (flagged != expected && !(flagged == expected + 1 && on_edge(flip_at))) begin
      $display("FAIL: flagged sample %03x (%s) %0.3f ns after the light, expected the %s sample %03x, at %0t",
               sample, edge_name(flagged), edge_time[flagged % EDGE_RING] - flip_at, edge_name(expected),
               12'(expected), $time);
      errors++;
    end
  endtask

  // FIFO stream: pairs in time order with no gap, except across a MON reset
  logic        stream_fresh = 1'b1;
  logic [11:0] last_second;
  int          entries = 0;
  logic [11:0] marker_first;

  always @(posedge core_clk) begin
    if (!mon_ready) begin
      stream_fresh = 1'b1;
    end
    if (mon_valid) begin
      entries++;
      if (mon_second !== 12'(mon_first + 1)) begin
        $display("FAIL: entry {%03x, %03x} is not one rising and the next falling sample", mon_second, mon_first);
        errors++;
      end
      if (!stream_fresh && mon_first !== 12'(last_second + 1)) begin
        $display("FAIL: stream gap, %03x after %03x at %0t", mon_first, last_second, $time);
        errors++;
      end
      stream_fresh = 1'b0;
      last_second  = mon_second;
      if (mon_marker != 2'b00) begin
        check_marker(mon_marker, mon_first, mon_second);
        marker_first = mon_marker[0] ? mon_first : mon_second;
      end
    end
  end

  // Port A snoop and record check
  // Word 0 must start with the first sample taken at least (C + 1) MON_CLK periods after the latest
  // light flip, rising or falling, and each word pairs that sample and the next with the earlier one
  // in the low half. A flip exactly on an edge may be seen one sample later. Every later word follows
  // on at the next address.
  logic [31:0] shadow [512];
  int          port_a_writes = 0;
  int          record_delay = 0;
  int          record_first = 0;
  int          record_writes = 0;
  int          record_flip = -1;
  int          record_extra = 0;
  real         record_after = 0.0;
  bit          record_ok = 0;

  always @(posedge core_clk) begin
    if (capture_arm) begin
      record_delay = mon_delay;
    end
  end

  task automatic start_record(input logic [31:0] word);
    int  low;
    int  expected;
    real latency;
    int  flip;
    record_ok     = 1;
    record_writes = 1;
    record_flip   = -1;
    record_extra  = 0;
    latency       = MON_PERIOD * (record_delay + 1);
    low           = edge_count - ((edge_count - int'(word[11:0])) % 4096 + 4096) % 4096;
    record_first  = low;
    if (word[27:16] !== 12'(word[11:0] + 1) || word[31:28] !== 4'd0 || word[15:12] !== 4'd0) begin
      $display("FAIL: record word 0 = %08x is not two consecutive samples, earlier one low, at %0t", word, $time);
      errors++;
      record_ok = 0;
      return;
    end
    flip = -1;
    for (int i = flip_count - 1; i >= 0 && i >= flip_count - 8; i--) begin
      if (flip_time[i % 8] + latency <= edge_time[low % EDGE_RING] + TIE) begin
        flip = i;
        break;
      end
    end
    if (flip < 0) begin
      $display("FAIL: record from the %s sample %03x with no light at least %0.3f ns before it (C=%0d), at %0t",
               edge_name(low), word[11:0], latency, record_delay, $time);
      errors++;
      record_ok = 0;
      return;
    end
    record_flip  = flip;
    record_after = edge_time[low % EDGE_RING] - flip_time[flip % 8];
    expected     = edge_from(flip_time[flip % 8] + latency);
    record_extra = low - expected;
    if (record_extra != 0 && !(record_extra == 1 && on_edge(flip_time[flip % 8]))) begin
      $display("FAIL: record from the %s sample %03x, %0.3f ns after the light, expected the %s sample %03x (C=%0d), at %0t",
               edge_name(low), word[11:0], record_after, edge_name(expected), 12'(expected), record_delay, $time);
      errors++;
      record_ok = 0;
    end
  endtask

  always @(posedge mon_clk) begin
    logic [31:0] expected;
    if (dut.u_moncap.a_men && dut.u_moncap.a_wen) begin
      shadow[dut.u_moncap.a_addr] = dut.u_moncap.a_din;
      port_a_writes++;
      if (dut.u_moncap.a_addr == 9'd0) begin
        start_record(dut.u_moncap.a_din);
      end else begin
        expected = {4'd0, 12'(record_first + 2 * record_writes + 1), 4'd0, 12'(record_first + 2 * record_writes)};
        if (dut.u_moncap.a_addr != 9'(record_writes) || dut.u_moncap.a_din !== expected) begin
          if (record_ok) begin
            $display("FAIL: record word %0d = %08x at address %0d, expected %08x, at %0t", record_writes,
                     dut.u_moncap.a_din, dut.u_moncap.a_addr, expected, $time);
            errors++;
          end
          record_ok = 0;
        end
        record_writes++;
      end
    end
  end

  int arms = 0;
  int dones = 0;
  int drops = 0;
  int core_cycle = 0;
  int arm_cycle = 0;
  int drop_cycle = 0;

  // the core edge that issues an arm, and the flips before it
  real arm_time = 0.0;
  int  arm_flips = 0;

  always @(posedge core_clk) begin
    if (dut.arm) begin
      arm_time  = $realtime;
      arm_flips = flip_count;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (capture_arm) begin
      arms++;
      arm_cycle = core_cycle;
    end
    if (capture_done) dones++;
    if (capture_dropped_evt) begin
      drops++;
      drop_cycle = core_cycle;
    end
  end

  // Gray pointers, at most one bit per edge of the own clock
  // Each edge is judged one edge later from the values seen before both edges. A larger step is
  // allowed only from an edge where the pointer or the synchroniser receiving it was in reset. The
  // read pointer's clear under fifo_hold is such a step, since csr_mon_reset holds the MON side.
  function automatic int bits_changed(input logic [3:0] earlier, input logic [3:0] later);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      count += int'(earlier[i] !== later[i]);
    end
    return count;
  endfunction

  task automatic gray_step(input string name, input logic [3:0] earlier, input logic [3:0] later, input bit judged);
    int count;
    count = bits_changed(earlier, later);
    if (judged && count > 1) begin
      $display("FAIL: monitor FIFO %s Gray pointer stepped %b to %b, %0d bits in one edge, at %0t", name, earlier,
               later, count, $time);
      errors++;
    end
  endtask

  logic [3:0] wr_gray_seen = '0;
  bit         wr_gray_judged = 0;
  int         wr_gray_steps = 0;
  logic [3:0] rd_gray_seen = '0;
  bit         rd_gray_judged = 0;
  int         rd_gray_steps = 0;

  always @(negedge mon_rst_n) wr_gray_judged = 0;
  always @(negedge core_rst_n) rd_gray_judged = 0;

  always @(posedge mon_clk) begin
    gray_step("write", wr_gray_seen, dut.wr_gray_q, wr_gray_judged);
    wr_gray_steps += int'(wr_gray_judged && dut.wr_gray_q !== wr_gray_seen);
    wr_gray_seen   = dut.wr_gray_q;
    wr_gray_judged = mon_rst_n && core_rst_n;
  end

  always @(posedge core_clk) begin
    gray_step("read", rd_gray_seen, dut.rd_gray_q, rd_gray_judged);
    rd_gray_steps += int'(rd_gray_judged && dut.rd_gray_q !== rd_gray_seen);
    rd_gray_seen   = dut.rd_gray_q;
    rd_gray_judged = core_rst_n && mon_rst_n;
  end

  // One-hot read select against the binary read pointer
  int select_checks = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      select_checks++;
      if (dut.rd_select_q !== 8'(1 << dut.rd_bin_q[2:0])) begin
        $display("FAIL: monitor FIFO read select %b does not decode rd_bin_q %0d, at %0t", dut.rd_select_q,
                 dut.rd_bin_q[2:0], $time);
        errors++;
      end
    end
  end

  // Held arm delay: arm_delay_q and arm_req_q move only at an arm, when arm_req_q equals the
  // synchronised acknowledge, so no capture is outstanding
  logic [9:0] arm_delay_seen = '0;
  logic       arm_req_seen = 1'b0;
  logic       arm_ack_seen = 1'b0;
  bit         arm_judged = 0;
  int         arm_delay_moves = 0;

  always @(negedge core_rst_n) arm_judged = 0;

  always @(posedge core_clk) begin
    if (arm_judged && arm_req_seen !== arm_ack_seen) begin
      if (dut.arm_delay_q !== arm_delay_seen) begin
        $display("FAIL: arm_delay_q moved %0d to %0d with a capture outstanding (arm_req_q %b, ack_core %b), at %0t",
                 arm_delay_seen, dut.arm_delay_q, arm_req_seen, arm_ack_seen, $time);
        errors++;
      end
      if (dut.arm_req_q !== arm_req_seen) begin
        $display("FAIL: arm_req_q flipped with a capture outstanding, at %0t", $time);
        errors++;
      end
    end
    arm_delay_moves += int'(arm_judged && dut.arm_delay_q !== arm_delay_seen);
    arm_delay_seen = dut.arm_delay_q;
    arm_req_seen   = dut.arm_req_q;
    arm_ack_seen   = dut.ack_core;
    arm_judged     = core_rst_n;
  end

  // +break_gray=1 flips three bits of each FIFO pointer across one edge of its own clock. The window
  // opens after an edge of the receiving clock and closes before its next edge, and it is placed
  // where the bad value changes nothing on the own side (no full match, no pop), so only the Gray
  // checks fail. +break_arm=1 changes arm_delay_q for one core cycle while the capture it armed is
  // being written. +break_select=1 moves the read select to the next entry for one core cycle in
  // which nothing is popped, so only the select check fails.
  real        mon_rise = 0.0;
  logic [3:0] bad_gray;
  logic [3:0] good_gray;
  logic [3:0] full_match;
  logic [9:0] arm_delay_kept;
  logic [7:0] select_kept;

  always @(posedge mon_clk) mon_rise = $realtime;

  initial begin
    int break_gray;
    if (!$value$plusargs("break_gray=%d", break_gray)) begin
      break_gray = 0;
    end
    if (break_gray != 0) begin
      wait (entries > 100);

      forever begin
        @(posedge core_clk);
        if (mon_rise + 20.0 - $realtime > 1.0 && mon_rise + 20.0 - $realtime < 7.0) break;
      end
      #0.5;
      full_match = {~dut.rd_gray_mon[3:2], dut.rd_gray_mon[1:0]};
      bad_gray   = dut.wr_gray_q ^ 4'b0111;
      if (bad_gray == full_match) begin
        bad_gray = dut.wr_gray_q ^ 4'b1110;
      end
      force dut.wr_gray_q = bad_gray;
      @(posedge mon_clk);
      #0.5;
      good_gray = dut.wr_bin_q ^ (dut.wr_bin_q >> 1);
      force dut.wr_gray_q = good_gray;
      release dut.wr_gray_q;

      forever begin
        @(posedge mon_clk);
        #0.5;
        if (mon_valid) break;
      end
      bad_gray = dut.rd_gray_q ^ 4'b1011;
      force dut.rd_gray_q = bad_gray;
      @(posedge core_clk);
      #0.5;
      good_gray = dut.rd_bin_q ^ (dut.rd_bin_q >> 1);
      force dut.rd_gray_q = good_gray;
      release dut.rd_gray_q;
    end
  end

  initial begin
    int break_arm;
    if (!$value$plusargs("break_arm=%d", break_arm)) begin
      break_arm = 0;
    end
    if (break_arm != 0) begin
      wait (dut.capture_state_q == 2'd2);
      @(negedge core_clk);
      arm_delay_kept = dut.arm_delay_q;
      force dut.arm_delay_q = ~arm_delay_kept;
      @(negedge core_clk);
      force dut.arm_delay_q = arm_delay_kept;
      release dut.arm_delay_q;
    end
  end

  initial begin
    int break_select;
    if (!$value$plusargs("break_select=%d", break_select)) begin
      break_select = 0;
    end
    if (break_select != 0) begin
      wait (entries > 200);
      forever begin
        @(negedge core_clk);
        if (mon_valid) break;
      end
      select_kept = dut.rd_select_q;
      force dut.rd_select_q = {select_kept[6:0], select_kept[7]};
      @(posedge core_clk);
      #0.5;
      force dut.rd_select_q = select_kept;
      release dut.rd_select_q;
    end
  end

  // +break_phase=1 forces fall_first_q low through the first falling-first record. +break_ref=1 holds
  // light_ref_q from the first shot, which arms nothing, until the next capture waits for its light,
  // so that capture starts on the stale flip.
  initial begin
    int break_phase;
    if (!$value$plusargs("break_phase=%d", break_phase)) begin
      break_phase = 0;
    end
    if (break_phase != 0) begin
      wait (dut.fall_first_q === 1'b1 && (dut.capture_state_q == 2'd1 || dut.capture_state_q == 2'd2));
      force dut.fall_first_q = 1'b0;
      wait (dut.capture_state_q == 2'd0);
      release dut.fall_first_q;
      $display("planted: fall_first_q low through one falling-first record");
    end
  end

  logic ref_kept;

  initial begin
    int break_ref;
    if (!$value$plusargs("break_ref=%d", break_ref)) begin
      break_ref = 0;
    end
    if (break_ref != 0) begin
      wait (shot_start);
      ref_kept = dut.light_ref_q;
      force dut.light_ref_q = ref_kept;
      wait (dut.capture_state_q == 2'd3);
      @(posedge mon_clk);
      #1;
      release dut.light_ref_q;
      $display("planted: light_ref_q held from the first shot to the next capture's wait");
    end
  end

  // +break_marker=1 moves the flag of one flip to the other sample of its entry.
  initial begin
    int break_marker;
    if (!$value$plusargs("break_marker=%d", break_marker)) begin
      break_marker = 0;
    end
    if (break_marker != 0) begin
      wait (markers >= 3);
      @(posedge dut.marker_event);
      #0.1;
      force dut.entry_marker = {dut.entry_marker[0], dut.entry_marker[1]};
      @(posedge mon_clk);
      #1;
      release dut.entry_marker;
      $display("planted: flag of flip %0d moved to the other sample of its entry", flip_count - 1);
    end
  end

  int shots = 0;

  task automatic fire_shot();
    shots++;
    @(posedge core_clk);
    shot_start <= 1'b1;
    @(posedge core_clk);
    shot_start <= 1'b0;
  endtask

  task automatic host_read(input logic sel, input logic [8:0] addr, output logic refused,
                           output logic [31:0] data);
    int waited;
    @(posedge core_clk);
    cap_req  <= 1'b1;
    cap_sel  <= sel;
    cap_addr <= addr;
    @(posedge core_clk);
    cap_req <= 1'b0;
    waited = 1;
    while (!cap_done) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited > 8) begin
      $display("FAIL: host read answered after %0d cycles", waited);
      errors++;
    end
    refused = cap_refused;
    data    = cap_rdata;
  endtask

  task automatic wait_outstanding_clear(input int limit);
    int n;
    n = 0;
    while (capture_outstanding && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (capture_outstanding) begin
      $display("FAIL: capture still outstanding after %0d cycles", limit);
      errors++;
    end
  endtask

  // Full capture check: 512 words written, read back on port B, each equal to the record that port A
  // wrote, and that record aligned to the first light after the arm
  task automatic check_capture(input int delay);
    logic        refused;
    logic [31:0] data;
    int          bad;
    bad = 0;
    if (!record_ok || record_flip != arm_flips || record_writes != 512) begin
      $display("FAIL: capture with C=%0d: record on flip %0d, first light after the arm is flip %0d, %0d words%s",
               delay, record_flip, arm_flips, record_writes, record_ok ? "" : ", record check failed");
      errors++;
    end
    for (int j = 0; j < 512; j++) begin
      host_read(1'b1, 9'(j), refused, data);
      if (refused || data !== shadow[j]
          || data !== {4'd0, 12'(record_first + 2 * j + 1), 4'd0, 12'(record_first + 2 * j)}) begin
        if (bad < 4) begin
          $display("FAIL: capture word %0d = %08x (refused %0d), expected %03x/%03x", j, data, refused,
                   12'(record_first + 2 * j + 1), 12'(record_first + 2 * j));
        end
        bad++;
      end
    end
    if (bad != 0) begin
      errors++;
    end else begin
      $display("capture with C=%0d ok: word 0 starts with the %s sample %0.3f ns after the light", delay,
               edge_name(record_first), record_after);
    end
  endtask

  // One complete armed capture; returns the flagged entry's first sample
  task automatic armed_capture(input int delay, output logic [11:0] flagged);
    int arms_before;
    int dones_before;
    int markers_before;
    int writes_before;
    arms_before    = arms;
    dones_before   = dones;
    markers_before = markers;
    writes_before  = port_a_writes;
    mon_delay      <= 10'(delay);
    fire_shot();
    while (markers == markers_before) begin
      @(posedge core_clk);
    end
    flagged = marker_first;
    if (arms != arms_before + 1 || !capture_outstanding) begin
      $display("FAIL: shot with the engine idle did not arm");
      errors++;
    end
    wait_outstanding_clear(8000);
    @(posedge core_clk);
    if (dones != dones_before + 1) begin
      $display("FAIL: capture finished without capture_done");
      errors++;
    end
    if (port_a_writes - writes_before != 512) begin
      $display("FAIL: %0d port A writes for one capture", port_a_writes - writes_before);
      errors++;
    end
  endtask

  // Light sweep capture: arm with the given C, then flip the light offset ns after a rising edge of
  // MON_CLK once the MON side waits for it. A negative offset lands before that edge.
  int  sweep_extra = 0;
  real sweep_after = 0.0;

  task automatic light_capture(input int delay, input real offset, input bit late = 0);
    int arms_before;
    int dones_before;
    int writes_before;
    int flip;
    arms_before   = arms;
    dones_before  = dones;
    writes_before = port_a_writes;
    mon_delay     <= 10'(delay);
    fire_shot();
    repeat (20) @(posedge core_clk);
    @(posedge mon_clk);
    #(MON_PERIOD + offset);
    flip = flip_count;
    if (late) flip_light_late();
    else flip_light();
    wait_outstanding_clear(2000 + 3 * delay);
    @(posedge core_clk);
    if (arms != arms_before + 1 || dones != dones_before + 1 || port_a_writes - writes_before != 512
        || record_flip != flip || !record_ok) begin
      $display("FAIL: light %0.3f ns after a rising edge, C=%0d: %0d arms, %0d done, %0d port A writes, record on flip %0d, expected %0d",
               offset, delay, arms - arms_before, dones - dones_before, port_a_writes - writes_before, record_flip, flip);
      errors++;
    end
    sweep_extra = record_extra;
    sweep_after = record_after;
  endtask

  // Flips stepped over one MON_CLK period in 0.5 ns steps with C taking the sweep's values in turn,
  // then a few ps either side of both edges for each C. First sample minus flip, less the C + 1
  // periods, must spread over no more than the longer half-cycle. Flips exactly on an edge may be
  // seen one sample later, so they come last and are reported apart.
  task automatic light_sweep(input int sweep);
    int    delays [3];
    int    near_ps [4];
    int    edge_ps [2];
    real   lowest [3];
    real   highest [3];
    int    rising [3];
    int    falling [3];
    int    flips [3];
    int    count;
    int    nears;
    real   longer;
    real   after;
    real   all_lowest;
    real   all_highest;
    string phase;
    string late;
    string seen;
    if (sweep == 1) begin
      delays = '{0, 0, 0};
      count  = 1;
      nears  = 4;
    end else begin
      delays = '{1, 2, 5};
      count  = 3;
      nears  = 2;
    end
    near_ps     = '{-1, 1, -3, 3};
    edge_ps[0]  = 0;
    edge_ps[1]  = int'(mon_high * 1000.0);
    longer      = mon_high > mon_low ? mon_high : mon_low;
    all_lowest  = 1.0e9;
    all_highest = -1.0e9;
    for (int k = 0; k < 3; k++) begin
      lowest[k]  = 1.0e9;
      highest[k] = -1.0e9;
      rising[k]  = 0;
      falling[k] = 0;
      flips[k]   = 0;
    end
    for (int p = 0; p < 40 + count * 2 * nears; p++) begin
      int d;
      int offset_ps;
      if (p < 40) begin
        d         = p % count;
        offset_ps = 500 * p;
        if (offset_ps == edge_ps[0] || offset_ps == edge_ps[1]) continue;
      end else begin
        d         = (p - 40) / (2 * nears);
        offset_ps = edge_ps[(p - 40) % 2] + near_ps[(p - 40) % (2 * nears) / 2];
      end
      light_capture(delays[d], offset_ps / 1000.0);
      after = sweep_after - MON_PERIOD * (delays[d] + 1);
      flips[d]++;
      if (sweep_after < lowest[d]) lowest[d] = sweep_after;
      if (sweep_after > highest[d]) highest[d] = sweep_after;
      if (after < all_lowest) all_lowest = after;
      if (after > all_highest) all_highest = after;
      if (record_first % 2 == 1) rising[d]++;
      else falling[d]++;
      if (sweep_extra != 0) begin
        $display("FAIL: light %0d ps after a rising edge, C=%0d, recorded one sample late", offset_ps, delays[d]);
        errors++;
      end
    end
    for (int k = 0; k < count; k++) begin
      $display("LIGHT C=%0d duty %0.0f/%0.0f: %0d flips, %0d rising-first and %0d falling-first records, first sample %0.3f to %0.3f ns after the flip, spread %0.3f ns",
               delays[k], 100.0 * mon_high / MON_PERIOD, 100.0 * mon_low / MON_PERIOD, flips[k], rising[k], falling[k],
               lowest[k], highest[k], highest[k] - lowest[k]);
      if (lowest[k] < MON_PERIOD * (delays[k] + 1) - TIE || highest[k] - lowest[k] > longer + TIE || rising[k] == 0
          || falling[k] == 0) begin
        $display("FAIL: LIGHT C=%0d first sample %0.3f to %0.3f ns after the flip, spread over %0.3f ns or one phase missing",
                 delays[k], lowest[k], highest[k], longer);
        errors++;
      end
    end
    $display("LIGHT latency (C + 1) x %0.3f ns + %0.3f ns, spread %0.3f ns, limit %0.3f ns (longer half-cycle)", MON_PERIOD,
             all_lowest, all_highest - all_lowest, longer);
    if (all_lowest < -TIE || all_highest - all_lowest > longer + TIE) begin
      $display("FAIL: LIGHT spread %0.3f ns over the longer half-cycle %0.3f ns", all_highest - all_lowest, longer);
      errors++;
    end
    for (int k = 0; k < count; k++) begin
      for (int i = 0; i < 4; i++) begin
        light_capture(delays[k], edge_ps[i % 2] / 1000.0, i / 2);
        phase = edge_name(record_first);
        late  = sweep_extra != 0 ? ", one sample late" : "";
        seen  = i / 2 ? "after" : "before";
        $display("LIGHT C=%0d flip exactly on the %s edge, sampled %s it: %s-first record, first sample %0.3f ns after the flip%s",
                 delays[k], edge_name(1 + i % 2), seen, phase, sweep_after, late);
      end
    end
  endtask

  // Light near the arm, C = 0. The MON side has taken the arm at the earliest on the first rising edge
  // after the core edge that issues it, and takes the toggle as the falling synchroniser shows it two
  // edges later. So a flip up to the high phase after the arm is always treated as old, and one more
  // than a period and the high phase after it is always the light the record waits for. A flip in
  // between may be either. When the first flip is taken as old, the next shot's flip starts the record.
  int near_first = 0;
  int near_second = 0;

  task automatic light_near_arm(input real after_arm);
    int  flip;
    int  dones_before;
    real after;
    bit  old_flip;
    bit  new_flip;
    dones_before = dones;
    mon_delay    <= 10'd0;
    @(posedge core_clk);
    shots++;
    shot_start <= 1'b1;
    flip = flip_count;
    fork
      begin
        #(CORE_PERIOD + after_arm);
        flip_light();
      end
      begin
        @(posedge core_clk);
        shot_start <= 1'b0;
      end
    join
    repeat (70) @(posedge core_clk);
    fire_shot();
    repeat (20) @(posedge core_clk);
    flip_light();
    wait_outstanding_clear(2500);
    @(posedge core_clk);
    after    = flip_time[flip % 8] - arm_time;
    old_flip = after <= mon_high + TIE;
    new_flip = after > MON_PERIOD + mon_high - TIE;
    if (dones != dones_before + 1 || !record_ok || record_writes != 512
        || !(record_flip == flip && !old_flip || record_flip == flip + 1 && !new_flip)) begin
      $display("FAIL: light %0.3f ns after the arm: record on flip %0d of %0d and %0d, record check %0s, %0d done",
               after, record_flip, flip, flip + 1, record_ok ? "passed" : "failed", dones - dones_before);
      errors++;
    end
    if (record_flip == flip) near_first++;
    else near_second++;
  endtask

  // Light across a MON_CLK release, flipped from 39 ns before the release edge to 41 ns after it. A
  // flip that the synchronisers show before the first pair is pushed is held as pending and flags
  // that pair's first sample, and one that they show while the MON side is held is lost.
  int pending_markers = 0;
  int lost_markers = 0;

  always @(posedge dut.marker_pending_q) begin
    if (mon_rst_n) pending_markers++;
  end

  task automatic light_across_release();
    int markers_before;
    light_auto = 0;
    for (int k = 0; k < 21; k++) begin
      markers_before = markers;
      csr_mon_reset = 1'b1;
      repeat (20) @(posedge core_clk);
      @(posedge mon_clk);
      #1;
      csr_mon_reset = 1'b0;
      #(4.0 * k);
      flip_light();
      repeat (60) @(posedge core_clk);
      if (markers == markers_before) lost_markers++;
    end
    light_auto = 1;
    $display("LIGHT across a MON_CLK release: %0d of 21 flips held as pending, %0d lost in the reset", pending_markers,
             lost_markers);
    if (pending_markers == 0 || lost_markers == 0) begin
      $display("FAIL: no flip across the MON_CLK release was %s", pending_markers == 0 ? "held as pending" : "lost");
      errors++;
    end
  endtask

  logic [11:0] flagged;
  logic        refused;
  logic [31:0] data;
  int          count_before;
  int          writes_before;
  int          drops_before;
  int          dones_before;

  // The light sweeps run on their own with +sweep=1 (C = 0) or +sweep=2 (C = 1, 2 and 5).
  int sweep = 0;

  initial begin
    void'($value$plusargs("sweep=%d", sweep));
    repeat (6) @(posedge mon_clk);
    rst_n = 1'b1;
    wait (mon_ready);
    repeat (200) @(posedge core_clk);
    if (entries < 80) begin
      $display("FAIL: only %0d FIFO entries in 200 core cycles", entries);
      errors++;
    end

    if (sweep != 0) begin
      lms_en     = 1'b1;
      light_auto = 0;
      light_sweep(sweep);
      light_auto = 1;
    end else begin
      release_checks();
    end

    repeat (40) @(posedge core_clk);
    if (markers != flip_count - lost_markers) begin
      $display("FAIL: %0d flagged entries for %0d flips of the light, %0d of them lost in a reset", markers, flip_count,
               lost_markers);
      errors++;
    end

    $display("MARKERS %0d flips of the light, %0d flagged samples: %0d rising, %0d falling", flip_count, markers,
             marker_rising, marker_falling);
    if (sweep != 0 && (marker_rising == 0 || marker_falling == 0)) begin
      $display("FAIL: the sweep flagged no %s sample", marker_rising == 0 ? "rising" : "falling");
      errors++;
    end
    $display("GRAY steps checked: write pointer %0d, read pointer %0d; arm_delay_q moves checked: %0d",
             wr_gray_steps, rd_gray_steps, arm_delay_moves);
    $display("read select checked on %0d core cycles", select_checks);
    if (errors == 0) begin
      $display("PASS: monitor_tb, %0d FIFO entries, %0d arms", entries, arms);
    end else begin
      $display("FAIL: monitor_tb, %0d errors", errors);
    end
    $finish;
  end

  task automatic release_checks();
    // marker only: no arm while adaptation is off, and its light passes before the next arm
    count_before = markers;
    fire_shot();
    repeat (120) @(posedge core_clk);
    if (markers != count_before + 1 || arms != 0 || capture_outstanding) begin
      $display("FAIL: shot with lms_en low: markers %0d arms %0d", markers - count_before, arms);
      errors++;
    end

    // normal capture, reads refused while outstanding, drive capture path
    lms_en = 1'b1;
    fork
      armed_capture(6, flagged);
      begin
        repeat (20) @(posedge core_clk);
        host_read(1'b1, 9'd3, refused, data);
        if (!refused || data !== 32'd0) begin
          $display("FAIL: monitor read during an outstanding capture not refused");
          errors++;
        end
        count_before = arms;
        fire_shot();
        repeat (4) @(posedge core_clk);
        if (arms != count_before) begin
          $display("FAIL: shot armed a second capture while one was outstanding");
          errors++;
        end
      end
    join
    check_capture(6);
    host_read(1'b0, 9'd77, refused, data);
    if (refused || data !== {16'hD00D, 7'd0, 9'd77}) begin
      $display("FAIL: drive capture read gave %08x refused %0d", data, refused);
      errors++;
    end
    armed_capture(0, flagged);
    check_capture(0);

    // engine busy or commit pending: no arm, and host reads refused while busy
    count_before = arms;
    lms_busy = 1'b1;
    fire_shot();
    host_read(1'b0, 9'd1, refused, data);
    if (!refused) begin
      $display("FAIL: drive capture read while the engine runs not refused");
      errors++;
    end
    lms_busy = 1'b0;

    // the flips of two shots come a shot length apart in the chip, and every flip flags its own sample
    repeat (120) @(posedge core_clk);
    commit_pending = 1'b1;
    fire_shot();
    commit_pending = 1'b0;
    repeat (4) @(posedge core_clk);
    if (arms != count_before || capture_outstanding) begin
      $display("FAIL: armed while busy or with a commit pending");
      errors++;
    end
    repeat (100) @(posedge core_clk);

    // MON_CLK domain reset during a capture
    drops_before  = drops;
    dones_before  = dones;
    mon_delay     = 10'd0;
    fire_shot();
    wait (port_a_writes > 0 && dut.u_moncap.a_addr == 9'd200);
    writes_before = port_a_writes;
    csr_mon_reset = 1'b1;
    repeat (20) @(posedge core_clk);
    if (drops != drops_before + 1) begin
      $display("FAIL: MON reset during a capture did not drop it");
      errors++;
    end
    wait_outstanding_clear(40);
    if (mon_ready) begin
      $display("FAIL: mon_ready high during a MON reset");
      errors++;
    end
    #3200;
    if (port_a_writes - writes_before > 2) begin
      $display("FAIL: %0d port A writes during a MON reset", port_a_writes - writes_before);
      errors++;
    end
    csr_mon_reset = 1'b0;
    wait (mon_ready);
    repeat (100) @(posedge core_clk);
    if (dones != dones_before) begin
      $display("FAIL: capture_done after a MON reset");
      errors++;
    end
    $display("MON reset during a capture: dropped, acknowledged at once, stream resumed");
    armed_capture(3, flagged);
    check_capture(3);

    // MON_CLK stopped in mid-capture: timeout drop, late acknowledge is not used
    drops_before = drops;
    dones_before = dones;
    mon_delay    = 10'd2;
    fire_shot();
    wait (port_a_writes > 0 && dut.u_moncap.a_addr == 9'd100);
    mon_run = 1'b0;
    repeat (8300) @(posedge core_clk);
    if (drops != drops_before + 1 || (drop_cycle - arm_cycle) < 8190 || (drop_cycle - arm_cycle) > 8196) begin
      $display("FAIL: timeout drop %0d cycles after the arm (drops %0d)", drop_cycle - arm_cycle,
               drops - drops_before);
      errors++;
    end else begin
      $display("MON_CLK stopped: capture dropped %0d cycles after the arm", drop_cycle - arm_cycle);
    end
    if (!capture_outstanding) begin
      $display("FAIL: dropped capture released before its acknowledge");
      errors++;
    end
    count_before = arms;
    fire_shot();
    repeat (4) @(posedge core_clk);
    if (arms != count_before) begin
      $display("FAIL: armed while a dropped capture waits for its acknowledge");
      errors++;
    end
    mon_run = 1'b1;
    wait_outstanding_clear(4000);
    repeat (4) @(posedge core_clk);
    if (dones != dones_before) begin
      $display("FAIL: late acknowledge started the engine");
      errors++;
    end

    // core datapath reset during a capture
    drops_before = drops;
    dones_before = dones;
    fire_shot();
    repeat (300) @(posedge core_clk);
    csr_core_reset = 1'b1;
    repeat (30) @(posedge core_clk);
    csr_core_reset = 1'b0;
    wait_outstanding_clear(4000);
    repeat (4) @(posedge core_clk);
    if (drops != drops_before + 1 || dones != dones_before) begin
      $display("FAIL: datapath reset during a capture: drops %0d dones %0d", drops - drops_before,
               dones - dones_before);
      errors++;
    end
    armed_capture(1, flagged);
    check_capture(1);
    light_across_release();

    // light with the longest wait, and light near the arm
    light_auto = 0;
    for (int i = 0; i < 2; i++) begin
      light_capture(1023, 5.0 + 10.0 * i);
      $display("LIGHT C=1023: %s-first record, first sample %0.3f ns after the flip", edge_name(record_first),
               sweep_after);
    end
    for (real after = -4.0; after < 50.0; after += (after > 0.0 && after < 32.0) ? 3.0 : 5.0) begin
      light_near_arm(after);
    end
    $display("LIGHT near the arm: %0d records on the first flip, %0d on the next shot's", near_first, near_second);
    if (near_first == 0 || near_second == 0) begin
      $display("FAIL: light near the arm never or always taken as old");
      errors++;
    end
    light_auto = 1;
  endtask

  initial begin
    #2ms;
    $display("FAIL: monitor_tb timed out");
    $finish;
  end

endmodule
