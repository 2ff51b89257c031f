// Monitor unit testbench: datapath and MON_CLK resets stepped over the capture handshake, the wait for
// the light, the marker and arm toggles and the monitor FIFO pointers
`timescale 1ns / 1ps

module monitor_reset_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real MON_HALF = 10.0;

  // The light of a shot's sample 0 reaches the monitor about 32 DCO cycles and the FIR pipeline
  // after the shot start.
  localparam real LIGHT_DELAY = 700.0;
  localparam real TIE = 0.0005;
  localparam int  EDGE_RING = 16384;

  // One SPI frame at 20 MHz (64 SCK periods, 3.2 us) is the shortest CSR reset, 369 core cycles.
  localparam int  FRAME_CYCLES = 369;

  // 3 MON_CLK cycles and 3 core cycles from the reset to the acknowledge seen in the core
  localparam real ACK_LIMIT = 3 * 2.0 * MON_HALF + 3 * 8.696 + 0.1;

  // clocks
  int  seed = 1;
  real mon_start = 0.0;

  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    mon_start = 0.001 * ((($random(seed) % 19997) + 19997) % 19997);
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(mon_start);
    forever #(MON_HALF) mon_clk = ~mon_clk;
  end

  // clocks and resets as the chip builds them
  logic rst_n = 1'b0;
  logic csr_core_reset = 1'b0;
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
    .dco             (1'b0),
    .mon_clk         (mon_clk),
    .spi_sck         (1'b0),
    .rst_n           (rst_n),
    .spi_cs_n        (1'b1),
    .test_mode       (1'b0),
    .csr_core_reset  (csr_core_reset),
    .csr_dco_reset   (1'b0),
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

  logic        lms_en = 1'b0;
  logic [9:0]  mon_delay = '0;
  logic        shot_start = 1'b0;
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
  logic        light_toggle = 1'b0;

  monitor dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .mon_clk             (mon_domain_clk),
    .mon_rst_n           (mon_rst_n),
    .mon_chip_rst_n      (mon_chip_rst_n),
    .mon_d               (mon_d),
    .light_toggle        (light_toggle),
    .csr_core_reset      (csr_core_reset),
    .csr_dco_reset       (1'b0),
    .csr_mon_reset       (csr_mon_reset),
    .lms_en              (lms_en),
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

  // ADC: the sample taken on MON_CLK edge n is n, and edge 1 is a rising edge
  int  edge_count = 0;
  int  release_edge = 0;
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

  // Light toggle from the DCO side
  // Each shot flips it LIGHT_DELAY and a varying fraction of a MON_CLK cycle after its start, unless a
  // datapath reset clears the FIR pipeline or the DAC FIFO before its sample 0 is read.
  int  light_shots = 0;
  int  flip_count = 0;
  int  lost_flips = 0;
  real flip_time [8];
  real core_reset_time = -1.0;

  always @(posedge csr_core_reset) core_reset_time = $realtime;

  always @(posedge core_clk) begin
    if (shot_start) begin
      light_shots++;
      fork
        begin
          #(LIGHT_DELAY + 0.1 * ((light_shots * 37) % 200));
          if (csr_core_reset || core_reset_time > $realtime - LIGHT_DELAY - 20.0) begin
            lost_flips++;
          end else begin
            light_toggle = ~light_toggle;
            flip_time[flip_count % 8] = $realtime;
            flip_count++;
          end
        end
      join_none
    end
  end

  always @(posedge mon_rst_n) release_edge = edge_count;

  // error reporting, the first five of each check
  typedef enum {
    ACK_SPURIOUS, ACK_LATE, OUTCOME, DONE_AFTER_RESET, DROP_WITHOUT_RESET, WRITE_NO_ARM,
    WRITE_AFTER_RESET, CAPTURE_DATA, CAPTURE_LENGTH, CAPTURE_START, MARKER_SPURIOUS, MARKER_LOST,
    PAIR, STREAM_GAP, STREAM_STALE, STREAM_IN_RESET, RELEASE, GRAY_WRITE, GRAY_READ, STREAM_RESUME,
    CAPTURE_LIGHT, LIGHT_COVERAGE, MARKER_PLACE
  } check_t;

  int errors = 0;
  int shown [24];

  initial begin
    for (int i = 0; i < 24; i++) shown[i] = 0;
  end

  task automatic fail(input check_t check, input string message);
    errors++;
    shown[check]++;
    if (shown[check] <= 5) begin
      $display("FAIL t=%0t: %s", $time, message);
    end
  endtask

  // Capture handshake in the core
  // Every arm gets exactly one acknowledge and exactly one of capture_done and a drop. A capture
  // that met a reset is dropped, and after a MON_CLK reset its acknowledge comes within ACK_LIMIT.
  bit  arm_open = 0;
  bit  arm_met_reset = 0;
  bit  arm_met_mon_reset = 0;
  real arm_time = 0.0;
  real mon_set_time = 0.0;
  int  arms = 0;
  int  acks = 0;
  int  arm_dones = 0;
  int  arm_drops = 0;
  int  arm_writes = 0;
  int  arm_delay = 0;
  int  arm_flips = 0;
  int  word0_first = -1;
  int  drops = 0;
  real ack_latency_max = 0.0;

  always @(posedge csr_mon_reset) mon_set_time = $realtime;

  task automatic close_outcome(input string when);
    if (arms > 0 && arm_dones + arm_drops != 1) begin
      fail(OUTCOME, $sformatf("capture %0d ended with %0d capture_done and %0d drops, %s", arms, arm_dones,
                              arm_drops, when));
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (dut.arm) begin
        close_outcome("at the next arm");
        arms++;
        arm_open          = 1;
        arm_met_reset     = 0;
        arm_met_mon_reset = 0;
        arm_time          = $realtime;
        arm_dones         = 0;
        arm_drops         = 0;
        arm_writes        = 0;
        arm_delay         = mon_delay;
        arm_flips         = flip_count;
        word0_first       = -1;
      end
      if (arm_open && (csr_core_reset || csr_mon_reset || !dp_rst_n || !mon_ready)) begin
        arm_met_reset = 1;
      end
      if (arm_open && csr_mon_reset) begin
        arm_met_mon_reset = 1;
      end
      if (capture_done) begin
        arm_dones++;
        if (arm_met_reset) begin
          fail(DONE_AFTER_RESET, $sformatf("capture_done for capture %0d, which a reset met", arms));
        end
      end
      if (capture_dropped_evt) begin
        arm_drops++;
        drops++;
        if (!arm_met_reset) begin
          fail(DROP_WITHOUT_RESET, $sformatf("capture %0d dropped without a reset", arms));
        end
      end
      if (dut.ack_event) begin
        if (!arm_open) begin
          fail(ACK_SPURIOUS, $sformatf("acknowledge without an open arm, after %0d acknowledges", acks));
        end else begin
          acks++;
          arm_open = 0;
          if (arm_met_mon_reset) begin
            if ($realtime - (arm_time > mon_set_time ? arm_time : mon_set_time) > ack_latency_max) begin
              ack_latency_max = $realtime - (arm_time > mon_set_time ? arm_time : mon_set_time);
            end
            if ($realtime - (arm_time > mon_set_time ? arm_time : mon_set_time) > ACK_LIMIT) begin
              fail(ACK_LATE, $sformatf("capture %0d acknowledged %0.1f ns after the MON_CLK reset met it, limit %0.1f ns",
                                       arms, $realtime - (arm_time > mon_set_time ? arm_time : mon_set_time), ACK_LIMIT));
            end
          end else begin
            if (arm_writes != 512) begin
              fail(CAPTURE_LENGTH, $sformatf("capture %0d acknowledged after %0d port A writes", arms, arm_writes));
            end
          end
        end
      end
    end
  end

  // Record start against the light
  // Word 0 must start with the first sample, rising or falling, taken at least C + 1 MON_CLK periods
  // after the first flip of the light since the arm. A datapath reset can clear the flip of the arming
  // shot, and the record then waits for the next shot's.
  int  records_checked = 0;

  task automatic check_record_start(input logic [11:0] first);
    int  low;
    int  expected;
    int  flip;
    real latency;
    records_checked++;
    latency = 2.0 * MON_HALF * (arm_delay + 1);
    low     = edge_count - ((edge_count - int'(first)) % 4096 + 4096) % 4096;
    flip    = -1;
    for (int i = flip_count - 1; i >= 0 && i >= flip_count - 8; i--) begin
      if (flip_time[i % 8] + latency <= edge_time[low % EDGE_RING] + TIE) begin
        flip = i;
        break;
      end
    end
    if (flip < 0) begin
      fail(CAPTURE_START, $sformatf("capture %0d word 0 starts with the %s sample %03x with no light %0.1f ns before it",
                                    arms, edge_name(low), first, latency));
      return;
    end
    expected = edge_from(flip_time[flip % 8] + latency);
    if (low != expected) begin
      fail(CAPTURE_START, $sformatf("capture %0d word 0 starts with the %s sample %03x, %0.3f ns after its light, expected the %s sample %03x",
                                    arms, edge_name(low), first, edge_time[low % EDGE_RING] - flip_time[flip % 8],
                                    edge_name(expected), 12'(expected)));
    end
    if (flip != arm_flips) begin
      fail(CAPTURE_LIGHT, $sformatf("capture %0d recorded on flip %0d of the light, the first after its arm is flip %0d",
                                    arms, flip, arm_flips));
    end
  endtask

  // Port A writes
  always @(posedge mon_domain_clk) begin
    logic [11:0] first;
    logic [11:0] second;
    if (dut.u_moncap.a_men && dut.u_moncap.a_wen) begin
      first  = dut.u_moncap.a_din[11:0];
      second = dut.u_moncap.a_din[27:16];
      if (!arm_open) begin
        fail(WRITE_NO_ARM, $sformatf("port A write at address %0d with no capture armed", dut.u_moncap.a_addr));
      end else if (arm_met_mon_reset && $realtime > mon_set_time) begin
        fail(WRITE_AFTER_RESET, $sformatf("port A write at address %0d after the MON_CLK reset met capture %0d",
                                          dut.u_moncap.a_addr, arms));
      end else begin
        if (arm_writes == 0) begin
          word0_first = first;
          check_record_start(first);
        end
        if (dut.u_moncap.a_addr != 9'(arm_writes) || second != first + 12'd1
            || (arm_writes > 0 && first != 12'(word0_first + 2 * arm_writes))) begin
          fail(CAPTURE_DATA, $sformatf("port A write %0d of capture %0d at address %0d holds %03x/%03x, word 0 starts at %03x",
                                       arm_writes, arms, dut.u_moncap.a_addr, second, first, word0_first));
        end
      end
      arm_writes++;
    end
  end

  // Markers: each flip of the light flags one sample, the first taken after the flip on either edge,
  // unless a MON_CLK reset meets the flip or its entry. A flip exactly on an edge may be seen one
  // sample later, and one seen while the MON side warms up after its release flags the first sample
  // pushed.
  int  shots = 0;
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

  always @(light_toggle) begin
    if (marker_owed && !marker_may_drop) begin
      fail(MARKER_LOST, $sformatf("the light of flip %0d has no flagged entry", flip_count - 2));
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
      fail(MARKER_PLACE, $sformatf("entry %03x/%03x flags both samples", second, first));
    end
    sample  = marker[0] ? first : second;
    flagged = edge_count - ((edge_count - int'(sample)) % 4096 + 4096) % 4096;
    if (flagged % 2 == 1) marker_rising++;
    else marker_falling++;
    if (!marker_owed) begin
      fail(MARKER_SPURIOUS, $sformatf("flagged entry %03x/%03x without a shot's light", second, first));
      return;
    end
    marker_owed = 0;
    flip_at     = flip_time[(flip_count - 1) % 8];
    expected    = edge_from(flip_at);
    if (expected < first_pushed) expected = first_pushed;
    if (flagged != expected && !(flagged == expected + 1 && on_edge(flip_at))) begin
      fail(MARKER_PLACE, $sformatf("flagged sample %03x (%s) %0.3f ns after the light, expected the %s sample %03x",
                                   sample, edge_name(flagged), edge_time[flagged % EDGE_RING] - flip_at,
                                   edge_name(expected), 12'(expected)));
    end
  endtask

  task automatic fire_shot();
    shots++;
    @(posedge core_clk);
    shot_start <= 1'b1;
    @(posedge core_clk);
    shot_start <= 1'b0;
  endtask

  // FIFO stream: pairs in time order with no gap, none while the MON side is in reset, and none
  // from before the reset after it
  bit   stream_fresh = 1;
  int   first_offsets [16];
  int   last_second = 0;
  int   entries = 0;
  int   hold_edges = 0;

  always @(posedge mon_rst_n) stream_fresh = 1;

  always @(posedge core_clk) begin
    int offset;
    hold_edges = csr_mon_reset ? hold_edges + 1 : 0;
    if (mon_valid) begin
      entries++;
      if (hold_edges > 1 || !mon_ready) begin
        fail(STREAM_IN_RESET, $sformatf("entry %03x/%03x while the MON side is in reset", mon_second, mon_first));
      end
      if (mon_second !== 12'(mon_first + 1)) begin
        fail(PAIR, $sformatf("entry %03x/%03x is not one rising and the next falling sample", mon_second, mon_first));
      end
      if (!stream_fresh && mon_first !== 12'(last_second + 1)) begin
        fail(STREAM_GAP, $sformatf("entry %03x/%03x after %03x", mon_second, mon_first, 12'(last_second)));
      end
      if (stream_fresh && release_edge > 0) begin
        offset = ((int'(mon_first) - release_edge) % 4096 + 4096) % 4096;
        first_offsets[offset > 15 ? 15 : offset]++;
        if (offset != 2) begin
          fail(STREAM_STALE, $sformatf("entry %03x/%03x first after the release at edge %0d, not the first pair taken",
                                       mon_second, mon_first, release_edge));
        end
      end
      stream_fresh = 0;
      last_second  = mon_second;
      if (mon_marker != 2'b00) begin
        check_marker(mon_marker, mon_first, mon_second);
      end
    end
  end

  // Empty at the release
  int releases_checked = 0;

  always @(posedge mon_rst_n) begin
    if (rst_n) begin
      releases_checked++;
      if (dut.wr_bin_q !== 4'd0 || dut.wr_gray_q !== 4'd0 || dut.rd_gray_mon !== 4'd0 || dut.marker_pending_q !== 1'b0
          || dut.capture_state_q !== 2'd0 || dut.pair_valid_q !== 1'b0) begin
        fail(RELEASE, $sformatf("MON side not clear at its release: write %0d/%b, read seen %b, marker pending %b, capture state %0d",
                                dut.wr_bin_q, dut.wr_gray_q, dut.rd_gray_mon, dut.marker_pending_q, dut.capture_state_q));
      end
    end
  end

  always @(posedge mon_ready) begin
    if (rst_n) begin
      releases_checked++;
      if (dut.rd_bin_q !== 4'd0 || dut.rd_gray_q !== 4'd0 || dut.wr_gray_core !== 4'd0 || dut.rd_select_q !== 8'd1) begin
        fail(RELEASE, $sformatf("monitor FIFO not empty at mon_ready: read %0d/%b select %b, write seen %b",
                                dut.rd_bin_q, dut.rd_gray_q, dut.rd_select_q, dut.wr_gray_core));
      end
    end
  end

  // Gray pointers, at most one bit per edge of the own clock
  // Each edge is judged one edge later from the values seen before both edges. A larger step is
  // allowed only from an edge where the pointer or the synchronizer receiving it was in reset. The
  // read pointer's clear under fifo_hold is such a step, since csr_mon_reset holds the MON side.
  function automatic int bits_changed(input logic [3:0] earlier, input logic [3:0] later);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      count += int'(earlier[i] !== later[i]);
    end
    return count;
  endfunction

  logic [3:0] wr_gray_seen = '0;
  bit         wr_gray_judged = 0;
  int         wr_gray_steps = 0;
  logic [3:0] rd_gray_seen = '0;
  bit         rd_gray_judged = 0;
  int         rd_gray_steps = 0;

  always @(negedge mon_rst_n) wr_gray_judged = 0;
  always @(negedge core_rst_n) rd_gray_judged = 0;

  always @(posedge mon_domain_clk) begin
    if (wr_gray_judged && bits_changed(wr_gray_seen, dut.wr_gray_q) > 1) begin
      fail(GRAY_WRITE, $sformatf("monitor FIFO write Gray pointer stepped %b to %b", wr_gray_seen, dut.wr_gray_q));
    end
    wr_gray_steps += int'(wr_gray_judged && dut.wr_gray_q !== wr_gray_seen);
    wr_gray_seen   = dut.wr_gray_q;
    wr_gray_judged = mon_rst_n && core_rst_n;
  end

  always @(posedge core_clk) begin
    if (rd_gray_judged && bits_changed(rd_gray_seen, dut.rd_gray_q) > 1) begin
      fail(GRAY_READ, $sformatf("monitor FIFO read Gray pointer stepped %b to %b", rd_gray_seen, dut.rd_gray_q));
    end
    rd_gray_steps += int'(rd_gray_judged && dut.rd_gray_q !== rd_gray_seen);
    rd_gray_seen   = dut.rd_gray_q;
    rd_gray_judged = core_rst_n && mon_rst_n;
  end

  // Planted faults, each in its own trials
  // +break_ack=1 holds ack_q through one MON_CLK reset and the first edge after it, as if it had
  // no reset path. +break_handshake=1 flips arm_mon for one MON_CLK cycle and, in a later trial,
  // ack_q for two, both with no capture armed. +break_drop=1 masks reset_drop through one datapath
  // reset, forces it high for one cycle of a clean capture and holds dropped_q low through another
  // reset. +break_capture=1 skips a port A address in one clean capture and delays another by one
  // cycle. +break_marker=1 clears marker_ref_q at the release of a MON_CLK reset that met no flip, as
  // if it took that reset, and drops the flag of one clean capture's shot. +break_fifo=1 keeps the FIFO read pointer and leaves the write
  // pointer three entries ahead of it through one MON_CLK reset, holds the read side for 120 cycles
  // after the next release and lets the core pop in the reset after that. +break_gray=1 steps each
  // Gray pointer by more than one bit after a release, inside a window that no edge of the
  // receiving clock samples. +break_light=1 holds mon_alive_q high through a MON_CLK reset that meets
  // the wait for the light, so the acknowledge waits for a flip after the release.
  int  trial = 0;
  bit  clean = 0;
  int  break_ack = 0;
  int  break_handshake = 0;
  int  break_drop = 0;
  int  break_capture = 0;
  int  break_marker = 0;
  int  break_fifo = 0;
  int  break_gray = 0;
  int  break_light = 0;
  real mon_rise = 0.0;

  always @(posedge mon_domain_clk) mon_rise = $realtime;

  initial begin
    void'($value$plusargs("break_ack=%d", break_ack));
    void'($value$plusargs("break_handshake=%d", break_handshake));
    void'($value$plusargs("break_drop=%d", break_drop));
    void'($value$plusargs("break_capture=%d", break_capture));
    void'($value$plusargs("break_marker=%d", break_marker));
    void'($value$plusargs("break_fifo=%d", break_fifo));
    void'($value$plusargs("break_gray=%d", break_gray));
    void'($value$plusargs("break_light=%d", break_light));
  end

  initial begin
    wait (break_light != 0);
    wait (trial == 62 && !clean);
    @(posedge csr_mon_reset);
    force dut.mon_alive_q = 1'b1;
    @(posedge mon_rst_n);
    release dut.mon_alive_q;
    $display("planted: mon_alive_q held high through the MON_CLK reset of trial %0d, which met the wait for the light", trial);
  end

  logic       kept_bit;
  logic [3:0] kept_bin;
  logic [3:0] kept_wr_bin;
  logic [3:0] kept_gray;
  logic [7:0] kept_select;
  logic [9:0] kept_delay;
  logic [3:0] bad_gray;

  initial begin
    wait (break_ack != 0);
    wait (trial == 25);
    @(negedge mon_rst_n);
    kept_bit = dut.ack_q;
    force dut.ack_q = kept_bit;
    @(posedge mon_rst_n);
    @(posedge mon_domain_clk);
    #1.0;
    release dut.ack_q;
    $display("planted: ack_q held through the MON_CLK reset of trial %0d", trial);
  end

  initial begin
    wait (break_handshake != 0);
    wait (trial == 50);
    @(posedge mon_domain_clk);
    #1.0;
    kept_bit = dut.arm_mon;
    force dut.arm_mon = ~kept_bit;
    @(posedge mon_domain_clk);
    #1.0;
    release dut.arm_mon;
    wait (trial == 52);
    @(posedge mon_domain_clk);
    #1.0;
    kept_bit = dut.ack_q;
    force dut.ack_q = ~kept_bit;
    repeat (2) @(posedge mon_domain_clk);
    #1.0;
    force dut.ack_q = kept_bit;
    release dut.ack_q;
    $display("planted: arm_mon and ack_q flipped with no capture armed in trials 50 and 52");
  end

  initial begin
    wait (break_drop != 0);
    wait (trial == 3 && !clean);
    @(posedge csr_core_reset);
    force dut.reset_drop = 1'b0;
    @(posedge dp_rst_n);
    release dut.reset_drop;
    wait (trial == 4 && clean);
    repeat (300) @(posedge core_clk);
    @(negedge core_clk);
    force dut.reset_drop = 1'b1;
    @(negedge core_clk);
    release dut.reset_drop;
    wait (trial == 6 && !clean);
    @(posedge csr_core_reset);
    @(negedge core_clk);
    @(negedge core_clk);
    force dut.dropped_q = 1'b0;
    @(posedge dp_rst_n);
    release dut.dropped_q;
    $display("planted: reset_drop and dropped_q forced in trials 3, 4 and 6");
  end

  initial begin
    wait (break_capture != 0);
    wait (trial == 8 && clean);
    wait (dut.capture_state_q == 2'd2 && dut.write_addr_q == 9'd100);
    @(negedge mon_domain_clk);
    dut.write_addr_q = dut.write_addr_q + 9'd1;
    wait (trial == 9 && clean);
    wait (capture_outstanding);
    kept_delay = dut.arm_delay_q;
    force dut.arm_delay_q = kept_delay + 10'd1;
    wait (dut.capture_state_q == 2'd1 || dut.capture_state_q == 2'd2);
    @(negedge mon_domain_clk);
    release dut.arm_delay_q;
    $display("planted: port A address skipped in trial 8, capture delayed in trial 9");
  end

  int marker_trial = 0;
  int flips_kept = 0;

  initial begin
    wait (break_marker != 0);
    forever begin
      wait (trial >= 30 && !clean);
      @(posedge mon_rst_n);
      if (light_toggle && !marker_owed) break;
      wait (clean);
    end
    force dut.marker_ref_q = 1'b0;
    @(negedge mon_domain_clk);
    release dut.marker_ref_q;
    $display("planted: marker_ref_q cleared by the MON_CLK reset of trial %0d", trial);
    marker_trial = trial + 2;
    wait (trial == marker_trial && clean);
    flips_kept = flip_count;
    force dut.entry_marker = 2'b00;
    wait (flip_count > flips_kept);
    repeat (8) @(posedge mon_domain_clk);
    release dut.entry_marker;
    $display("planted: flag of the shot of trial %0d dropped", marker_trial);
  end

  initial begin
    wait (break_fifo != 0);
    wait (trial == 54 && !clean);
    @(posedge csr_mon_reset);
    @(negedge core_clk);
    kept_bin    = dut.rd_bin_q;
    kept_gray   = dut.rd_gray_q;
    kept_select = dut.rd_select_q;
    force dut.rd_bin_q = kept_bin;
    force dut.rd_gray_q = kept_gray;
    force dut.rd_select_q = kept_select;
    kept_wr_bin = kept_bin + 4'd3;
    force dut.wr_bin_q = kept_wr_bin;
    force dut.wr_gray_q = kept_wr_bin ^ (kept_wr_bin >> 1);
    @(posedge mon_rst_n);
    release dut.wr_bin_q;
    release dut.wr_gray_q;
    @(posedge mon_ready);
    release dut.rd_bin_q;
    release dut.rd_gray_q;
    release dut.rd_select_q;
    wait (trial == 55 && !clean);
    @(posedge mon_ready);
    force dut.fifo_hold = 1'b1;
    repeat (120) @(negedge core_clk);
    release dut.fifo_hold;
    wait (trial == 56 && !clean);
    @(posedge csr_mon_reset);
    force dut.fifo_hold = 1'b0;
    repeat (20) @(negedge core_clk);
    release dut.fifo_hold;
    $display("planted: FIFO pointers kept in trial 54, no pops after the release of trial 55, pops in the reset of trial 56");
  end

  initial begin
    wait (break_gray != 0);
    wait (trial == 20 && clean);
    repeat (100) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      if (mon_rise + 20.0 - $realtime > 1.0 && mon_rise + 20.0 - $realtime < 7.0) break;
    end
    #0.5;
    bad_gray = dut.wr_gray_q ^ 4'b0111;
    if (bad_gray == {~dut.rd_gray_mon[3:2], dut.rd_gray_mon[1:0]}) begin
      bad_gray = dut.wr_gray_q ^ 4'b1110;
    end
    force dut.wr_gray_q = bad_gray;
    @(posedge mon_domain_clk);
    #0.5;
    force dut.wr_gray_q = dut.wr_bin_q ^ (dut.wr_bin_q >> 1);
    release dut.wr_gray_q;
    forever begin
      @(posedge mon_domain_clk);
      #0.5;
      if (mon_valid) break;
    end
    bad_gray = dut.rd_gray_q ^ 4'b1011;
    force dut.rd_gray_q = bad_gray;
    @(posedge core_clk);
    #0.5;
    force dut.rd_gray_q = dut.rd_bin_q ^ (dut.rd_bin_q >> 1);
    release dut.rd_gray_q;
    $display("planted: Gray pointer steps in trial %0d", trial);
  end

  // Trials
  task automatic wait_cycles(input int low, input int high);
    repeat (low + ((($random(seed) % (high - low + 1)) + (high - low + 1)) % (high - low + 1))) @(posedge core_clk);
  endtask

  task automatic wait_closed(input string label, input int limit);
    int n;
    n = 0;
    while ((capture_outstanding || arm_open) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (capture_outstanding || arm_open) begin
      fail(ACK_LATE, $sformatf("%s: capture %0d still outstanding %0d cycles on", label, arms, limit));
    end
    repeat (4) @(posedge core_clk);
  endtask

  function automatic string reset_name(input bit mon_bit);
    if (mon_bit) return "MON_CLK";
    return "datapath";
  endfunction

  task automatic set_reset(input bit mon_bit);
    if (mon_bit) csr_mon_reset <= 1'b1;
    else csr_core_reset <= 1'b1;
  endtask

  // The reset bit holds for one frame from the edge that sets it, then the MON side must come
  // back and the next shot must arm a whole capture. A capture whose light a datapath reset cleared
  // still waits for a flip, so one shot, which arms nothing, brings it and the capture is acknowledged.
  int light_shots_needed = 0;

  task automatic finish_trial(input string label);
    int entries_before;
    repeat (FRAME_CYCLES) @(posedge core_clk);
    csr_core_reset <= 1'b0;
    csr_mon_reset  <= 1'b0;
    wait (mon_ready && dp_rst_n);
    repeat (20) @(posedge core_clk);
    if ((capture_outstanding || arm_open) && dut.capture_state_q == 2'd3) begin
      int arms_before;
      arms_before = arms;
      light_shots_needed++;
      lms_en = 1'b1;
      fire_shot();
      repeat (2) @(posedge core_clk);
      if (arms != arms_before) begin
        fail(OUTCOME, $sformatf("%s: the shot for the waiting capture armed another", label));
      end
      repeat (150) @(posedge core_clk);
    end
    wait_closed(label, 2000);
    entries_before = entries;
    repeat (100) @(posedge core_clk);
    if (entries - entries_before < 30) begin
      fail(STREAM_RESUME, $sformatf("%s: %0d monitor entries in 100 core cycles after the release", label,
                                    entries - entries_before));
    end
    clean = 1;
    lms_en = 1'b1;
    mon_delay = 10'(((($random(seed) % 8) + 8) % 8));
    wait_cycles(20, 120);
    fire_shot();
    repeat (4) @(posedge core_clk);
    if (!arm_open) begin
      fail(ACK_LATE, $sformatf("%s: the shot after the release did not arm", label));
    end
    wait_closed({label, ", next capture"}, 3000);
    close_outcome({label, ", next capture"});
    if (arm_dones != 1) begin
      fail(OUTCOME, $sformatf("%s: the capture after the release did not complete", label));
    end
    if (marker_owed) begin
      fail(MARKER_LOST, $sformatf("%s: the shot after the release has no flagged entry", label));
    end
    clean = 0;
  endtask

  // Reset set k core edges after the shot that arms a capture: the marker and arm toggles cross
  // in the first few cycles and the MON side starts its wait.
  task automatic arm_trial(input bit mon_bit, input int k);
    string label;
    trial++;
    label = $sformatf("trial %0d, %s reset %0d edges after the arm", trial, reset_name(mon_bit), k);
    lms_en = 1'b1;
    mon_delay = 10'(((($random(seed) % 8) + 8) % 8));
    wait_cycles(20, 200);
    fire_shot();
    repeat (k) @(posedge core_clk);
    set_reset(mon_bit);
    finish_trial(label);
  endtask

  // Reset set k core edges after the first core edge that sees write_addr_q at 509, so that the
  // steps run over the last writes, the ack_q flip, u_ack_sync and the clear of
  // capture_outstanding.
  task automatic ack_trial(input bit mon_bit, input int k);
    string label;
    trial++;
    label = $sformatf("trial %0d, %s reset %0d edges into the acknowledge", trial, reset_name(mon_bit), k);
    lms_en = 1'b1;
    mon_delay = 10'(((($random(seed) % 8) + 8) % 8));
    wait_cycles(20, 200);
    fire_shot();
    @(posedge core_clk);
    while (dut.write_addr_q != 9'd509) @(posedge core_clk);
    repeat (k) @(posedge core_clk);
    set_reset(mon_bit);
    finish_trial(label);
  endtask

  // Reset set k core edges after the shot that arms a capture, while the MON side waits for its light
  int light_waits [2];

  task automatic light_trial(input bit mon_bit, input int k);
    string label;
    trial++;
    label = $sformatf("trial %0d, %s reset %0d edges after the arm, before the light", trial, reset_name(mon_bit), k);
    lms_en = 1'b1;
    mon_delay = 10'(((($random(seed) % 8) + 8) % 8));
    wait_cycles(20, 200);
    fire_shot();
    repeat (k) @(posedge core_clk);
    if (dut.capture_state_q == 2'd3) begin
      light_waits[mon_bit]++;
    end
    set_reset(mon_bit);
    finish_trial(label);
  endtask

  // MON_CLK reset set k core edges after the first core edge that sees the write pointer move,
  // with no capture armed: the steps run over u_wr_ptr_sync, the pop and u_rd_ptr_sync.
  task automatic fifo_trial(input int k);
    string label;
    logic [3:0] pointer;
    trial++;
    label = $sformatf("trial %0d, MON_CLK reset %0d edges after a FIFO write", trial, k);
    lms_en = 1'b0;
    wait_cycles(20, 200);
    if ((($random(seed) % 2) + 2) % 2 == 1) begin
      fire_shot();
      repeat (2) @(posedge core_clk);
    end
    @(posedge core_clk);
    pointer = dut.wr_gray_q;
    while (dut.wr_gray_q == pointer) @(posedge core_clk);
    repeat (k) @(posedge core_clk);
    set_reset(1'b1);
    finish_trial(label);
  endtask

  initial begin
    for (int i = 0; i < 16; i++) first_offsets[i] = 0;
    repeat (6) @(posedge mon_clk);
    rst_n = 1'b1;
    wait (mon_ready);
    repeat (100) @(posedge core_clk);

    for (int k = 0; k < 8; k++) arm_trial(1'b0, k);
    for (int k = 0; k < 14; k++) ack_trial(1'b0, k);
    for (int k = 0; k < 8; k++) arm_trial(1'b1, k);
    for (int k = 0; k < 14; k++) ack_trial(1'b1, k);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 6; k++) fifo_trial(k);
    end
    light_waits = '{0, 0};
    for (int i = 0; i < 8; i++) light_trial(1'(i / 4), 12 + 20 * (i % 4));

    repeat (40) @(posedge core_clk);
    $display("TRIALS %0d: %0d arms, %0d acknowledges, %0d shots, %0d flips of the light, %0d flagged entries (%0d rising, %0d falling samples), %0d FIFO entries, %0d releases checked",
             trial, arms, acks, shots, flip_count, markers, marker_rising, marker_falling, entries, releases_checked);
    $display("GRAY steps checked: write pointer %0d, read pointer %0d", wr_gray_steps, rd_gray_steps);
    $display("CAPTURES dropped %0d, longest acknowledge after a MON_CLK reset %0.1f ns (limit %0.1f ns)", drops,
             ack_latency_max, ACK_LIMIT);
    $display("LIGHT wait met by %0d datapath and %0d MON_CLK resets, %0d records checked against the light, %0d flips lost to a datapath reset, %0d captures completed on the next shot's light",
             light_waits[0], light_waits[1], records_checked, lost_flips, light_shots_needed);
    if (light_waits[0] == 0 || light_waits[1] == 0) begin
      fail(LIGHT_COVERAGE, "no reset met the MON side waiting for its light");
    end
    $display("FIRST entry after a release, samples after the release edge: %0d x 2, %0d x 3, %0d x 4, %0d x 5, %0d later",
             first_offsets[2], first_offsets[3], first_offsets[4], first_offsets[5], first_offsets[15]);
    if (errors != 0) begin
      $display("FAIL: monitor_reset_tb, %0d errors", errors);
      $finish;
    end
    $display("PASS: monitor_reset_tb");
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL: monitor_reset_tb time-out");
    $finish;
  end

endmodule
