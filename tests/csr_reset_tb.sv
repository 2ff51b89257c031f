// CSR reset unit testbench: datapath, DCO and MON_CLK resets in pairs and all three together, over the
// DAC FIFO and monitor crossings
`timescale 1ns / 1ps

module csr_reset_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real MON_HALF = 10.0;
  localparam int  PIPELINE = 12;
  localparam int  FULL_CREDIT = 64;
  localparam logic [11:0] IDLE_CODE = 12'h800;

  // DCO a little fast against MON_CLK, so that the light moves over the MON_CLK phases from shot to shot
  localparam real DCO_HALF = 9.99;

  // One SPI frame at 20 MHz (64 SCK periods, 3.2 us) is the shortest CSR reset, 369 core cycles.
  localparam int  FRAME_CYCLES = 369;

  // 3 MON_CLK cycles and 3 core cycles from the reset to the acknowledge seen in the core
  localparam real ACK_LIMIT = 3 * 2.0 * MON_HALF + 3 * 8.696 + 0.1;

  localparam real TIE = 0.0005;
  localparam int  EDGE_RING = 16384;

  // trial grid
  localparam int COMBOS = 4;
  localparam int MODES = 4;
  localparam int POINTS = 4;

  localparam int TOGETHER = 0;
  localparam int NEAR = 1;
  localparam int FAR = 2;
  localparam int REGISTER = 3;

  localparam int STREAM = 0;
  localparam int LIGHT = 1;
  localparam int RECORD = 2;
  localparam int ACKNOWLEDGE = 3;

  // clocks
  int  seed = 1;
  int  seed_given = 1;
  int  rounds = 2;
  real dco_start = 0.0;
  real mon_start = 0.0;

  logic core_clk = 1'b0;
  logic dco = 1'b0;
  logic mon_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    seed_given = seed;
    dco_start = 0.001 * ((($random(seed) % 19997) + 19997) % 19997);
    mon_start = 0.001 * ((($random(seed) % 19997) + 19997) % 19997);
    fork
      begin
        #(dco_start);
        forever #(DCO_HALF) dco = ~dco;
      end
      begin
        #(mon_start);
        forever #(MON_HALF) mon_clk = ~mon_clk;
      end
    join
  end

  // clocks and resets as the chip builds them
  logic       rst_n = 1'b0;
  logic [2:0] reset_bits = 3'b000;
  logic       csr_core_reset;
  logic       csr_dco_reset;
  logic       csr_mon_reset;
  logic       fifo_bits;
  logic       dco_clk;
  logic       mon_domain_clk;
  logic       sck_clk;
  logic       core_rst_n;
  logic       dp_rst_n;
  logic       fifo_core_rst_n;
  logic       dco_rst_n;
  logic       dco_chip_rst_n;
  logic       mon_rst_n;
  logic       mon_chip_rst_n;
  logic       sck_rst_n;

  assign csr_core_reset = reset_bits[0];
  assign csr_dco_reset  = reset_bits[1];
  assign csr_mon_reset  = reset_bits[2];
  assign fifo_bits      = reset_bits[0] | reset_bits[1];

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
  // It issues a pair on every other cycle while the credit allows, and its pipeline is cleared by the
  // datapath reset only. A requested shot starts on the next even sample, whose code carries
  // code_first, unless a CSR DCO or MON_CLK reset is set. Pair p carries codes that never equal the
  // idle code, so every word on the lanes names its pair.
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

  logic        lms_en = 1'b0;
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

  // error reporting, the first five of each check in each trial
  typedef enum {
    FIFO_RELEASE, CREDIT_RETURN, FIFO_READY, UNDERRUN, CONSERVATION, FIFO_FULL, LANE_IN_RESET,
    LANE_SPURIOUS, LANE_READY, LANE_ORDER, DAC_GRAY_WRITE, DAC_GRAY_READ, LANE_RESUME, RELEASE_WAIT,
    LIGHT_AWAY, LIGHT_SAMPLE, MON_READY, MON_RELEASE, MON_FIFO_RELEASE, STREAM_IN_RESET, STREAM_PAIR,
    STREAM_GAP, STREAM_STALE, STREAM_RESUME, MON_GRAY_WRITE, MON_GRAY_READ, MARKER_SPURIOUS,
    MARKER_LOST, ACK_SPURIOUS, ACK_LATE, OUTCOME, DONE_AFTER_RESET, DROP_WITHOUT_RESET, WRITE_NO_ARM,
    WRITE_AFTER_RESET, CAPTURE_LENGTH, CAPTURE_DATA, CAPTURE_START, CAPTURE_LIGHT, NEXT_CAPTURE,
    COVERAGE, MARKER_PLACE
  } check_t;

  int errors = 0;
  int shown [64];

  initial begin
    for (int i = 0; i < 64; i++) shown[i] = 0;
  end

  task automatic fail(input check_t check, input string message);
    errors++;
    shown[check]++;
    if (shown[check] <= 5) begin
      $display("FAIL t=%0t: %s", $time, message);
    end
  endtask

  // DAC FIFO empty at the release
  // Both sides leave reset with every pointer and synchronizer at zero, and the credit and the read
  // side wait for the other side.
  int fifo_releases = 0;

  task automatic fifo_release_state(input string side);
    if (u_fifo.write_ptr_q !== 6'd0 || u_fifo.write_gray_q !== 6'd0 || u_fifo.read_ptr_q !== 6'd0 ||
        u_fifo.read_gray_q !== 6'd0 || u_fifo.write_gray_dco !== 6'd0 || u_fifo.read_gray_core !== 6'd0 ||
        u_fifo.read_seen_q !== 6'd0 || u_fifo.credit_live_q !== 1'b0 || u_fifo.running_q !== 1'b0) begin
      fail(FIFO_RELEASE, $sformatf("DAC FIFO not empty at the %s release: write %0d/%b read %0d/%b, seen in DCO %b, in core %b/%0d, credit live %b, running %b",
                                   side, u_fifo.write_ptr_q, u_fifo.write_gray_q, u_fifo.read_ptr_q, u_fifo.read_gray_q,
                                   u_fifo.write_gray_dco, u_fifo.read_gray_core, u_fifo.read_seen_q, u_fifo.credit_live_q,
                                   u_fifo.running_q));
    end
    fifo_releases++;
  endtask

  always @(posedge fifo_core_rst_n) begin
    if (rst_n) fifo_release_state("core side");
  end

  always @(posedge dco_rst_n) begin
    if (rst_n) fifo_release_state("read side");
  end

  // Credit after the read side's release
  // read_alive_q rises on the first DCO edge after the release and passes two core flops, so the
  // credit may return on the third core edge after it at the earliest, and never while a bit that
  // resets the FIFO is set.
  int alive_edges = -1;
  int credit_returns = 0;
  bit credit_live_seen = 0;

  always @(posedge core_clk) begin
    if (!fifo_core_rst_n || !dco_rst_n || !u_fifo.read_alive_q) begin
      alive_edges = -1;
    end else if (alive_edges < 0) begin
      alive_edges = 1;
    end else begin
      alive_edges++;
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (u_fifo.credit_live_q && !credit_live_seen) begin
      credit_returns++;
      if (!dco_rst_n || fifo_bits || alive_edges < 3) begin
        fail(CREDIT_RETURN, $sformatf("credit returned %0d core edges after the read side left reset (DCO side reset %b, RESET bits %b), needs 3",
                                      alive_edges, !dco_rst_n, reset_bits));
      end
    end
    credit_live_seen = u_fifo.credit_live_q;
  end

  // fifo_ready, mon_ready and underrun
  int mon_hold_edges = 0;

  always @(posedge core_clk) begin
    mon_hold_edges = csr_mon_reset ? mon_hold_edges + 1 : 0;
  end

  always @(negedge core_clk) begin
    if ((!fifo_core_rst_n || !dco_rst_n || fifo_bits) && fifo_ready !== 1'b0) begin
      fail(FIFO_READY, $sformatf("fifo_ready high while the DAC FIFO is in reset (RESET bits %b)", reset_bits));
    end
    if (mon_hold_edges >= 2 && mon_ready !== 1'b0) begin
      fail(MON_READY, $sformatf("mon_ready high %0d core edges into the MON_CLK reset (RESET bits %b)", mon_hold_edges,
                                reset_bits));
    end
    if (underrun_evt) begin
      fail(UNDERRUN, "DAC FIFO underrun with the source always ready");
    end
  end

  // Credit conservation
  // After every core edge with the credit live, the credit in samples plus two for each pair issued
  // and not yet written and two for each entry not yet seen read is 64.
  int counted_issues = 0;
  int written_pairs = 0;
  int conservation_checks = 0;

  always @(posedge core_clk) begin
    if (!fifo_core_rst_n) begin
      counted_issues = 0;
      written_pairs  = 0;
    end else begin
      if (u_fifo.credit_live_q && pair_issue) counted_issues++;
      if (u_fifo.write_odd) written_pairs++;
    end
  end

  always @(negedge core_clk) begin
    int total;
    if (fifo_core_rst_n && u_fifo.credit_live_q) begin
      total = int'(u_fifo.credit_q) + 2 * (counted_issues - written_pairs)
              + 2 * int'(6'(u_fifo.write_ptr_q - u_fifo.read_seen_q));
      conservation_checks++;
      if (total != FULL_CREDIT) begin
        fail(CONSERVATION, $sformatf("DAC FIFO credit %0d with %0d pairs in flight and %0d entries unread adds up to %0d, not 64",
                                     u_fifo.credit_q, counted_issues - written_pairs,
                                     6'(u_fifo.write_ptr_q - u_fifo.read_seen_q), total));
      end
    end
  end

  always @(posedge core_clk) begin
    if (fifo_core_rst_n && u_fifo.write_odd && 6'(u_fifo.write_ptr_q - u_fifo.read_ptr_q) > 6'd31) begin
      fail(FIFO_FULL, $sformatf("DAC FIFO write into a full FIFO (%0d entries unread)", 6'(u_fifo.write_ptr_q - u_fifo.read_ptr_q)));
    end
  end

  // Lanes
  // A word launched on a DCO edge that sees a bit resetting the FIFO, or the read side in reset, must
  // be idle. After a release the first word must be the first pair issued after it, and every later
  // word the next pair.
  logic launch_in_reset = 1'b0;
  logic launch_ready = 1'b0;
  logic launch_expect = 1'b0;
  bit   lane_expect = 0;
  int   lane_next = 0;
  int   lane_words = 0;
  int   first_after = -1;

  always @(posedge dco_clk) begin
    launch_in_reset <= !dco_rst_n || fifo_bits;
    launch_ready    <= fifo_ready;
    launch_expect   <= lane_expect;
  end

  always @(negedge fifo_core_rst_n) begin
    first_after = -1;
    lane_expect = 0;
  end

  always @(posedge core_clk) begin
    if (fifo_core_rst_n && u_fifo.credit_live_q && pair_issue && first_after < 0) begin
      first_after = issued_pairs - 1;
      lane_next   = first_after;
      lane_expect = 1;
    end
  end

  always @(posedge lane_a_ck) begin
    if (dco_chip_rst_n) begin
      if (lane_a_d !== IDLE_CODE || lane_b_d !== IDLE_CODE) begin
        if (launch_in_reset) begin
          fail(LANE_IN_RESET, $sformatf("lanes A %h B %h from a DCO edge inside the reset (RESET bits %b)", lane_a_d, lane_b_d,
                                        reset_bits));
        end else if (!launch_expect) begin
          fail(LANE_SPURIOUS, $sformatf("lanes A %h B %h with no pair issued since the reset", lane_a_d, lane_b_d));
        end else begin
          if (!launch_ready) begin
            fail(LANE_READY, $sformatf("lanes A %h B %h before fifo_ready", lane_a_d, lane_b_d));
          end
          if (lane_a_d !== even_code(lane_next) || lane_b_d !== odd_code(lane_next)) begin
            fail(LANE_ORDER, $sformatf("lanes A %h B %h, expected pair %0d (A %h B %h), first pair after the release %0d",
                                       lane_a_d, lane_b_d, lane_next, even_code(lane_next), odd_code(lane_next), first_after));
          end
          lane_next++;
          lane_words++;
        end
      end
    end
  end

  // Gray pointers of both FIFOs, at most one bit per edge of the own clock
  // Each edge is judged one edge later from the values seen before both edges. A larger step is
  // allowed only from an edge where the pointer or the synchronizer receiving it was in reset. The
  // monitor read pointer's clear under fifo_hold is such a step, since csr_mon_reset holds the MON side.
  function automatic int bits_changed(input logic [5:0] earlier, input logic [5:0] later);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++) begin
      count += int'(earlier[i] !== later[i]);
    end
    return count;
  endfunction

  logic [5:0] dac_write_seen = '0;
  bit         dac_write_judged = 0;
  logic [5:0] dac_read_seen = '0;
  bit         dac_read_judged = 0;
  logic [3:0] mon_write_seen = '0;
  bit         mon_write_judged = 0;
  logic [3:0] mon_read_seen = '0;
  bit         mon_read_judged = 0;
  int         gray_steps = 0;

  always @(negedge fifo_core_rst_n) dac_write_judged = 0;
  always @(negedge dco_rst_n) dac_read_judged = 0;
  always @(negedge mon_rst_n) mon_write_judged = 0;
  always @(negedge core_rst_n) mon_read_judged = 0;

  always @(posedge core_clk) begin
    if (dac_write_judged && bits_changed(dac_write_seen, u_fifo.write_gray_q) > 1) begin
      fail(DAC_GRAY_WRITE, $sformatf("DAC FIFO write Gray pointer stepped %b to %b", dac_write_seen, u_fifo.write_gray_q));
    end
    if (mon_read_judged && bits_changed(6'(mon_read_seen), 6'(u_mon.rd_gray_q)) > 1) begin
      fail(MON_GRAY_READ, $sformatf("monitor FIFO read Gray pointer stepped %b to %b", mon_read_seen, u_mon.rd_gray_q));
    end
    gray_steps += int'(dac_write_judged && u_fifo.write_gray_q !== dac_write_seen);
    gray_steps += int'(mon_read_judged && u_mon.rd_gray_q !== mon_read_seen);
    dac_write_seen   = u_fifo.write_gray_q;
    dac_write_judged = fifo_core_rst_n && dco_rst_n;
    mon_read_seen    = u_mon.rd_gray_q;
    mon_read_judged  = core_rst_n && mon_rst_n;
  end

  always @(posedge dco_clk) begin
    if (dac_read_judged && bits_changed(dac_read_seen, u_fifo.read_gray_q) > 1) begin
      fail(DAC_GRAY_READ, $sformatf("DAC FIFO read Gray pointer stepped %b to %b", dac_read_seen, u_fifo.read_gray_q));
    end
    gray_steps += int'(dac_read_judged && u_fifo.read_gray_q !== dac_read_seen);
    dac_read_seen   = u_fifo.read_gray_q;
    dac_read_judged = dco_rst_n && fifo_core_rst_n;
  end

  always @(posedge mon_domain_clk) begin
    if (mon_write_judged && bits_changed(6'(mon_write_seen), 6'(u_mon.wr_gray_q)) > 1) begin
      fail(MON_GRAY_WRITE, $sformatf("monitor FIFO write Gray pointer stepped %b to %b", mon_write_seen, u_mon.wr_gray_q));
    end
    gray_steps += int'(mon_write_judged && u_mon.wr_gray_q !== mon_write_seen);
    mon_write_seen   = u_mon.wr_gray_q;
    mon_write_judged = mon_rst_n && core_rst_n;
  end

  // Light flips
  // Each flip must come on the DCO edge that puts a shot's sample 0 on lane A, and every shot's sample 0
  // on lane A must come with a flip. No reset flips the toggle.
  int  flip_count = 0;
  real flip_time [8];
  real dco_edge_time = -1.0;

  always @(light_toggle) begin
    if (dco_chip_rst_n === 1'b1) begin
      flip_time[flip_count % 8] = $realtime;
      flip_count++;
      marker_owed_at_flip();
      if ($realtime != dco_edge_time) begin
        fail(LIGHT_AWAY, $sformatf("light flipped away from a DCO edge (RESET bits %b)", reset_bits));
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
      fail(LIGHT_SAMPLE, $sformatf("DCO edge put %03x on lane A (sample 0 of shot %0d) with %0d flips of the light",
                                   lane_a_d, shot, flip_count - flips_before));
    end
    if (shot >= 0) first_pair_shot[lane_a_d[10:0]] = -1;
  end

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
      fail(OUTCOME, $sformatf("capture %0d ended with %0d capture_done and %0d drops, %s", arms, arm_dones, arm_drops, when));
    end
  endtask

  always @(posedge core_clk) begin
    real since;
    if (core_rst_n) begin
      if (u_mon.arm) begin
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
      if (arm_open && (reset_bits != 3'b000 || !dp_rst_n || !mon_ready)) begin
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
      if (u_mon.ack_event) begin
        if (!arm_open) begin
          fail(ACK_SPURIOUS, $sformatf("acknowledge without an open arm, after %0d acknowledges", acks));
        end else begin
          acks++;
          arm_open = 0;
          if (arm_met_mon_reset) begin
            since = $realtime - (arm_time > mon_set_time ? arm_time : mon_set_time);
            if (since > ack_latency_max) ack_latency_max = since;
            if (since > ACK_LIMIT) begin
              fail(ACK_LATE, $sformatf("capture %0d acknowledged %0.1f ns after the MON_CLK reset met it, limit %0.1f ns",
                                       arms, since, ACK_LIMIT));
            end
          end else if (arm_writes != 512) begin
            fail(CAPTURE_LENGTH, $sformatf("capture %0d acknowledged after %0d port A writes", arms, arm_writes));
          end
        end
      end
    end
  end

  // Record start against the light
  // Word 0 must start with the first sample, rising or falling, taken at least C + 1 MON_CLK periods
  // after the first flip of the light since the arm. A reset that empties the DAC FIFO can take the
  // flip of the arming shot, and the record then waits for the next shot's.
  int records_checked = 0;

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
    if (u_mon.u_moncap.a_men && u_mon.u_moncap.a_wen) begin
      first  = u_mon.u_moncap.a_din[11:0];
      second = u_mon.u_moncap.a_din[27:16];
      if (!arm_open) begin
        fail(WRITE_NO_ARM, $sformatf("port A write at address %0d with no capture armed", u_mon.u_moncap.a_addr));
      end else if (arm_met_mon_reset && $realtime > mon_set_time) begin
        fail(WRITE_AFTER_RESET, $sformatf("port A write at address %0d after the MON_CLK reset met capture %0d",
                                          u_mon.u_moncap.a_addr, arms));
      end else begin
        if (arm_writes == 0) begin
          word0_first = first;
          check_record_start(first);
        end
        if (u_mon.u_moncap.a_addr != 9'(arm_writes) || second != first + 12'd1
            || (arm_writes > 0 && first != 12'(word0_first + 2 * arm_writes))) begin
          fail(CAPTURE_DATA, $sformatf("port A write %0d of capture %0d at address %0d holds %03x/%03x, word 0 starts at %03x",
                                       arm_writes, arms, u_mon.u_moncap.a_addr, second, first, word0_first));
        end
      end
      arm_writes++;
    end
  end

  // Markers: each flip of the light flags one sample, the first taken after the flip on either edge,
  // unless a MON_CLK reset meets the flip or its entry. A flip exactly on an edge may be seen one
  // sample later, and one seen while the MON side warms up after its release flags the first sample
  // pushed.
  int markers = 0;
  int marker_rising = 0;
  int marker_falling = 0;
  bit marker_owed = 0;
  bit marker_may_drop = 0;

  always @(negedge mon_rst_n) begin
    if (marker_owed) marker_may_drop = 1;
  end

  task automatic marker_owed_at_flip();
    if (marker_owed && !marker_may_drop) begin
      fail(MARKER_LOST, $sformatf("the light of flip %0d has no flagged entry", flip_count - 2));
    end
    marker_owed     = 1;
    marker_may_drop = !mon_rst_n;
  endtask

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
    if (expected < release_edge + 2) expected = release_edge + 2;
    if (flagged != expected && !(flagged == expected + 1 && on_edge(flip_at))) begin
      fail(MARKER_PLACE, $sformatf("flagged sample %03x (%s) %0.3f ns after the light, expected the %s sample %03x",
                                   sample, edge_name(flagged), edge_time[flagged % EDGE_RING] - flip_at,
                                   edge_name(expected), 12'(expected)));
    end
  endtask

  // Monitor FIFO stream: pairs in time order with no gap, none while the MON side is in reset, and
  // none from before the reset after it
  bit stream_fresh = 1;
  int first_offsets [16];
  int last_second = 0;
  int entries = 0;

  always @(posedge mon_rst_n) begin
    release_edge = edge_count;
    stream_fresh = 1;
  end

  always @(posedge core_clk) begin
    int offset;
    if (mon_valid) begin
      entries++;
      if (mon_hold_edges > 1 || !mon_ready) begin
        fail(STREAM_IN_RESET, $sformatf("entry %03x/%03x while the MON side is in reset", mon_second, mon_first));
      end
      if (mon_second !== 12'(mon_first + 1)) begin
        fail(STREAM_PAIR, $sformatf("entry %03x/%03x is not one rising and the next falling sample", mon_second, mon_first));
      end
      if (!stream_fresh && mon_first !== 12'(last_second + 1)) begin
        fail(STREAM_GAP, $sformatf("entry %03x/%03x follows %03x with samples missing", mon_second, mon_first,
                                   12'(last_second)));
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

  // MON side and monitor FIFO clear at the release
  int mon_releases = 0;

  always @(posedge mon_rst_n) begin
    if (rst_n) begin
      mon_releases++;
      if (u_mon.wr_bin_q !== 4'd0 || u_mon.wr_gray_q !== 4'd0 || u_mon.rd_gray_mon !== 4'd0
          || u_mon.marker_pending_q !== 1'b0 || u_mon.capture_state_q !== 2'd0 || u_mon.pair_valid_q !== 1'b0) begin
        fail(MON_RELEASE, $sformatf("MON side not clear at its release: write %0d/%b, read seen %b, marker pending %b, capture state %0d",
                                    u_mon.wr_bin_q, u_mon.wr_gray_q, u_mon.rd_gray_mon, u_mon.marker_pending_q,
                                    u_mon.capture_state_q));
      end
    end
  end

  always @(posedge mon_ready) begin
    if (rst_n) begin
      mon_releases++;
      if (u_mon.rd_bin_q !== 4'd0 || u_mon.rd_gray_q !== 4'd0 || u_mon.wr_gray_core !== 4'd0 || u_mon.rd_select_q !== 8'd1) begin
        fail(MON_FIFO_RELEASE, $sformatf("monitor FIFO not empty at mon_ready: read %0d/%b select %b, write seen %b",
                                         u_mon.rd_bin_q, u_mon.rd_gray_q, u_mon.rd_select_q, u_mon.wr_gray_core));
      end
    end
  end

  // Trials
  // A trial drives the traffic to one point, sets the bits of one combination in one of four ways,
  // checks the release and ends with a whole capture. In the first round trial_of(c, m, p) is the
  // trial of combination c, mode m and point p.
  int  trial = 0;
  int  combo_now = -1;
  int  mode_now = -1;
  int  point_now = -1;
  bit  clean = 0;
  int  set_at [3];
  int  clear_at [3];
  int  mode_trials [COMBOS][MODES];
  int  point_trials [COMBOS][POINTS];
  int  point_met [COMBOS][POINTS];
  int  light_shots = 0;
  event all_ready;

  function automatic int trial_of(input int combo, input int mode, input int point);
    return combo * MODES * POINTS + mode * POINTS + point + 1;
  endfunction

  function automatic logic [2:0] combo_bits(input int combo);
    case (combo)
      0: return 3'b011;
      1: return 3'b101;
      2: return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  function automatic string combo_name(input int combo);
    case (combo)
      0: return "datapath and DCO";
      1: return "datapath and MON_CLK";
      2: return "DCO and MON_CLK";
      default: return "all three";
    endcase
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      TOGETHER: return "together";
      NEAR: return "1 to 8 cycles apart";
      FAR: return "9 to 368 cycles apart";
      default: return "one frame apart";
    endcase
  endfunction

  function automatic string point_name(input int point);
    case (point)
      STREAM: return "mid-stream";
      LIGHT: return "between the arm and the light";
      RECORD: return "in the record";
      default: return "over the acknowledge";
    endcase
  endfunction

  function automatic int draw(input int low, input int high);
    return low + ((($random(seed) % (high - low + 1)) + (high - low + 1)) % (high - low + 1));
  endfunction

  task automatic wait_cycles(input int low, input int high);
    repeat (draw(low, high)) @(posedge core_clk);
  endtask

  task automatic fire_shot();
    int n;
    n = 0;
    while (!fifo_ready && n < 2000) begin
      @(posedge core_clk);
      n++;
    end
    if (!fifo_ready) begin
      fail(RELEASE_WAIT, $sformatf("trial %0d: no fifo_ready for a shot in 2000 core cycles", trial));
      return;
    end
    @(posedge core_clk);
    shot_request = 1;
    n = 0;
    while (shot_request && n < 2000) begin
      @(posedge core_clk);
      n++;
    end
    if (shot_request) begin
      fail(RELEASE_WAIT, $sformatf("trial %0d: shot not started in 2000 core cycles", trial));
      shot_request = 0;
    end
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

  // Traffic up to the edge that sets the first bit
  // Mid-stream the reset comes 0 to 7 core edges after a DAC FIFO write or 0 to 5 after a monitor
  // FIFO write, with a shot that arms nothing shortly before. The other points meet a capture while the
  // MON side waits for the light, while it writes the record, or 0 to 9 core edges after the core sees
  // write 509, over the last writes and the acknowledge.
  int break_cover = 0;

  task automatic prepare(input int point);
    logic [3:0] pointer;
    int         target;
    int         n;
    mon_delay = 10'(draw(0, 7));
    lms_en = point != STREAM;
    wait_cycles(20, 200);
    fire_shot();
    case (point)
      STREAM: begin
        wait_cycles(0, 150);
        n = 0;
        if (draw(0, 1) == 1) begin
          @(negedge core_clk);
          while (!u_fifo.write_odd && n < 2000) begin
            @(negedge core_clk);
            n++;
          end
          @(posedge core_clk);
          repeat (draw(0, 7)) @(posedge core_clk);
        end else begin
          @(posedge core_clk);
          pointer = u_mon.wr_gray_q;
          while (u_mon.wr_gray_q == pointer && n < 2000) begin
            @(posedge core_clk);
            n++;
          end
          repeat (draw(0, 5)) @(posedge core_clk);
        end
      end
      LIGHT: begin
        if (break_cover != 0 && combo_now == 3) repeat (400) @(posedge core_clk);
        repeat (draw(0, 70)) @(posedge core_clk);
      end
      RECORD: begin
        target = draw(0, 500);
        n = 0;
        while (!(u_mon.capture_state_q == 2'd2 && u_mon.write_addr_q >= 9'(target)) && n < 3000) begin
          @(posedge core_clk);
          n++;
        end
      end
      default: begin
        n = 0;
        while (u_mon.write_addr_q != 9'd509 && n < 3000) begin
          @(posedge core_clk);
          n++;
        end
        repeat (draw(0, 9)) @(posedge core_clk);
      end
    endcase
  endtask

  function automatic bit point_reached(input int point);
    case (point)
      STREAM: return !capture_outstanding && !arm_open;
      LIGHT: return capture_outstanding && u_mon.capture_state_q == 2'd3;
      RECORD: return capture_outstanding && u_mon.capture_state_q == 2'd2;
      default: return capture_outstanding && arm_open;
    endcase
  endfunction

  // Bits of one combination, each set on a core edge as the RESET register does
  // Together, all are set on one edge. 1 to 8 and 9 to 368 cycles apart, the bits are taken in a
  // random order, the first is set at once and each other one a drawn number of cycles later, and every
  // bit is held one frame from its own edge, so they overlap and end apart. One frame apart, the bits
  // are set one a frame and cleared one a frame in the same order, as successive writes to RESET can
  // do at their closest.
  task automatic plan_resets(input logic [2:0] combo, input int mode);
    int order [3];
    int count;
    int swap;
    int j;
    count = 0;
    for (int b = 0; b < 3; b++) begin
      set_at[b]   = -1;
      clear_at[b] = -1;
      if (combo[b]) begin
        order[count] = b;
        count++;
      end
    end
    for (int i = count - 1; i > 0; i--) begin
      j        = draw(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < count; i++) begin
      case (mode)
        TOGETHER: set_at[order[i]] = 0;
        NEAR: set_at[order[i]] = i == 0 ? 0 : draw(1, 8);
        FAR: set_at[order[i]] = i == 0 ? 0 : draw(9, FRAME_CYCLES - 1);
        default: set_at[order[i]] = i * FRAME_CYCLES;
      endcase
      clear_at[order[i]] = mode == REGISTER ? (count + i) * FRAME_CYCLES : set_at[order[i]] + FRAME_CYCLES;
    end
  endtask

  function automatic string plan_text();
    string names [3];
    string text;
    names = '{"datapath", "DCO", "MON_CLK"};
    text = "";
    for (int b = 0; b < 3; b++) begin
      if (set_at[b] >= 0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%s cycles %0d to %0d", names[b], set_at[b], clear_at[b])};
      end
    end
    return text;
  endfunction

  // Called on a core edge, which sets the bits planned for cycle 0
  task automatic drive_resets();
    int last;
    last = 0;
    for (int b = 0; b < 3; b++) begin
      if (clear_at[b] > last) last = clear_at[b];
    end
    for (int cycle = 0; cycle <= last; cycle++) begin
      if (cycle > 0) @(posedge core_clk);
      for (int b = 0; b < 3; b++) begin
        if (set_at[b] == cycle) reset_bits[b] <= 1'b1;
        if (clear_at[b] == cycle) reset_bits[b] <= 1'b0;
      end
    end
  endtask

  // After the last release: both FIFOs and the MON side come back, the lanes and the monitor stream
  // run at full rate, a capture that waits for a light lost with the DAC FIFO gets it from one more
  // shot, which arms nothing, and the next shot arms a whole capture on its own light.
  task automatic finish_trial(input string label);
    int n;
    int words_before;
    int entries_before;
    int arms_before;
    n = 0;
    while (!(fifo_ready && mon_ready && dp_rst_n) && n < 1000) begin
      @(posedge core_clk);
      n++;
    end
    if (!(fifo_ready && mon_ready && dp_rst_n)) begin
      fail(RELEASE_WAIT, $sformatf("%s: fifo_ready %b, mon_ready %b, datapath reset %b 1000 core cycles after the last release",
                                   label, fifo_ready, mon_ready, !dp_rst_n));
    end
    -> all_ready;
    words_before   = lane_words;
    entries_before = entries;
    repeat (100) @(posedge core_clk);
    if (entries - entries_before < 30) begin
      fail(STREAM_RESUME, $sformatf("%s: %0d monitor entries in 100 core cycles after the release", label,
                                    entries - entries_before));
    end
    repeat (50) @(posedge core_clk);
    if (lane_words - words_before < 50) begin
      fail(LANE_RESUME, $sformatf("%s: only %0d pairs on the lanes in 150 core cycles after the release", label,
                                  lane_words - words_before));
    end

    if ((capture_outstanding || arm_open) && u_mon.capture_state_q == 2'd3) begin
      arms_before = arms;
      light_shots++;
      fire_shot();
      repeat (2) @(posedge core_clk);
      if (arms != arms_before) begin
        fail(OUTCOME, $sformatf("%s: the shot for the waiting capture armed another", label));
      end
    end
    wait_closed(label, 3000);
    n = 0;
    while (u_mon.capture_state_q != 2'd0 && n < 3000) begin
      @(posedge core_clk);
      n++;
    end

    clean = 1;
    lms_en = 1'b1;
    mon_delay = 10'(draw(0, 7));
    wait_cycles(20, 120);
    fire_shot();
    repeat (4) @(posedge core_clk);
    if (!arm_open) begin
      fail(NEXT_CAPTURE, $sformatf("%s: the shot after the release did not arm", label));
    end
    wait_closed({label, ", next capture"}, 3000);
    close_outcome({label, ", next capture"});
    if (arm_dones != 1) begin
      fail(NEXT_CAPTURE, $sformatf("%s: the capture after the release did not complete", label));
    end
    if (marker_owed) begin
      fail(MARKER_LOST, $sformatf("%s: the shot after the release has no flagged entry", label));
    end
    clean = 0;
  endtask

  task automatic run_trial(input int combo, input int mode, input int point);
    string label;
    trial++;
    for (int i = 0; i < 64; i++) shown[i] = 0;
    combo_now = combo;
    mode_now  = mode;
    point_now = point;
    label = $sformatf("trial %0d, %s %s %s", trial, combo_name(combo), mode_name(mode), point_name(point));
    prepare(point);
    plan_resets(combo_bits(combo), mode);
    mode_trials[combo][mode]++;
    point_trials[combo][point]++;
    point_met[combo][point] += int'(point_reached(point));
    $display("%s: %0s, state %0s", label, plan_text(), point_reached(point) ? "met" : "missed");
    drive_resets();
    finish_trial(label);
  endtask

  // Planted faults, each in one trial of the first round
  int  break_pointer = 0;
  int  break_alive = 0;
  int  break_read = 0;
  int  break_credit = 0;
  int  break_count = 0;
  int  break_ready = 0;
  int  break_entry = 0;
  int  break_gray = 0;
  int  break_mon_ready = 0;
  int  break_fifo = 0;
  int  break_pop = 0;
  int  break_hold = 0;
  int  break_pair = 0;
  int  break_gap = 0;
  int  break_stale = 0;
  int  break_marker = 0;
  int  break_handshake = 0;
  int  break_drop = 0;
  int  break_ack = 0;
  int  break_capture = 0;
  int  break_light = 0;
  int  break_flip = 0;
  int  break_stuck = 0;
  int  break_arm = 0;
  real dco_rise = 0.0;
  real mon_rise = 0.0;

  always @(posedge dco_clk) dco_rise = $realtime;
  always @(posedge mon_domain_clk) mon_rise = $realtime;

  initial begin
    void'($value$plusargs("break_pointer=%d", break_pointer));
    void'($value$plusargs("break_alive=%d", break_alive));
    void'($value$plusargs("break_read=%d", break_read));
    void'($value$plusargs("break_credit=%d", break_credit));
    void'($value$plusargs("break_count=%d", break_count));
    void'($value$plusargs("break_ready=%d", break_ready));
    void'($value$plusargs("break_entry=%d", break_entry));
    void'($value$plusargs("break_gray=%d", break_gray));
    void'($value$plusargs("break_mon_ready=%d", break_mon_ready));
    void'($value$plusargs("break_fifo=%d", break_fifo));
    void'($value$plusargs("break_pop=%d", break_pop));
    void'($value$plusargs("break_hold=%d", break_hold));
    void'($value$plusargs("break_pair=%d", break_pair));
    void'($value$plusargs("break_gap=%d", break_gap));
    void'($value$plusargs("break_stale=%d", break_stale));
    void'($value$plusargs("break_marker=%d", break_marker));
    void'($value$plusargs("break_handshake=%d", break_handshake));
    void'($value$plusargs("break_drop=%d", break_drop));
    void'($value$plusargs("break_ack=%d", break_ack));
    void'($value$plusargs("break_capture=%d", break_capture));
    void'($value$plusargs("break_light=%d", break_light));
    void'($value$plusargs("break_flip=%d", break_flip));
    void'($value$plusargs("break_stuck=%d", break_stuck));
    void'($value$plusargs("break_arm=%d", break_arm));
    void'($value$plusargs("break_cover=%d", break_cover));
  end

  // DAC FIFO faults
  // +break_pointer=1 keeps the read pointer through a DCO reset. +break_alive=1 holds the read side's
  // release and fifo_ready synchronizers high through a reset. +break_read=1 forces the read enable
  // for one DCO edge inside a reset, one right after its release and, in the next trial, one before
  // fifo_ready. +break_credit=1 withholds the credit for 150 core cycles after a release.
  // +break_count=1 adds 4 to the credit. +break_entry=1 clears an entry not yet read.
  // +break_ready=1 holds fifo_ready low for 1100 core cycles after a release. +break_gray=1 steps
  // each Gray pointer by more than one bit inside a window that no edge of the receiving clock samples.
  logic [5:0] kept_pointer;
  logic [5:0] bad_dac_gray;

  initial begin
    wait (break_pointer != 0);
    wait (trial == trial_of(2, TOGETHER, STREAM));
    @(negedge dco_rst_n);
    kept_pointer = u_fifo.read_ptr_q;
    force u_fifo.read_ptr_q = kept_pointer;
    force u_fifo.read_gray_q = kept_pointer ^ (kept_pointer >> 1);
    @(posedge dco_rst_n);
    release u_fifo.read_ptr_q;
    release u_fifo.read_gray_q;
    $display("planted: DAC FIFO read pointer %0d kept through the DCO reset of trial %0d", kept_pointer, trial);
  end

  initial begin
    wait (break_alive != 0);
    wait (trial == trial_of(0, NEAR, STREAM));
    @(negedge fifo_core_rst_n);
    force u_fifo.u_alive_sync.stage1_q = 1'b1;
    force u_fifo.u_alive_sync.stage2_q = 1'b1;
    force u_fifo.u_ready_sync.stage1_q = 1'b1;
    force u_fifo.u_ready_sync.stage2_q = 1'b1;
    @(posedge fifo_core_rst_n);
    release u_fifo.u_alive_sync.stage1_q;
    release u_fifo.u_alive_sync.stage2_q;
    release u_fifo.u_ready_sync.stage1_q;
    release u_fifo.u_ready_sync.stage2_q;
    $display("planted: read side release and fifo_ready synchronizers high through the reset of trial %0d", trial);
  end

  initial begin
    wait (break_read != 0);
    wait (trial == trial_of(3, TOGETHER, STREAM));
    @(negedge dco_rst_n);
    @(negedge dco_clk);
    force u_fifo.read_fire = 1'b1;
    @(negedge dco_clk);
    release u_fifo.read_fire;
    @(posedge dco_rst_n);
    @(negedge dco_clk);
    force u_fifo.read_fire = 1'b1;
    @(negedge dco_clk);
    release u_fifo.read_fire;
    wait (trial == trial_of(3, TOGETHER, LIGHT));
    wait (reset_bits != 3'b000);
    @(posedge dco_rst_n);
    wait (u_fifo.write_ptr_q == 6'd2);
    @(negedge dco_clk);
    force u_fifo.read_fire = 1'b1;
    @(negedge dco_clk);
    release u_fifo.read_fire;
    $display("planted: DAC FIFO read enable forced in trials %0d and %0d", trial - 1, trial);
  end

  initial begin
    wait (break_credit != 0);
    wait (trial == trial_of(1, FAR, STREAM));
    @(all_ready);
    force u_fifo.credit_ok = 1'b0;
    repeat (150) @(negedge core_clk);
    release u_fifo.credit_ok;
    $display("planted: credit withheld for 150 core cycles after the release of trial %0d", trial);
  end

  initial begin
    wait (break_count != 0);
    wait (trial == trial_of(0, FAR, RECORD));
    @(all_ready);
    repeat (20) @(negedge core_clk);
    u_fifo.credit_q = u_fifo.credit_q + 7'd4;
    $display("planted: 4 added to the DAC FIFO credit after the release of trial %0d", trial);
  end

  initial begin
    wait (break_entry != 0);
    wait (trial == trial_of(0, NEAR, LIGHT));
    @(all_ready);
    @(negedge core_clk);
    u_fifo.entry_q[5'(u_fifo.read_ptr_q + 6'd8)] = 24'h000000;
    $display("planted: DAC FIFO entry 8 ahead of the read pointer cleared after the release of trial %0d", trial);
  end

  initial begin
    wait (break_ready != 0);
    wait (trial == trial_of(3, FAR, RECORD));
    wait (reset_bits != 3'b000);
    wait (reset_bits == 3'b000);
    @(negedge core_clk);
    force u_fifo.u_ready_sync.stage1_q = 1'b0;
    force u_fifo.u_ready_sync.stage2_q = 1'b0;
    repeat (1100) @(negedge core_clk);
    release u_fifo.u_ready_sync.stage1_q;
    release u_fifo.u_ready_sync.stage2_q;
    $display("planted: fifo_ready held low for 1100 core cycles after the release of trial %0d", trial);
  end

  initial begin
    wait (break_gray != 0);
    wait (trial == trial_of(0, TOGETHER, LIGHT));
    wait (reset_bits != 3'b000);
    @(posedge fifo_core_rst_n);
    wait (u_fifo.write_ptr_q == 6'd1);
    forever begin
      @(posedge core_clk);
      if (dco_rise + 20.0 - $realtime > 1.0 && dco_rise + 20.0 - $realtime < 7.0) break;
    end
    #0.5;
    bad_dac_gray = u_fifo.write_gray_q ^ 6'b000110;
    force u_fifo.write_gray_q = bad_dac_gray;
    @(posedge core_clk);
    #0.5;
    force u_fifo.write_gray_q = u_fifo.write_ptr_q ^ (u_fifo.write_ptr_q >> 1);
    release u_fifo.write_gray_q;
    $display("planted: DAC FIFO write Gray pointer %b for one core cycle after the release of trial %0d", bad_dac_gray, trial);

    wait (trial == trial_of(2, NEAR, LIGHT));
    wait (reset_bits != 3'b000);
    wait (reset_bits == 3'b000);
    @(posedge dco_rst_n);
    wait (u_fifo.read_ptr_q == 6'd3);
    forever begin
      @(posedge core_clk);
      if (dco_rise + 20.0 - $realtime > 1.0 && dco_rise + 20.0 - $realtime < 7.0) break;
    end
    #0.5;
    bad_dac_gray = u_fifo.read_gray_q ^ 6'b101000;
    force u_fifo.read_gray_q = bad_dac_gray;
    @(posedge dco_clk);
    #0.5;
    force u_fifo.read_gray_q = u_fifo.read_ptr_q ^ (u_fifo.read_ptr_q >> 1);
    release u_fifo.read_gray_q;
    $display("planted: DAC FIFO read Gray pointer %b for one DCO edge after the release of trial %0d", bad_dac_gray, trial);
  end

  // Monitor FIFO faults
  // +break_mon_ready=1 holds mon_ready high through a MON_CLK reset. +break_fifo=1 keeps the FIFO
  // pointers through a MON_CLK reset. +break_pop=1 lets the core pop in a MON_CLK reset.
  // +break_hold=1 stops the pops for 120 core cycles after a release. +break_pair=1 changes one
  // falling sample and +break_gap=1 drops two pairs while only the datapath and DCO resets are set.
  // +break_stale=1 drops the first pairs after a MON_CLK release. +break_marker=1 clears marker_ref_q
  // at the release of a MON_CLK reset that met no flip, as if it took that reset, and drops the flag
  // of a later shot.
  logic       kept_bit;
  logic [3:0] kept_bin;
  logic [3:0] kept_wr_bin;
  logic [3:0] kept_gray;
  logic [7:0] kept_select;
  logic [9:0] kept_delay;
  logic [3:0] bad_mon_gray;

  initial begin
    wait (break_gray != 0);
    wait (trial == trial_of(1, TOGETHER, STREAM));
    repeat (100) @(posedge core_clk);
    forever begin
      @(posedge core_clk);
      if (mon_rise + 20.0 - $realtime > 1.0 && mon_rise + 20.0 - $realtime < 7.0) break;
    end
    #0.5;
    bad_mon_gray = u_mon.wr_gray_q ^ 4'b0111;
    if (bad_mon_gray == {~u_mon.rd_gray_mon[3:2], u_mon.rd_gray_mon[1:0]}) begin
      bad_mon_gray = u_mon.wr_gray_q ^ 4'b1110;
    end
    force u_mon.wr_gray_q = bad_mon_gray;
    @(posedge mon_domain_clk);
    #0.5;
    force u_mon.wr_gray_q = u_mon.wr_bin_q ^ (u_mon.wr_bin_q >> 1);
    release u_mon.wr_gray_q;
    forever begin
      @(posedge mon_domain_clk);
      #0.5;
      if (mon_valid) break;
    end
    bad_mon_gray = u_mon.rd_gray_q ^ 4'b1011;
    force u_mon.rd_gray_q = bad_mon_gray;
    @(posedge core_clk);
    #0.5;
    force u_mon.rd_gray_q = u_mon.rd_bin_q ^ (u_mon.rd_bin_q >> 1);
    release u_mon.rd_gray_q;
    $display("planted: monitor FIFO Gray pointer steps in trial %0d", trial);
  end

  initial begin
    wait (break_mon_ready != 0);
    wait (trial == trial_of(3, NEAR, STREAM));
    @(posedge csr_mon_reset);
    force u_mon.u_alive_sync.stage1_q = 1'b1;
    force u_mon.u_alive_sync.stage2_q = 1'b1;
    @(negedge csr_mon_reset);
    release u_mon.u_alive_sync.stage1_q;
    release u_mon.u_alive_sync.stage2_q;
    $display("planted: mon_ready held high through the MON_CLK reset of trial %0d", trial);
  end

  initial begin
    wait (break_fifo != 0);
    wait (trial == trial_of(2, FAR, STREAM));
    @(posedge csr_mon_reset);
    @(negedge core_clk);
    kept_bin    = u_mon.rd_bin_q;
    kept_gray   = u_mon.rd_gray_q;
    kept_select = u_mon.rd_select_q;
    force u_mon.rd_bin_q = kept_bin;
    force u_mon.rd_gray_q = kept_gray;
    force u_mon.rd_select_q = kept_select;
    kept_wr_bin = kept_bin + 4'd3;
    force u_mon.wr_bin_q = kept_wr_bin;
    force u_mon.wr_gray_q = kept_wr_bin ^ (kept_wr_bin >> 1);
    @(posedge mon_rst_n);
    release u_mon.wr_bin_q;
    release u_mon.wr_gray_q;
    @(posedge mon_ready);
    release u_mon.rd_bin_q;
    release u_mon.rd_gray_q;
    release u_mon.rd_select_q;
    $display("planted: monitor FIFO pointers kept through the MON_CLK reset of trial %0d", trial);
  end

  initial begin
    wait (break_pop != 0);
    wait (trial == trial_of(2, REGISTER, STREAM));
    @(posedge csr_mon_reset);
    force u_mon.fifo_hold = 1'b0;
    repeat (20) @(negedge core_clk);
    release u_mon.fifo_hold;
    $display("planted: monitor FIFO pops in the MON_CLK reset of trial %0d", trial);
  end

  initial begin
    wait (break_hold != 0);
    wait (trial == trial_of(1, NEAR, STREAM));
    @(all_ready);
    force u_mon.fifo_pop = 1'b0;
    repeat (120) @(negedge core_clk);
    release u_mon.fifo_pop;
    $display("planted: no monitor FIFO pops for 120 core cycles after the release of trial %0d", trial);
  end

  initial begin
    wait (break_pair != 0);
    wait (trial == trial_of(0, REGISTER, LIGHT));
    wait (reset_bits != 3'b000);
    repeat (50) @(posedge mon_domain_clk);
    #1;
    u_mon.pair_second_q = u_mon.pair_second_q + 12'd3;
    $display("planted: one falling sample changed in the reset of trial %0d", trial);
  end

  initial begin
    wait (break_gap != 0);
    wait (trial == trial_of(0, FAR, STREAM));
    wait (reset_bits != 3'b000);
    repeat (50) @(posedge mon_domain_clk);
    #1;
    force u_mon.pair_valid_q = 1'b0;
    repeat (2) @(posedge mon_domain_clk);
    #1;
    release u_mon.pair_valid_q;
    $display("planted: two monitor pairs dropped in the reset of trial %0d", trial);
  end

  initial begin
    wait (break_stale != 0);
    wait (trial == trial_of(2, TOGETHER, LIGHT));
    @(posedge mon_rst_n);
    force u_mon.pair_valid_q = 1'b0;
    repeat (4) @(posedge mon_domain_clk);
    #1;
    release u_mon.pair_valid_q;
    $display("planted: first monitor pairs after the MON_CLK release of trial %0d dropped", trial);
  end

  int marker_trial = 0;
  int flips_kept = 0;

  initial begin
    wait (break_marker != 0);
    forever begin
      wait (trial >= trial_of(1, REGISTER, STREAM) && !clean);
      @(posedge mon_rst_n);
      if (light_toggle && !marker_owed) break;
      wait (clean);
    end
    force u_mon.marker_ref_q = 1'b0;
    @(negedge mon_domain_clk);
    release u_mon.marker_ref_q;
    $display("planted: marker_ref_q cleared by the MON_CLK reset of trial %0d", trial);
    marker_trial = trial + 2;
    wait (trial == marker_trial && clean);
    flips_kept = flip_count;
    force u_mon.entry_marker = 2'b00;
    wait (flip_count > flips_kept);
    repeat (8) @(posedge mon_domain_clk);
    release u_mon.entry_marker;
    $display("planted: flag of the clean shot of trial %0d dropped", marker_trial);
  end

  // Capture and light faults
  // +break_handshake=1 flips the acknowledge in the core for one core cycle and, in a later trial,
  // arm_mon for one MON_CLK cycle, both with no capture armed. +break_drop=1 masks reset_drop
  // through a reset, forces it high for one cycle of a clean capture and holds dropped_q low through
  // another reset. +break_ack=1 holds ack_q through a MON_CLK reset. +break_capture=1 skips a port A
  // address in one capture and delays another by one cycle. +break_light=1 holds arm_mon back over
  // the light of a capture's shot, and a second shot brings the record. +break_flip=1 flips the light
  // toggle on a DCO edge that reads no sample 0 and, in another trial, 1 ns after a DCO reset is set.
  // +break_stuck=1 holds the acknowledge in the core for 3010 core cycles after the arm of a clean
  // capture. +break_arm=1 blocks the arm of a clean capture. +break_cover=1 holds every trial of all three
  // resets back from the wait for the light.
  initial begin
    wait (break_handshake != 0);
    wait (trial == trial_of(0, TOGETHER, STREAM));
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    kept_bit = u_mon.u_ack_sync.stage2_q;
    force u_mon.u_ack_sync.stage2_q = ~kept_bit;
    @(negedge core_clk);
    release u_mon.u_ack_sync.stage2_q;
    wait (trial == trial_of(0, REGISTER, STREAM));
    @(all_ready);
    @(posedge mon_domain_clk);
    #1.0;
    kept_bit = u_mon.arm_mon;
    force u_mon.arm_mon = ~kept_bit;
    @(posedge mon_domain_clk);
    #1.0;
    release u_mon.arm_mon;
    fire_shot();
    $display("planted: acknowledge flipped in the core in trial %0d and arm_mon in trial %0d, both while no capture was open",
             trial_of(0, TOGETHER, STREAM), trial);
  end

  initial begin
    wait (break_drop != 0);
    wait (trial == trial_of(0, TOGETHER, RECORD));
    wait (reset_bits != 3'b000);
    force u_mon.reset_drop = 1'b0;
    @(posedge dp_rst_n);
    release u_mon.reset_drop;
    wait (trial == trial_of(0, NEAR, RECORD) && clean);
    repeat (300) @(posedge core_clk);
    @(negedge core_clk);
    force u_mon.reset_drop = 1'b1;
    @(negedge core_clk);
    release u_mon.reset_drop;
    wait (trial == trial_of(0, FAR, LIGHT) && !clean);
    @(posedge csr_core_reset);
    @(negedge core_clk);
    @(negedge core_clk);
    force u_mon.dropped_q = 1'b0;
    @(posedge dp_rst_n);
    release u_mon.dropped_q;
    $display("planted: reset_drop and dropped_q forced in trials %0d, %0d and %0d", trial_of(0, TOGETHER, RECORD),
             trial_of(0, NEAR, RECORD), trial_of(0, FAR, LIGHT));
  end

  initial begin
    wait (break_ack != 0);
    wait (trial == trial_of(2, TOGETHER, RECORD));
    @(negedge mon_rst_n);
    kept_bit = u_mon.ack_q;
    force u_mon.ack_q = kept_bit;
    @(posedge mon_rst_n);
    @(posedge mon_domain_clk);
    #1.0;
    release u_mon.ack_q;
    $display("planted: ack_q held through the MON_CLK reset of trial %0d", trial);
  end

  initial begin
    wait (break_capture != 0);
    wait (trial == trial_of(1, NEAR, LIGHT) && clean);
    wait (u_mon.capture_state_q == 2'd2 && u_mon.write_addr_q == 9'd100);
    @(negedge mon_domain_clk);
    u_mon.write_addr_q = u_mon.write_addr_q + 9'd1;
    wait (trial == trial_of(1, NEAR, RECORD) && clean);
    wait (capture_outstanding);
    kept_delay = u_mon.arm_delay_q;
    force u_mon.arm_delay_q = kept_delay + 10'd1;
    wait (u_mon.capture_state_q == 2'd1 || u_mon.capture_state_q == 2'd2);
    @(negedge mon_domain_clk);
    release u_mon.arm_delay_q;
    $display("planted: port A address skipped in trial %0d, capture delayed in trial %0d", trial - 1, trial);
  end

  int flips_seen;

  initial begin
    wait (break_light != 0);
    wait (trial == trial_of(2, NEAR, RECORD) && clean);
    kept_bit = u_mon.arm_mon;
    force u_mon.arm_mon = kept_bit;
    wait (capture_outstanding);
    flips_seen = flip_count;
    wait (flip_count > flips_seen);
    repeat (20) @(posedge mon_domain_clk);
    release u_mon.arm_mon;
    fire_shot();
    $display("planted: arm_mon held back over the light of the clean shot of trial %0d", trial);
  end

  initial begin
    wait (break_flip != 0);
    wait (trial == trial_of(1, REGISTER, STREAM));
    repeat (30) @(posedge core_clk);
    @(posedge dco_clk);
    u_fifo.light_toggle_q <= ~u_fifo.light_toggle_q;
    wait (trial == trial_of(2, NEAR, STREAM));
    @(posedge csr_dco_reset);
    #1;
    kept_bit = u_fifo.light_toggle_q;
    force u_fifo.light_toggle_q = ~kept_bit;
    #1;
    release u_fifo.light_toggle_q;
    $display("planted: light toggle flipped on a DCO edge in trial %0d and 1 ns after a DCO reset in trial %0d",
             trial_of(1, REGISTER, STREAM), trial);
  end

  initial begin
    wait (break_stuck != 0);
    wait (trial == trial_of(1, FAR, RECORD) && clean);
    wait (capture_outstanding);
    kept_bit = u_mon.u_ack_sync.stage1_q;
    force u_mon.u_ack_sync.stage1_q = kept_bit;
    repeat (3010) @(posedge core_clk);
    release u_mon.u_ack_sync.stage1_q;
    $display("planted: acknowledge held in the core for 3010 core cycles in the clean capture of trial %0d",
             trial_of(1, FAR, RECORD));
  end

  initial begin
    wait (break_arm != 0);
    wait (trial == trial_of(3, NEAR, ACKNOWLEDGE) && clean);
    force u_mon.arm = 1'b0;
    @(negedge shot_start);
    release u_mon.arm;
    $display("planted: arm blocked in the clean capture of trial %0d", trial);
  end

  // Run
  initial begin
    for (int i = 0; i < 16; i++) first_offsets[i] = 0;
    for (int c = 0; c < COMBOS; c++) begin
      for (int i = 0; i < 4; i++) begin
        mode_trials[c][i]  = 0;
        point_trials[c][i] = 0;
        point_met[c][i]    = 0;
      end
    end
    repeat (6) @(posedge mon_clk);
    rst_n = 1'b1;
    wait (mon_ready && fifo_ready);
    repeat (100) @(posedge core_clk);

    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < COMBOS; c++) begin
        for (int m = 0; m < MODES; m++) begin
          for (int p = 0; p < POINTS; p++) begin
            run_trial(c, m, p);
          end
        end
      end
    end

    repeat (40) @(posedge core_clk);
    $display("TRIALS %0d in %0d rounds, seed %0d, DCO start %0.3f ns, MON_CLK start %0.3f ns", trial, rounds, seed_given,
             dco_start, mon_start);
    for (int c = 0; c < COMBOS; c++) begin
      $display("COMBINATION %-20s trials together %0d, 1-8 apart %0d, 9-368 apart %0d, frame apart %0d; state met: mid-stream %0d/%0d, light wait %0d/%0d, record %0d/%0d, acknowledge %0d/%0d",
               combo_name(c), mode_trials[c][0], mode_trials[c][1], mode_trials[c][2], mode_trials[c][3],
               point_met[c][0], point_trials[c][0], point_met[c][1], point_trials[c][1], point_met[c][2],
               point_trials[c][2], point_met[c][3], point_trials[c][3]);
      for (int p = 0; p < POINTS; p++) begin
        if (point_met[c][p] == 0) begin
          fail(COVERAGE, $sformatf("%s resets %s: none of %0d trials met that state", combo_name(c), point_name(p),
                                   point_trials[c][p]));
        end
      end
    end
    $display("DAC FIFO releases checked %0d, credit returns %0d, conservation checks %0d, lane pairs %0d",
             fifo_releases, credit_returns, conservation_checks, lane_words);
    $display("MONITOR releases checked %0d, %0d FIFO entries, %0d flagged (%0d rising, %0d falling samples), %0d shots, %0d light flips",
             mon_releases, entries, markers, marker_rising, marker_falling, shots, flip_count);
    $display("CAPTURES %0d arms, %0d acknowledges, %0d dropped, %0d records checked against the light, %0d completed on a later shot's light, longest acknowledge after a MON_CLK reset %0.1f ns (limit %0.1f ns)",
             arms, acks, drops, records_checked, light_shots, ack_latency_max, ACK_LIMIT);
    $display("GRAY steps checked %0d", gray_steps);
    $display("FIRST entry after a MON_CLK release, samples after the release edge: %0d x 2, %0d x 3, %0d x 4, %0d later",
             first_offsets[2], first_offsets[3], first_offsets[4], first_offsets[15]);
    if (errors != 0) begin
      $display("FAIL: csr_reset_tb, %0d errors", errors);
      $finish;
    end
    $display("PASS: csr_reset_tb");
    $finish;
  end

  initial begin
    #12ms;
    $display("FAIL: csr_reset_tb time-out");
    $finish;
  end

endmodule
