// DAC FIFO unit testbench: datapath and DCO resets stepped over the pointer crossings and the release
`timescale 1ns / 1ps

module dac_fifo_reset_tb;

    localparam real CORE_HALF = 4.3475;
    localparam real DCO_HALF = 10.0;
    localparam int  PIPELINE = 12;
    localparam int  FULL_CREDIT = 64;
    localparam logic [11:0] IDLE_CODE = 12'h800;

    // One SPI frame at 20 MHz (64 SCK periods, 3.2 us) is the shortest CSR reset, 369 core cycles.
    localparam int  FRAME_CYCLES = 369;

    // clocks
    int  seed = 1;
    real dco_start = 0.0;

    logic core_clk = 1'b0;
    logic dco = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        dco_start = 0.001 * ((($random(seed) % 19997) + 19997) % 19997);
    end

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(dco_start);
        forever #(DCO_HALF) dco = ~dco;
    end

    // clocks and resets as the chip builds them
    logic rst_n = 1'b0;
    logic csr_core_reset = 1'b0;
    logic csr_dco_reset = 1'b0;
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
        .mon_clk         (1'b0),
        .spi_sck         (1'b0),
        .rst_n           (rst_n),
        .spi_cs_n        (1'b1),
        .test_mode       (1'b0),
        .csr_core_reset  (csr_core_reset),
        .csr_dco_reset   (csr_dco_reset),
        .csr_mon_reset   (1'b0),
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
    // It issues a pair on every other cycle while the credit allows, as the wave player does, and
    // its pipeline is cleared by the datapath reset only. Pair p carries codes that never equal
    // the idle code, so every word on the lanes names its pair.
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
    int          issued_pairs = 0;
    logic [12:0] pipe_q [PIPELINE];
    int          pipe_pair [PIPELINE];
    logic        code_valid;
    logic        code_odd;
    logic [11:0] code;
    int          code_pair;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_phase_q <= 1'b0;
            pair_issue   <= 1'b0;
            for (int i = 0; i < PIPELINE; i++) begin
                pipe_q[i]    <= '0;
                pipe_pair[i] <= -1;
            end
        end else begin
            pair_issue <= !pair_phase_q && credit_ok;
            if (pair_phase_q) begin
                pair_phase_q <= 1'b0;
                pipe_q[0]    <= {1'b1, 1'b1, 11'd0};
                pipe_pair[0] <= issued_pairs - 1;
            end else if (credit_ok) begin
                pair_phase_q <= 1'b1;
                pipe_q[0]    <= {1'b1, 1'b0, 11'd0};
                pipe_pair[0] <= issued_pairs;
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

    assign code_valid = pipe_q[PIPELINE-1][12];
    assign code_odd   = pipe_q[PIPELINE-1][11];
    assign code_pair  = pipe_pair[PIPELINE-1];
    assign code       = code_odd ? odd_code(code_pair) : even_code(code_pair);

    logic        lane_a_ck;
    logic [11:0] lane_a_d;
    logic        lane_b_ck;
    logic [11:0] lane_b_d;

    dac_fifo u_fifo (
        .core_clk        (core_clk),
        .fifo_core_rst_n (fifo_core_rst_n),
        .code_valid      (code_valid),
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
        .lane_b_d        (lane_b_d)
    );

    // error reporting, the first five of each check
    typedef enum {
        RELEASE, CREDIT_RETURN, READY, UNDERRUN, CONSERVATION, FULL, LANE_IN_RESET, LANE_SPURIOUS,
        LANE_READY, LANE_ORDER, GRAY_WRITE, GRAY_READ, THROUGHPUT, COVERAGE
    } check_t;

    int errors = 0;
    int shown [16];

    initial begin
        for (int i = 0; i < 16; i++) shown[i] = 0;
    end

    task automatic fail(input check_t check, input string message);
        errors++;
        shown[check]++;
        if (shown[check] <= 5) begin
            $display("FAIL t=%0t: %s", $time, message);
        end
    endtask

    // Empty at the release
    // Both sides leave reset with every pointer and synchronizer at zero, and the credit and the
    // read side wait for the other side.
    int releases_checked = 0;

    task automatic release_state(input string side);
        if (u_fifo.write_ptr_q !== 6'd0 || u_fifo.write_gray_q !== 6'd0 || u_fifo.read_ptr_q !== 6'd0 ||
            u_fifo.read_gray_q !== 6'd0 || u_fifo.write_gray_dco !== 6'd0 || u_fifo.read_gray_core !== 6'd0 ||
            u_fifo.read_seen_q !== 6'd0 || u_fifo.credit_live_q !== 1'b0 || u_fifo.running_q !== 1'b0) begin
            fail(RELEASE, $sformatf("DAC FIFO not empty at the %s release: write %0d/%b read %0d/%b, seen in DCO %b, in core %b/%0d, credit live %b, running %b",
                           side, u_fifo.write_ptr_q, u_fifo.write_gray_q, u_fifo.read_ptr_q, u_fifo.read_gray_q,
                           u_fifo.write_gray_dco, u_fifo.read_gray_core, u_fifo.read_seen_q, u_fifo.credit_live_q,
                           u_fifo.running_q));
        end
        releases_checked++;
    endtask

    always @(posedge fifo_core_rst_n) begin
        if (rst_n) release_state("core side");
    end

    always @(posedge dco_rst_n) begin
        if (rst_n) release_state("read side");
    end

    // Credit after the read side's release
    // read_alive_q rises on the first DCO edge after the release and passes two core flops, so the
    // credit may return on the third core edge after it at the earliest.
    int  alive_edges = -1;
    int  credit_returns = 0;

    always @(posedge core_clk) begin
        if (!fifo_core_rst_n || !dco_rst_n || !u_fifo.read_alive_q) begin
            alive_edges = -1;
        end else if (alive_edges < 0) begin
            alive_edges = 1;
        end else begin
            alive_edges++;
        end
    end

    logic credit_live_seen = 1'b0;

    always @(posedge core_clk) begin
        #0.1;
        if (u_fifo.credit_live_q && !credit_live_seen) begin
            credit_returns++;
            if (!dco_rst_n || alive_edges < 3) begin
                fail(CREDIT_RETURN, $sformatf("credit returned %0d core edges after the read side left reset (DCO reset %b), needs 3",
                               alive_edges, !dco_rst_n));
            end
        end
        credit_live_seen = u_fifo.credit_live_q;
    end

    // fifo_ready and underrun
    always @(negedge core_clk) begin
        if ((!fifo_core_rst_n || !dco_rst_n || csr_core_reset || csr_dco_reset) && fifo_ready !== 1'b0) begin
            fail(READY, "fifo_ready high while the DAC FIFO is in reset");
        end
        if (underrun_evt) begin
            fail(UNDERRUN, "underrun with the source always ready");
        end
    end

    // Credit conservation
    // After every core edge with the credit live, the credit in samples plus two for each pair
    // issued and not yet written and two for each entry not yet seen read is 64.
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

    // No write into a full FIFO
    always @(posedge core_clk) begin
        if (fifo_core_rst_n && u_fifo.write_odd && 6'(u_fifo.write_ptr_q - u_fifo.read_ptr_q) > 6'd31) begin
            fail(FULL, $sformatf("DAC FIFO write into a full FIFO (%0d entries unread)", 6'(u_fifo.write_ptr_q - u_fifo.read_ptr_q)));
        end
    end

    // Lanes
    // Words launched on a DCO edge inside the reset must be idle. After a release the first word
    // must be the first pair issued after it, and every later word the next pair.
    logic launch_in_reset = 1'b0;
    logic launch_ready = 1'b0;
    logic launch_expect = 1'b0;
    bit   lane_expect = 0;
    int   lane_next = 0;
    int   lane_words = 0;
    int   first_after = -1;

    always @(posedge dco_clk) begin
        launch_in_reset <= !dco_rst_n;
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
                    fail(LANE_IN_RESET, $sformatf("lanes A %h B %h from a DCO edge inside the reset", lane_a_d, lane_b_d));
                end else if (!launch_expect) begin
                    fail(LANE_SPURIOUS, $sformatf("lanes A %h B %h with no pair issued since the reset", lane_a_d, lane_b_d));
                end else begin
                    if (!launch_ready) begin
                        fail(LANE_READY, $sformatf("lanes A %h B %h before fifo_ready", lane_a_d, lane_b_d));
                    end
                    if (lane_a_d !== even_code(lane_next) || lane_b_d !== odd_code(lane_next)) begin
                        fail(LANE_ORDER, $sformatf("lanes A %h B %h, expected pair %0d (A %h B %h), first pair after the release %0d",
                                                   lane_a_d, lane_b_d, lane_next, even_code(lane_next), odd_code(lane_next),
                                                   first_after));
                    end
                    lane_next++;
                    lane_words++;
                end
            end
        end
    end

    // Gray pointers, at most one bit per edge of the own clock
    // Each edge is judged one edge later from the values seen before both edges. A larger step is
    // allowed only from an edge where the pointer or the synchronizer receiving it was in reset.
    function automatic int bits_changed(input logic [5:0] earlier, input logic [5:0] later);
        int count;
        count = 0;
        for (int i = 0; i < 6; i++) begin
            count += int'(earlier[i] !== later[i]);
        end
        return count;
    endfunction

    logic [5:0] write_gray_seen = '0;
    bit         write_gray_judged = 0;
    int         write_gray_steps = 0;
    logic [5:0] read_gray_seen = '0;
    bit         read_gray_judged = 0;
    int         read_gray_steps = 0;

    always @(negedge fifo_core_rst_n) write_gray_judged = 0;
    always @(negedge dco_rst_n) read_gray_judged = 0;

    always @(posedge core_clk) begin
        if (write_gray_judged && bits_changed(write_gray_seen, u_fifo.write_gray_q) > 1) begin
            fail(GRAY_WRITE, $sformatf("DAC FIFO write Gray pointer stepped %b to %b", write_gray_seen, u_fifo.write_gray_q));
        end
        write_gray_steps += int'(write_gray_judged && u_fifo.write_gray_q !== write_gray_seen);
        write_gray_seen   = u_fifo.write_gray_q;
        write_gray_judged = fifo_core_rst_n && dco_rst_n;
    end

    always @(posedge dco_clk) begin
        if (read_gray_judged && bits_changed(read_gray_seen, u_fifo.read_gray_q) > 1) begin
            fail(GRAY_READ, $sformatf("DAC FIFO read Gray pointer stepped %b to %b", read_gray_seen, u_fifo.read_gray_q));
        end
        read_gray_steps += int'(read_gray_judged && u_fifo.read_gray_q !== read_gray_seen);
        read_gray_seen   = u_fifo.read_gray_q;
        read_gray_judged = dco_rst_n && fifo_core_rst_n;
    end

    // Planted faults, each in its own trials
    // +break_pointer=1 keeps the read pointer through one DCO reset, as if its flops were on the
    // chip reset. +break_alive=1 holds the read side's release and fifo_ready synchronizers high
    // through one datapath reset. +break_read=1 forces the read enable for one DCO edge inside a
    // reset, one right after its release and, in the next trial, one before fifo_ready.
    // +break_credit=1 withholds the credit from the source for 80 core cycles after fifo_ready.
    // +break_gray=1 steps each Gray pointer by more than one bit after a release, inside a window
    // that no edge of the receiving clock samples.
    int  trial = 0;
    int  break_pointer = 0;
    int  break_alive = 0;
    int  break_read = 0;
    int  break_credit = 0;
    int  break_gray = 0;
    real dco_rise = 0.0;

    always @(posedge dco_clk) dco_rise = $realtime;

    initial begin
        void'($value$plusargs("break_pointer=%d", break_pointer));
        void'($value$plusargs("break_alive=%d", break_alive));
        void'($value$plusargs("break_read=%d", break_read));
        void'($value$plusargs("break_credit=%d", break_credit));
        void'($value$plusargs("break_gray=%d", break_gray));
    end

    initial begin
        wait (break_read != 0);
        wait (trial == 40);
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
        wait (trial == 41);
        @(posedge dco_rst_n);
        wait (u_fifo.write_ptr_q == 6'd2);
        @(negedge dco_clk);
        force u_fifo.read_fire = 1'b1;
        @(negedge dco_clk);
        release u_fifo.read_fire;
        $display("planted: read enable forced in trials 40 and 41");
    end

    initial begin
        wait (break_credit != 0);
        wait (trial == 50);
        @(posedge fifo_core_rst_n);
        wait (fifo_ready);
        repeat (50) @(negedge core_clk);
        force u_fifo.credit_ok = 1'b0;
        repeat (80) @(negedge core_clk);
        release u_fifo.credit_ok;
        $display("planted: credit withheld for 80 core cycles in trial %0d", trial);
    end

    logic [5:0] kept_pointer;

    initial begin
        wait (break_pointer != 0);
        wait (trial == 30);
        @(negedge dco_rst_n);
        kept_pointer = u_fifo.read_ptr_q;
        force u_fifo.read_ptr_q = kept_pointer;
        force u_fifo.read_gray_q = kept_pointer ^ (kept_pointer >> 1);
        @(posedge dco_rst_n);
        release u_fifo.read_ptr_q;
        release u_fifo.read_gray_q;
        $display("planted: read pointer %0d kept through the DCO reset of trial %0d", kept_pointer, trial);
    end

    initial begin
        wait (break_alive != 0);
        wait (trial == 5);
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

    logic [5:0] bad_gray;

    initial begin
        wait (break_gray != 0);
        wait (trial == 12);
        @(posedge fifo_core_rst_n);
        wait (u_fifo.write_ptr_q == 6'd1);
        forever begin
            @(posedge core_clk);
            if (dco_rise + 20.0 - $realtime > 1.0 && dco_rise + 20.0 - $realtime < 7.0) break;
        end
        #0.5;
        bad_gray = u_fifo.write_gray_q ^ 6'b000110;
        force u_fifo.write_gray_q = bad_gray;
        @(posedge core_clk);
        #0.5;
        force u_fifo.write_gray_q = u_fifo.write_ptr_q ^ (u_fifo.write_ptr_q >> 1);
        release u_fifo.write_gray_q;
        $display("planted: write Gray pointer %b for one core cycle after the release of trial %0d", bad_gray, trial);

        wait (trial == 45);
        @(posedge dco_rst_n);
        wait (u_fifo.read_ptr_q == 6'd3);
        forever begin
            @(posedge core_clk);
            if (dco_rise + 20.0 - $realtime > 1.0 && dco_rise + 20.0 - $realtime < 7.0) break;
        end
        #0.5;
        bad_gray = u_fifo.read_gray_q ^ 6'b101000;
        force u_fifo.read_gray_q = bad_gray;
        @(posedge dco_clk);
        #0.5;
        force u_fifo.read_gray_q = u_fifo.read_ptr_q ^ (u_fifo.read_ptr_q >> 1);
        release u_fifo.read_gray_q;
        $display("planted: read Gray pointer %b for one DCO edge after the release of trial %0d", bad_gray, trial);
    end

    // One stepped reset
    // The CSR bit changes on a core edge, as the RESET register does, and is held for one frame.
    task automatic wait_cycles(input int low, input int high);
        repeat (low + ((($random(seed) % (high - low + 1)) + (high - low + 1)) % (high - low + 1))) @(posedge core_clk);
    endtask

    task automatic hold_core_reset();
        csr_core_reset <= 1'b1;
        repeat (FRAME_CYCLES) @(posedge core_clk);
        csr_core_reset <= 1'b0;
    endtask

    task automatic trial_end(input string label);
        int words_before;
        words_before = lane_words;
        fork
            wait (fifo_ready);
            repeat (1000) @(posedge core_clk);
        join_any
        disable fork;
        if (!fifo_ready) begin
            fail(THROUGHPUT, $sformatf("%s: fifo_ready not back 1000 core cycles after the release", label));
        end
        repeat (150) @(posedge core_clk);
        if (lane_words - words_before < 40) begin
            fail(THROUGHPUT, $sformatf("%s: only %0d pairs on the lanes in 1.3 us after fifo_ready", label, lane_words - words_before));
        end
    endtask

    // Datapath reset set k core edges after a write pointer update, which reaches the DCO side
    // two or three DCO edges later and comes back as a read pointer update
    task automatic core_trial(input int k);
        trial++;
        wait_cycles(100, 400);
        @(negedge core_clk);
        while (!u_fifo.write_odd) @(negedge core_clk);
        @(posedge core_clk);
        repeat (k) @(posedge core_clk);
        hold_core_reset();
        trial_end($sformatf("datapath reset %0d edges after a write", k));
    endtask

    // DCO reset held for one frame, set or released on a core edge in phase bin j of the DCO period.
    // Set edges at every phase meet the read pointer update and its two core flops, and releases at
    // every phase meet the DCO edges of the read side's release synchronizer.
    real core_rise = 0.0;
    real core_period = 2.0 * CORE_HALF;

    always @(posedge core_clk) begin
        core_period = $realtime - core_rise;
        core_rise   = $realtime;
    end

    function automatic real dco_phase(input real offset);
        real phase;
        phase = $realtime + offset - dco_rise;
        return phase - 20.0 * $floor(phase / 20.0);
    endfunction

    int release_bins [23];
    int set_bins [23];

    task automatic dco_trial(input int j, input bit by_release);
        real ahead;
        trial++;
        wait_cycles(100, 400);
        ahead = by_release ? (FRAME_CYCLES + 1) * core_period : core_period;
        forever begin
            @(posedge core_clk);
            #0.01;
            if ($rtoi(dco_phase(ahead - 0.01) * 23.0 / 20.0) == j) break;
        end
        @(posedge core_clk);
        set_bins[$rtoi(dco_phase(0.0) * 23.0 / 20.0)]++;
        csr_dco_reset <= 1'b1;
        repeat (FRAME_CYCLES) @(posedge core_clk);
        release_bins[$rtoi(dco_phase(0.0) * 23.0 / 20.0)]++;
        csr_dco_reset <= 1'b0;
        if (by_release) trial_end($sformatf("DCO reset released in phase bin %0d", j));
        else trial_end($sformatf("DCO reset set in phase bin %0d", j));
    endtask

    int release_bins_hit;
    int set_bins_hit;

    initial begin
        for (int j = 0; j < 23; j++) begin
            release_bins[j] = 0;
            set_bins[j] = 0;
        end
        repeat (6) @(posedge dco);
        rst_n = 1'b1;
        wait (fifo_ready);
        repeat (300) @(posedge core_clk);

        for (int round = 0; round < 3; round++) begin
            for (int k = 0; k < 8; k++) begin
                core_trial(k);
            end
        end
        for (int j = 0; j < 23; j++) begin
            dco_trial(j, 1'b0);
        end
        for (int j = 0; j < 23; j++) begin
            dco_trial(j, 1'b1);
        end

        release_bins_hit = 0;
        set_bins_hit = 0;
        for (int j = 0; j < 23; j++) begin
            release_bins_hit += int'(release_bins[j] > 0);
            set_bins_hit += int'(set_bins[j] > 0);
        end
        if (release_bins_hit < 23 || set_bins_hit < 23) begin
            fail(COVERAGE, $sformatf("DCO resets met only %0d set and %0d release phase bins of 23", set_bins_hit, release_bins_hit));
        end
        $display("DCO resets: releases in %0d, set edges in %0d of 23 phase bins of the DCO period", release_bins_hit, set_bins_hit);

        $display("TRIALS %0d, releases checked %0d, credit returns %0d, conservation checks %0d, lane pairs %0d",
                 trial, releases_checked, credit_returns, conservation_checks, lane_words);
        $display("GRAY steps checked: write pointer %0d, read pointer %0d", write_gray_steps, read_gray_steps);
        if (errors != 0) begin
            $display("FAIL: dac_fifo_reset_tb, %0d errors", errors);
            $finish;
        end
        $display("PASS: dac_fifo_reset_tb");
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL: dac_fifo_reset_tb time-out");
        $finish;
    end

endmodule
