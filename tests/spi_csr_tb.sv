`timescale 1ns / 1ps
// Unit testbench for clock_reset, spi_slave and csr with a mode 0 SPI host at 20 MHz
module spi_csr_tb;

    localparam int  FIR_TAPS   = 8;
    localparam real CORE_HALF  = 4.3475;
    localparam real SCK_HALF   = 25.0;
    localparam real DCO_HALF   = 10.0;
    localparam real MON_HALF   = 10.0;
    localparam int  ANSWER_MAX = 40;

    // Pins and clocks
    logic core_clk = 1'b0;
    logic dco      = 1'b0;
    logic mon_clk  = 1'b0;
    logic spi_sck  = 1'b0;
    logic rst_n    = 1'b1;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en  = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(DCO_HALF) dco = ~dco;
    always #(MON_HALF) mon_clk = ~mon_clk;

    // Clocks and resets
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
    logic csr_core_reset;
    logic csr_dco_reset;
    logic csr_mon_reset;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .dco             (dco),
        .mon_clk         (mon_clk),
        .spi_sck         (spi_sck),
        .rst_n           (rst_n),
        .spi_cs_n        (spi_cs_n),
        .test_mode       (test_mode),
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

    // SPI target
    logic        spi_miso;
    logic        wr_valid;
    logic [15:0] wr_addr;
    logic [31:0] wr_data;
    logic        rd_valid;
    logic [15:0] rd_addr;
    logic        rd_done;
    logic [31:0] rd_data;
    logic [3:0]  rd_revision;

    spi_slave u_spi (
        .sck_clk   (sck_clk),
        .sck_rst_n (sck_rst_n),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .test_mode (test_mode),
        .spi_miso  (spi_miso),
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .wr_valid  (wr_valid),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_valid  (rd_valid),
        .rd_addr   (rd_addr),
        .rd_done     (rd_done),
        .rd_data     (rd_data),
        .rd_revision (rd_revision)
    );

    // Registers
    logic                   play_en;
    logic [1:0]             bank_sel;
    logic                   dither_en;
    logic                   bias_en;
    logic                   lms_en;
    logic [15:0]            idle_level;
    logic [7:0]             pilot_half;
    logic [11:0]            pilot_amp;
    logic [15:0]            bias_min;
    logic [15:0]            bias_max;
    logic [3:0]             bias_gain;
    logic                   bias_negate;
    logic [7:0]             bias_periods;
    logic [9:0]             bias_offset;
    logic [23:0]            power_floor;
    logic [79:0]            setpoints;
    logic [3:0]             lms_mu;
    logic [8:0]             drv_offset;
    logic [9:0]             mon_delay;
    logic [8:0]             lms_align;
    logic [15:0]            mon_scale;
    logic                   bias_wr;
    logic [15:0]            bias_wr_data;
    logic                   coef_wr;
    logic [3:0]             coef_wr_tap;
    logic [11:0]            coef_wr_data;
    logic                   commit_req;
    logic [FIR_TAPS*12-1:0] shadow_flat;
    logic [FIR_TAPS*12-1:0] active_flat;
    logic                   commit_pending;
    logic                   dp_req;
    logic                   dp_we;
    logic [2:0]             dp_sel;
    logic [8:0]             dp_addr;
    logic [31:0]            dp_wdata;
    logic                   dp_done;
    logic                   dp_refused;
    logic [31:0]            dp_rdata;
    logic                   cap_req;
    logic                   cap_sel;
    logic [8:0]             cap_addr;
    logic                   cap_done;
    logic                   cap_refused;
    logic [31:0]            cap_rdata;
    logic                   underrun_evt = 1'b0;
    logic                   trig_ignored_evt = 1'b0;
    logic                   shot_start = 1'b0;
    logic                   dark_evt = 1'b0;
    logic                   capture_dropped_evt = 1'b0;
    logic                   bias_clamped_evt = 1'b0;
    logic                   shot_active = 1'b0;
    logic [1:0]             shot_bank = 2'd0;
    logic                   lms_busy = 1'b0;
    logic                   capture_outstanding = 1'b0;
    logic                   fifo_ready = 1'b0;
    logic                   mon_ready = 1'b0;
    logic [15:0]            bias_value = 16'hB1A5;
    logic [31:0]            lockin_i = 32'h8000_1234;
    logic [31:0]            lockin_q = 32'h0765_4321;
    logic [31:0]            lockin_p = 32'hFEDC_BA98;
    logic [15:0]            lockin_quot = 16'hC001;
    logic [31:0]            lms_error = 32'h1357_9BDF;
    logic [15:0]            lms_passes = 16'h0ACE;

    csr #(.FIR_TAPS(FIR_TAPS)) u_csr (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .dp_rst_n            (dp_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .wr_valid            (wr_valid),
        .wr_addr             (wr_addr),
        .wr_data             (wr_data),
        .rd_valid            (rd_valid),
        .rd_addr             (rd_addr),
        .rd_done             (rd_done),
        .rd_data             (rd_data),
        .rd_revision         (rd_revision),
        .play_en             (play_en),
        .bank_sel            (bank_sel),
        .dither_en           (dither_en),
        .bias_en             (bias_en),
        .lms_en              (lms_en),
        .idle_level          (idle_level),
        .pilot_half          (pilot_half),
        .pilot_amp           (pilot_amp),
        .bias_min            (bias_min),
        .bias_max            (bias_max),
        .bias_gain           (bias_gain),
        .bias_negate         (bias_negate),
        .bias_periods        (bias_periods),
        .bias_offset         (bias_offset),
        .power_floor         (power_floor),
        .setpoints           (setpoints),
        .lms_mu              (lms_mu),
        .drv_offset          (drv_offset),
        .mon_delay           (mon_delay),
        .lms_align           (lms_align),
        .mon_scale           (mon_scale),
        .csr_core_reset      (csr_core_reset),
        .csr_dco_reset       (csr_dco_reset),
        .csr_mon_reset       (csr_mon_reset),
        .bias_wr             (bias_wr),
        .bias_wr_data        (bias_wr_data),
        .coef_wr             (coef_wr),
        .coef_wr_tap         (coef_wr_tap),
        .coef_wr_data        (coef_wr_data),
        .commit_req          (commit_req),
        .shadow_flat         (shadow_flat),
        .active_flat         (active_flat),
        .commit_pending      (commit_pending),
        .dp_req              (dp_req),
        .dp_we               (dp_we),
        .dp_sel              (dp_sel),
        .dp_addr             (dp_addr),
        .dp_wdata            (dp_wdata),
        .dp_done             (dp_done),
        .dp_refused          (dp_refused),
        .dp_rdata            (dp_rdata),
        .cap_req             (cap_req),
        .cap_sel             (cap_sel),
        .cap_addr            (cap_addr),
        .cap_done            (cap_done),
        .cap_refused         (cap_refused),
        .cap_rdata           (cap_rdata),
        .underrun_evt        (underrun_evt),
        .trig_ignored_evt    (trig_ignored_evt),
        .shot_start          (shot_start),
        .dark_evt            (dark_evt),
        .capture_dropped_evt (capture_dropped_evt),
        .bias_clamped_evt    (bias_clamped_evt),
        .shot_active         (shot_active),
        .shot_bank           (shot_bank),
        .lms_busy            (lms_busy),
        .capture_outstanding (capture_outstanding),
        .fifo_ready          (fifo_ready),
        .mon_ready           (mon_ready),
        .bias_value          (bias_value),
        .lockin_i            (lockin_i),
        .lockin_q            (lockin_q),
        .lockin_p            (lockin_p),
        .lockin_quot         (lockin_quot),
        .lms_error           (lms_error),
        .lms_passes          (lms_passes)
    );

    // Error reporting
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR %0t ns: %s", $time, what);
    endtask

    task automatic expect32(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want) begin
            fail($sformatf("%s: got %08h, expected %08h", what, got, want));
        end
    endtask

    // Wave banks and table model
    logic [31:0] memory [0:4][0:511];
    int          dp_delay = 3;
    logic [4:0]  dp_refuse = 5'd0;
    int          dp_count = 0;
    int          dp_left = -1;
    logic        dp_we_q;
    logic [2:0]  dp_sel_q;
    logic [8:0]  dp_addr_q;
    logic [31:0] dp_wdata_q;

    always @(posedge core_clk) begin
        dp_done    <= 1'b0;
        dp_refused <= 1'b0;
        if (dp_req) begin
            if (dp_left >= 0) begin
                fail("dp_req while a request is open");
            end
            dp_count++;
            dp_we_q    <= dp_we;
            dp_sel_q   <= dp_sel;
            dp_addr_q  <= dp_addr;
            dp_wdata_q <= dp_wdata;
            dp_left    <= dp_delay - 1;
        end else if (dp_left > 0) begin
            if (dp_we !== dp_we_q || dp_sel !== dp_sel_q || dp_addr !== dp_addr_q || dp_wdata !== dp_wdata_q) begin
                fail("dp request fields changed before done");
            end
            dp_left <= dp_left - 1;
        end else if (dp_left == 0) begin
            dp_left    <= -1;
            dp_done    <= 1'b1;
            dp_refused <= dp_refuse[dp_sel_q];
            dp_rdata   <= 32'hDEAD_BEEF;
            if (!dp_refuse[dp_sel_q]) begin
                if (dp_we_q) begin
                    memory[dp_sel_q][dp_addr_q] <= dp_wdata_q;
                end else begin
                    dp_rdata <= memory[dp_sel_q][dp_addr_q];
                end
            end
        end
    end

    // Capture model
    logic [31:0] capture [0:1][0:511];
    int          cap_delay = 2;
    logic        cap_refuse = 1'b0;
    int          cap_count = 0;
    int          cap_left = -1;
    logic        cap_sel_q;
    logic [8:0]  cap_addr_q;

    always @(posedge core_clk) begin
        cap_done    <= 1'b0;
        cap_refused <= 1'b0;
        if (cap_req) begin
            cap_count++;
            cap_sel_q  <= cap_sel;
            cap_addr_q <= cap_addr;
            cap_left   <= cap_delay - 1;
        end else if (cap_left > 0) begin
            cap_left <= cap_left - 1;
        end else if (cap_left == 0) begin
            cap_left    <= -1;
            cap_done    <= 1'b1;
            cap_refused <= cap_refuse;
            cap_rdata   <= cap_refuse ? 32'hDEAD_BEEF : capture[cap_sel_q][cap_addr_q];
        end
    end

    // Coefficient sets model
    logic [11:0] shadow [0:FIR_TAPS-1];
    logic [11:0] active [0:FIR_TAPS-1];
    int          coef_count = 0;
    int          commit_count = 0;
    logic        copy_now = 1'b0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_pending <= 1'b0;
            for (int k = 0; k < FIR_TAPS; k++) begin
                shadow[k] <= (k == 0) ? 12'd1024 : 12'd0;
                active[k] <= (k == 0) ? 12'd1024 : 12'd0;
            end
        end else begin
            if (coef_wr) begin
                coef_count++;
                shadow[coef_wr_tap] <= coef_wr_data;
            end
            if (commit_req) begin
                commit_count++;
                commit_pending <= 1'b1;
            end
            if (copy_now && commit_pending) begin
                commit_pending <= 1'b0;
                for (int k = 0; k < FIR_TAPS; k++) begin
                    active[k] <= shadow[k];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < FIR_TAPS; k++) begin
            shadow_flat[12*k +: 12] = shadow[k];
            active_flat[12*k +: 12] = active[k];
        end
    end

    // Request and answer monitor
    int   wr_pulses = 0;
    int   rd_pulses = 0;
    int   bias_pulses = 0;
    int   answer_wait = -1;
    int   answer_max = 0;
    int   answer_last = 0;
    logic answer_check = 1'b1;

    always @(posedge core_clk) begin
        if (wr_valid === 1'b1) begin
            wr_pulses++;
        end
        if (bias_wr === 1'b1) begin
            bias_pulses++;
        end
        if (rd_valid === 1'b1) begin
            rd_pulses++;
            if (answer_wait >= 0) begin
                fail("read request while the previous one is open");
            end
            answer_wait <= 0;
        end else if (rd_done === 1'b1) begin
            if (answer_wait < 0) begin
                fail("read answer without a request");
            end
            answer_last = answer_wait + 1;
            if (answer_check && answer_wait + 1 > answer_max) begin
                answer_max = answer_wait + 1;
            end
            if (answer_check && answer_wait + 1 > ANSWER_MAX) begin
                fail($sformatf("read answered after %0d core cycles", answer_wait + 1));
            end
            answer_wait <= -1;
        end else if (answer_wait >= 0) begin
            answer_wait <= answer_wait + 1;
        end
    end

    // SPI host, mode 0
    // MOSI changes 20 ns after each falling SCK edge. CS rises cs_after ns
    // after the 64th rising edge, and stays high for cs_gap ns.
    real cs_after = 25.0;
    real cs_gap   = 50.0;
    int  write_frames = 0;
    int  read_frames = 0;

    task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] answer);
        logic [63:0] outgoing;
        logic [63:0] incoming;
        outgoing = {command, address, 8'h00, data};
        incoming = 64'd0;
        spi_cs_n = 1'b0;
        #(SCK_HALF - 5.0);
        spi_mosi = outgoing[63];
        #5.0;
        for (int i = 0; i < 64; i++) begin
            spi_sck  = 1'b1;
            incoming = {incoming[62:0], spi_miso};
            if (i < 63) begin
                #(SCK_HALF);
                spi_sck = 1'b0;
                #20.0;
                spi_mosi = outgoing[62-i];
                #(SCK_HALF - 20.0);
            end
        end
        if (cs_after < SCK_HALF) begin
            #(cs_after);
            spi_cs_n = 1'b1;
            #(SCK_HALF - cs_after);
            spi_sck = 1'b0;
        end else begin
            #(SCK_HALF);
            spi_sck = 1'b0;
            #(cs_after - SCK_HALF);
            spi_cs_n = 1'b1;
        end
        spi_mosi = 1'b0;
        #(cs_gap);
        answer = incoming[31:0];
        if (command == 8'h02) begin
            write_frames++;
        end
        if (command == 8'h03) begin
            read_frames++;
        end
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        spi_frame(8'h02, address, data, unused);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
        spi_frame(8'h03, address, 32'h0, data);
    endtask

    task automatic check_read(input logic [15:0] address, input logic [31:0] want);
        logic [31:0] got;
        spi_read(address, got);
        expect32($sformatf("read %04h", address), got, want);
    endtask

    // Crossing checks
    task automatic crossing_fail(input string what);
        errors++;
        $display("FAIL %0t ns: %s", $time, what);
    endtask

    // Read handshake: every rd_toggle flip gets exactly one ack_toggle flip before the next one,
    // and held_rdata is still from that acknowledge to the transmit load at the 32nd edge
    int  read_requests = 0;
    int  read_acks = 0;
    int  read_loads = 0;
    bit  read_open = 0;
    bit  read_taken = 0;
    real ack_time = 0.0;
    real rdata_time = 0.0;

    always @(negedge rst_n) begin
        read_open  = 0;
        read_taken = 0;
    end

    always @(u_spi.rd_toggle) begin
        if (sck_rst_n === 1'b1) begin
            if (read_open) begin
                crossing_fail($sformatf("read request %0d before the previous one was acknowledged", read_requests + 1));
            end
            read_requests++;
            read_open  = 1;
            read_taken = 0;
        end
    end

    always @(posedge core_clk) begin
        if (rd_valid === 1'b1) begin
            read_taken = 1;
        end
    end

    always @(u_spi.ack_toggle) begin
        if (core_rst_n === 1'b1) begin
            ack_time = $realtime;
            if (!read_open) begin
                crossing_fail($sformatf("read acknowledge after acknowledge %0d without an open request", read_acks));
            end else begin
                read_acks++;
                if (!read_taken) begin
                    crossing_fail($sformatf("read acknowledge %0d without an rd_valid pulse", read_acks));
                end
            end
            read_open = 0;
        end
    end

    always @(u_spi.held_rdata) begin
        rdata_time = $realtime;
    end

    always @(posedge sck_clk) begin
        if (sck_rst_n === 1'b1 && u_spi.frame_rst_n === 1'b1 && u_spi.at_answer && u_spi.command_q == 8'h03 &&
            u_spi.ack_sck == u_spi.rd_toggle) begin
            read_loads++;
            if (read_open) begin
                crossing_fail("tx_shift loads held_rdata before the acknowledge of its request");
            end
            if (rdata_time > ack_time) begin
                crossing_fail($sformatf("held_rdata changed %0.1f ns after the acknowledge, before tx_shift loads it",
                                        rdata_time - ack_time));
            end
        end
    end

    // SCK domain release after rst_n rises, or spi_cs_n rises while the SCK domain is in reset
    // Silicon takes a fifth edge when u_cs_sync misses the first one. Simulation never does, so
    // the bench holds the release to the fourth edge and 4 core cycles.
    localparam int  RELEASE_EDGES = 4;
    localparam real RELEASE_NS    = RELEASE_EDGES * 2.0 * CORE_HALF;

    string release_cause = "";
    real   release_start = 0.0;
    int    release_edges = 0;
    int    release_count = 0;

    task automatic release_timing(input string cause);
        release_cause = cause;
        release_start = $realtime;
        release_edges = 0;
    endtask

    always @(negedge rst_n) begin
        release_cause = "";
    end

    always @(posedge rst_n) begin
        if (!test_mode && spi_cs_n === 1'b1 && sck_rst_n === 1'b0) begin
            release_timing("rst_n");
        end
    end

    always @(posedge spi_cs_n) begin
        if (!test_mode && rst_n === 1'b1 && sck_rst_n === 1'b0) begin
            release_timing("spi_cs_n");
        end
    end

    always @(posedge core_clk) begin
        if (release_cause != "") begin
            release_edges++;
        end
    end

    always @(posedge sck_rst_n) begin
        if (release_cause != "") begin
            release_count++;
            $display("RELEASE of the SCK domain reset: %0d CORE_CLK edges, %0.1f ns after %s rose",
                     release_edges, $realtime - release_start, release_cause);
            if (release_edges > RELEASE_EDGES || $realtime - release_start > RELEASE_NS) begin
                crossing_fail($sformatf("SCK domain reset released %0d edges, %0.1f ns after %s, limit %0d edges, %0.1f ns",
                                        release_edges, $realtime - release_start, release_cause, RELEASE_EDGES,
                                        RELEASE_NS));
            end
            release_cause = "";
        end
    end

    // +break_ack=1 flips ack_toggle for two core cycles between frames, with no read open and SCK
    // idle, so the SCK side never sees it. +break_rdata=1 changes held_rdata for 5 ns after the
    // acknowledge of a read and puts it back before the 32nd edge, so the word shifted out is right.
    // +break_release=1 holds sck_reset_q low for two more edges after the chip reset.
    logic        ack_kept;
    logic [31:0] rdata_kept;

    initial begin
        int break_ack;
        if (!$value$plusargs("break_ack=%d", break_ack)) begin
            break_ack = 0;
        end
        if (break_ack != 0) begin
            wait (read_frames == 3);
            @(posedge spi_cs_n);
            #10.0;
            if (read_open) begin
                $display("ERROR: +break_ack found a read open");
            end
            ack_kept = u_spi.ack_toggle;
            force u_spi.ack_toggle = ~ack_kept;
            repeat (2) @(posedge core_clk);
            #1.0;
            force u_spi.ack_toggle = ack_kept;
            release u_spi.ack_toggle;
        end
    end

    initial begin
        int break_rdata;
        if (!$value$plusargs("break_rdata=%d", break_rdata)) begin
            break_rdata = 0;
        end
        if (break_rdata != 0) begin
            wait (read_frames == 5);
            @(u_spi.rd_toggle);
            @(u_spi.ack_toggle);
            #5.0;
            rdata_kept = u_spi.held_rdata;
            force u_spi.held_rdata = ~rdata_kept;
            #5.0;
            force u_spi.held_rdata = rdata_kept;
            release u_spi.held_rdata;
        end
    end

    initial begin
        int break_release;
        if (!$value$plusargs("break_release=%d", break_release)) begin
            break_release = 0;
        end
        if (break_release != 0) begin
            wait (rst_n === 1'b0);
            @(posedge rst_n);
            force u_clock_reset.sck_reset_q = 1'b0;
            repeat (RELEASE_EDGES + 1) @(posedge core_clk);
            @(negedge core_clk);
            release u_clock_reset.sck_reset_q;
        end
    end

    typedef enum {SHOT, IGNORED, UNDERRUN, DARK, DROPPED, CLAMPED} event_t;

    task automatic pulse(input event_t which);
        @(negedge core_clk);
        case (which)
            SHOT:     shot_start = 1'b1;
            IGNORED:  trig_ignored_evt = 1'b1;
            UNDERRUN: underrun_evt = 1'b1;
            DARK:     dark_evt = 1'b1;
            DROPPED:  capture_dropped_evt = 1'b1;
            default:  bias_clamped_evt = 1'b1;
        endcase
        @(negedge core_clk);
        shot_start = 1'b0;
        trig_ignored_evt = 1'b0;
        underrun_evt = 1'b0;
        dark_evt = 1'b0;
        capture_dropped_evt = 1'b0;
        bias_clamped_evt = 1'b0;
    endtask

    task automatic settle();
        repeat (8) @(posedge core_clk);
    endtask

    task automatic check_counts(input string where);
        settle();
        if (wr_pulses != write_frames) begin
            fail($sformatf("%s: %0d write pulses for %0d write frames", where, wr_pulses, write_frames));
        end
        if (rd_pulses != read_frames) begin
            fail($sformatf("%s: %0d read pulses for %0d read frames", where, rd_pulses, read_frames));
        end
    endtask

    // Register table
    logic [15:0] reg_address [0:14];
    logic [31:0] reg_mask [0:14];
    logic [31:0] reg_reset [0:14];

    task automatic table_entry(input int index, input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] reset_value);
        reg_address[index] = address;
        reg_mask[index]    = mask;
        reg_reset[index]   = reset_value;
    endtask

    initial begin
        table_entry(0, 16'h01, 32'h0000_003F, 32'h0000_0000);
        table_entry(1, 16'h06, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(2, 16'h07, 32'h0FFF_00FF, 32'h0000_0010);
        table_entry(3, 16'h09, 32'hFFFF_FFFF, 32'h7FFF_8000);
        table_entry(4, 16'h0A, 32'h03FF_FF1F, 32'h0000_0100);
        table_entry(5, 16'h0B, 32'h00FF_FFFF, 32'h0000_0000);
        table_entry(6, 16'h0C, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(7, 16'h0D, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(8, 16'h0E, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(9, 16'h0F, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(10, 16'h10, 32'h0000_FFFF, 32'h0000_0000);
        table_entry(11, 16'h15, 32'h01FF_000F, 32'h0000_0000);
        table_entry(12, 16'h16, 32'h01FF_03FF, 32'h0000_0000);
        table_entry(13, 16'h17, 32'h0000_FFFF, 32'h0000_0010);
        table_entry(14, 16'h03, 32'h0000_0007, 32'h0000_0000);
    end

    // Configuration outputs against the written words
    logic [31:0] written [0:31];

    task automatic check_outputs();
        expect32("play_en", {31'd0, play_en}, {31'd0, written[1][0]});
        expect32("bank_sel", {30'd0, bank_sel}, {30'd0, written[1][2:1]});
        expect32("dither_en", {31'd0, dither_en}, {31'd0, written[1][3]});
        expect32("bias_en", {31'd0, bias_en}, {31'd0, written[1][4]});
        expect32("lms_en", {31'd0, lms_en}, {31'd0, written[1][5]});
        expect32("idle_level", {16'd0, idle_level}, {16'd0, written[6][15:0]});
        expect32("pilot_half", {24'd0, pilot_half}, {24'd0, written[7][7:0]});
        expect32("pilot_amp", {20'd0, pilot_amp}, {20'd0, written[7][27:16]});
        expect32("bias_min", {16'd0, bias_min}, {16'd0, written[9][15:0]});
        expect32("bias_max", {16'd0, bias_max}, {16'd0, written[9][31:16]});
        expect32("bias_gain", {28'd0, bias_gain}, {28'd0, written[10][3:0]});
        expect32("bias_negate", {31'd0, bias_negate}, {31'd0, written[10][4]});
        expect32("bias_periods", {24'd0, bias_periods}, {24'd0, written[10][15:8]});
        expect32("bias_offset", {22'd0, bias_offset}, {22'd0, written[10][25:16]});
        expect32("power_floor", {8'd0, power_floor}, {8'd0, written[11][23:0]});
        for (int b = 0; b < 5; b++) begin
            expect32($sformatf("setpoint %0d", b), {16'd0, setpoints[16*b +: 16]}, {16'd0, written[12+b][15:0]});
        end
        expect32("lms_mu", {28'd0, lms_mu}, {28'd0, written[21][3:0]});
        expect32("drv_offset", {23'd0, drv_offset}, {23'd0, written[21][24:16]});
        expect32("mon_delay", {22'd0, mon_delay}, {22'd0, written[22][9:0]});
        expect32("lms_align", {23'd0, lms_align}, {23'd0, written[22][24:16]});
        expect32("mon_scale", {16'd0, mon_scale}, {16'd0, written[23][15:0]});
    endtask

    // Frames cut by chip select
    // The frame is cut phase ns after its rising edge cut_edge, with SCK high for the first half of
    // that period, and chip select then stays high for gap ns. A read cut at or after the 24th
    // edge has made its request.
    int  cs_errors = 0;
    int  cut_frames = 0;
    int  cs_step = -1;
    bit  cut_plant = 0;

    task automatic cs_fail(input string what);
        errors++;
        cs_errors++;
        if (cs_errors <= 20) begin
            $display("FAIL %0t ns: %s", $time, what);
        end
    endtask

    task automatic spi_cut(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           input int cut_edge, input real phase, input real gap);
        logic [63:0] outgoing;
        logic        miso_cut;
        outgoing = {command, address, 8'h00, data};
        spi_cs_n = 1'b0;
        #(SCK_HALF - 5.0);
        spi_mosi = outgoing[63];
        #5.0;
        for (int i = 0; i < cut_edge; i++) begin
            spi_sck = 1'b1;
            if (i < cut_edge - 1) begin
                #(SCK_HALF);
                spi_sck = 1'b0;
                #20.0;
                spi_mosi = outgoing[62-i];
                #(SCK_HALF - 20.0);
            end
        end
        if (phase < SCK_HALF) begin
            #(phase);
            spi_cs_n = 1'b1;
            #0.2;
            miso_cut = spi_miso;
            #(SCK_HALF - phase - 0.2);
            spi_sck = 1'b0;
        end else begin
            #(SCK_HALF);
            spi_sck = 1'b0;
            #(phase - SCK_HALF);
            spi_cs_n = 1'b1;
            #0.2;
            miso_cut = spi_miso;
        end
        if (miso_cut !== 1'b0) begin
            cs_fail($sformatf("MISO %b with chip select high after a cut at edge %0d", miso_cut, cut_edge));
        end
        spi_mosi = 1'b0;
        #(gap - 0.2);
        cut_frames++;
        if (command == 8'h03 && cut_edge >= 24) begin
            read_frames++;
        end
    endtask

    // Register table entries 0 to 13, without RESET
    task automatic random_register(output int index, output logic [31:0] value);
        index = $urandom_range(13);
        value = $urandom();
        if (reg_address[index] == 16'h01) begin
            value[5] = 1'b0;
        end
    endtask

    task automatic cs_write(input int index, input logic [31:0] value);
        spi_write(reg_address[index], value);
        written[reg_address[index]] = value & reg_mask[index];
    endtask

    task automatic cs_read(input string label, input int index);
        logic [31:0] got;
        spi_read(reg_address[index], got);
        if (got !== written[reg_address[index]]) begin
            cs_fail($sformatf("%s: read %04h gave %08h, expected %08h", label, reg_address[index], got,
                              written[reg_address[index]]));
        end
    endtask

    // Write frame with chip select raised after ns after its last edge. The CSR must hold the
    // word 6 core cycles after that edge, whatever chip select does.
    task automatic cs_step_write(input real after, input logic [31:0] value);
        real saved_after;
        real saved_gap;
        int  pulses_before;
        pulses_before = wr_pulses;
        saved_after = cs_after;
        saved_gap   = cs_gap;
        cs_after    = after;
        cs_gap      = 50.0;
        fork
            cs_write(1, value);
            begin
                @(u_spi.wr_toggle);
                #(6 * 2.0 * CORE_HALF);
                if (idle_level !== value[15:0]) begin
                    cs_fail($sformatf("chip select %0.1f ns after the last edge: IDLE %04h 6 core cycles later, expected %04h",
                                      after, idle_level, value[15:0]));
                end
            end
        join
        cs_after = saved_after;
        cs_gap   = saved_gap;
        settle();
        if (wr_pulses != pulses_before + 1) begin
            cs_fail($sformatf("chip select %0.1f ns after the last edge: %0d write pulses for one frame", after,
                              wr_pulses - pulses_before));
        end
    endtask

    // +break_cs_clear=1 keeps the frame position and MISO through the chip select of the first cut,
    // a read cut while MISO shows 1. +break_cs_toggle=1 puts wr_toggle back when chip select rises
    // 1 ns and 41 ns after a write's last edge, as if chip select cleared the held frame.
    initial begin
        int break_cs_clear;
        if (!$value$plusargs("break_cs_clear=%d", break_cs_clear)) begin
            break_cs_clear = 0;
        end
        if (break_cs_clear != 0) begin
            wait (cut_plant);
            force u_spi.frame_rst_n = 1'b1;
            @(negedge spi_cs_n);
            #1.0;
            release u_spi.frame_rst_n;
        end
    end

    initial begin
        int  break_cs_toggle;
        logic kept;
        if (!$value$plusargs("break_cs_toggle=%d", break_cs_toggle)) begin
            break_cs_toggle = 0;
        end
        if (break_cs_toggle != 0) begin
            for (int planted = 0; planted < 2; planted++) begin
                wait (cs_step == 20 * planted);
                @(posedge spi_cs_n);
                kept = u_spi.wr_toggle;
                force u_spi.wr_toggle = ~kept;
                #0.5;
                release u_spi.wr_toggle;
                $display("planted: wr_toggle put back at chip select, step %0d, %0t ns", cs_step, $time);
            end
        end
    end

    // Scenario
    logic [31:0] value;
    logic [31:0] expected;
    int          delivered_max;
    int          delivered_cycles;

    initial begin
        $timeformat(-9, 1, "", 12);
        if ($test$plusargs("vcd")) begin
            $dumpfile("spi_csr_tb.vcd");
            $dumpvars(0, spi_csr_tb);
        end
        for (int b = 0; b < 5; b++) begin
            for (int w = 0; w < 512; w++) begin
                memory[b][w] = 32'h0;
            end
        end
        for (int c = 0; c < 2; c++) begin
            for (int w = 0; w < 512; w++) begin
                capture[c][w] = {c[3:0], 3'd0, w[8:0], 16'h5A5A ^ w[15:0]};
            end
        end

        // Chip reset with chip select high
        #1.0;
        rst_n = 1'b0;
        #100.0;
        if (sck_rst_n !== 1'b0 || core_rst_n !== 1'b0 || dp_rst_n !== 1'b0 || dco_chip_rst_n !== 1'b0 ||
            mon_chip_rst_n !== 1'b0 || dco_rst_n !== 1'b0 || mon_rst_n !== 1'b0 || fifo_core_rst_n !== 1'b0) begin
            fail("a domain reset is not asserted during the chip reset");
        end
        rst_n = 1'b1;
        #60.0;
        if (sck_rst_n !== 1'b1 || core_rst_n !== 1'b1 || dp_rst_n !== 1'b1 || fifo_core_rst_n !== 1'b1) begin
            fail("core or SCK domain reset not released 60 ns after the chip reset");
        end
        #40.0;
        if (dco_rst_n !== 1'b1 || dco_chip_rst_n !== 1'b1 || mon_rst_n !== 1'b1 || mon_chip_rst_n !== 1'b1) begin
            fail("DCO or MON_CLK domain reset not released 100 ns after the chip reset");
        end

        // First frame after reset is a write
        $display("first frame after reset");
        spi_write(16'h0006, 32'h0000_1357);
        written[6] = 32'h0000_1357;
        check_read(16'h0006, 32'h0000_1357);
        check_read(16'h0000, 32'h4D44_4C00 | FIR_TAPS);
        check_counts("first frames");

        // Reset values
        $display("reset values");
        for (int r = 2; r < 15; r++) begin
            check_read(reg_address[r], reg_reset[r]);
        end
        check_read(16'h0001, 32'h0);
        for (int a = 0; a < 32; a++) begin
            written[a] = 32'h0;
        end
        for (int r = 0; r < 15; r++) begin
            written[reg_address[r]] = reg_reset[r];
        end
        written[6] = 32'h0000_1357;
        check_outputs();

        // Register writes and reads, chip select raised at the earliest time
        $display("register writes and reads");
        for (int pass = 0; pass < 2; pass++) begin
            for (int r = 0; r < 14; r++) begin
                value = $urandom();
                if (reg_address[r] == 16'h01) begin
                    value[5] = 1'b0;
                end
                spi_write(reg_address[r], value);
                written[reg_address[r]] = value & reg_mask[r];
                check_read(reg_address[r], value & reg_mask[r]);
            end
            check_outputs();
        end
        check_counts("register pass");

        // Chip select raised 5 ns after the last edge
        $display("chip select 5 ns after the last edge");
        cs_after = 5.0;
        for (int r = 1; r < 11; r++) begin
            value = $urandom();
            spi_write(reg_address[r], value);
            written[reg_address[r]] = value & reg_mask[r];
            check_read(reg_address[r], value & reg_mask[r]);
        end
        check_outputs();
        check_counts("early chip select");

        // Odd numbers of reads, then a read
        $display("odd read counts");
        for (int n = 1; n <= 5; n += 2) begin
            for (int i = 0; i < n; i++) begin
                case (i % 3)
                    0: check_read(16'h0011, lockin_i);
                    1: check_read(16'h0012, lockin_q);
                    default: check_read(16'h0013, lockin_p);
                endcase
            end
            check_read(16'h0018, lms_error);
            spi_write(16'h0006, 32'h0000_2000 + n);
            written[6] = 32'h0000_2000 + n;
            check_read(16'h0006, 32'h0000_2000 + n);
        end
        cs_after = 25.0;
        check_counts("odd reads");

        // Read-only and unmapped words
        $display("read-only and unmapped words");
        check_read(16'h0008, {16'd0, bias_value});
        check_read(16'h0014, {16'd0, lockin_quot});
        check_read(16'h0019, {16'd0, lms_passes});
        check_read(16'h0012, lockin_q);
        check_read(16'h0013, lockin_p);
        spi_write(16'h0000, 32'hFFFF_FFFF);
        check_read(16'h0000, 32'h4D44_4C00 | FIR_TAPS);
        spi_write(16'h001A, 32'hFFFF_FFFF);
        check_read(16'h001A, 32'h0000_0002);
        spi_write(16'h001B, 32'hFFFF_FFFF);
        check_read(16'h001B, 32'h0);
        check_read(16'h401A, 32'h0);
        check_read(16'h003F, 32'h0);
        check_read(16'h004F, 32'h0);
        check_read(16'h0048, 32'h0);
        check_read(16'h0060, 32'h0);
        check_read(16'h1000, 32'h0);
        check_read(16'hFFFF, 32'h0);
        spi_frame(8'h05, 16'h0006, 32'h0000_7777, value);
        expect32("unknown command answer", value, 32'h0);
        spi_frame(8'h03, 16'h0000, 32'h0, value);
        expect32("ID after unknown command", value, 32'h4D44_4C00 | FIR_TAPS);
        check_read(16'h0006, written[6]);
        check_outputs();
        if (dp_count != 0 || cap_count != 0) begin
            fail("register traffic reached a memory port");
        end

        // BIAS write
        $display("bias write");
        spi_write(16'h0008, 32'hFFFF_8123);
        settle();
        if (bias_pulses != 1 || bias_wr_data !== 16'h8123) begin
            fail($sformatf("bias write: %0d pulses, data %04h", bias_pulses, bias_wr_data));
        end

        // Live status and counters
        $display("status and counters");
        shot_active = 1'b1;
        shot_bank = 2'd2;
        lms_busy = 1'b1;
        capture_outstanding = 1'b0;
        fifo_ready = 1'b1;
        mon_ready = 1'b1;
        check_read(16'h0004, 32'h00CD_0000);
        shot_active = 1'b0;
        shot_bank = 2'd1;
        lms_busy = 1'b0;
        capture_outstanding = 1'b1;
        check_read(16'h0004, 32'h00D2_0000);
        repeat (3) pulse(SHOT);
        repeat (2) pulse(IGNORED);
        check_read(16'h0005, 32'h0002_0003);
        pulse(UNDERRUN);
        pulse(DARK);
        pulse(DROPPED);
        pulse(CLAMPED);
        check_read(16'h0004, 32'h00D2_0079);
        spi_write(16'h0004, 32'h0000_0011);
        check_read(16'h0004, 32'h00D2_0068);
        spi_write(16'h0004, 32'h0000_007F);
        check_read(16'h0004, 32'h00D2_0000);
        capture_outstanding = 1'b0;
        shot_bank = 2'd0;
        fifo_ready = 1'b0;
        mon_ready = 1'b0;

        // Wave banks and table
        $display("wave banks and table");
        for (int b = 0; b < 4; b++) begin
            spi_write(16'h0400 + 16'h0200 * b + 16'd5 + b, 32'hB000_0000 + b);
            spi_write(16'h0400 + 16'h0200 * b + 16'h1FF, 32'hBF00_0000 + b);
        end
        spi_write(16'h0200, 32'h7777_0001);
        spi_write(16'h03FF, 32'h7777_01FF);
        for (int b = 0; b < 4; b++) begin
            check_read(16'h0400 + 16'h0200 * b + 16'd5 + b, 32'hB000_0000 + b);
            check_read(16'h0400 + 16'h0200 * b + 16'h1FF, 32'hBF00_0000 + b);
            expect32($sformatf("bank %0d word", b), memory[b][5 + b], 32'hB000_0000 + b);
        end
        check_read(16'h0200, 32'h7777_0001);
        check_read(16'h03FF, 32'h7777_01FF);
        expect32("table word", memory[4][511], 32'h7777_01FF);
        check_read(16'h0000, 32'h4D44_4C00 | FIR_TAPS);

        // Refused bank access
        $display("refused bank access");
        dp_refuse = 5'b00100;
        spi_write(16'h0800 + 16'd5 + 2, 32'h1111_1111);
        check_read(16'h0800 + 16'd5 + 2, 32'h0);
        expect32("refused write kept", memory[2][7], 32'hB000_0002);
        check_read(16'h0004, 32'h0000_0002);
        dp_refuse = 5'b00000;
        spi_write(16'h0004, 32'h0000_0002);
        check_read(16'h0800 + 16'd5 + 2, 32'hB000_0002);
        check_read(16'h0004, 32'h0000_0000);

        // Captures
        $display("captures");
        check_read(16'h0C00, capture[0][0]);
        check_read(16'h0DFF, capture[0][511]);
        check_read(16'h0E00, capture[1][0]);
        check_read(16'h0F23, capture[1][9'h123]);
        value = cap_count;
        spi_write(16'h0C10, 32'h1234_5678);
        settle();
        if (cap_count != value) begin
            fail("a capture write reached the capture port");
        end
        cap_refuse = 1'b1;
        check_read(16'h0E01, 32'h0);
        check_read(16'h0004, 32'h0000_0002);
        cap_refuse = 1'b0;
        spi_write(16'h0004, 32'h0000_0002);

        // Coefficients
        $display("coefficients");
        for (int k = 0; k < FIR_TAPS; k++) begin
            check_read(16'h0040 + k, (k == 0) ? 32'd1024 : 32'd0);
            check_read(16'h0050 + k, (k == 0) ? 32'd1024 : 32'd0);
        end
        for (int k = 0; k < FIR_TAPS; k++) begin
            spi_write(16'h0040 + k, 32'hFFFF_F800 + 32'd100 * k);
        end
        for (int k = 0; k < FIR_TAPS; k++) begin
            expected = 32'hFFFF_F800 + 32'd100 * k;
            check_read(16'h0040 + k, {{20{expected[11]}}, expected[11:0]});
        end
        spi_write(16'h0002, 32'h0000_0001);
        check_read(16'h0002, 32'h0000_0001);
        check_read(16'h0004, 32'h0020_0000);
        spi_write(16'h0040, 32'h0000_0123);
        spi_write(16'h0002, 32'h0000_0001);
        check_read(16'h0004, 32'h0020_0004);
        check_read(16'h0040, 32'hFFFF_F800);
        if (commit_count != 1) begin
            fail($sformatf("%0d commits issued, expected 1", commit_count));
        end
        @(negedge core_clk);
        copy_now = 1'b1;
        @(negedge core_clk);
        copy_now = 1'b0;
        check_read(16'h0002, 32'h0);
        for (int k = 0; k < FIR_TAPS; k++) begin
            expected = 32'hFFFF_F800 + 32'd100 * k;
            check_read(16'h0050 + k, {{20{expected[11]}}, expected[11:0]});
        end
        spi_write(16'h0004, 32'h0000_0004);
        spi_write(16'h0001, 32'h0000_0020);
        written[1] = 32'h0000_0020;
        spi_write(16'h0041, 32'h0000_0555);
        spi_write(16'h0002, 32'h0000_0001);
        check_read(16'h0004, 32'h0000_0004);
        check_read(16'h0041, 32'hFFFF_F864);
        spi_write(16'h0001, 32'h0000_0000);
        written[1] = 32'h0;
        spi_write(16'h0004, 32'h0000_0004);
        spi_write(16'h0002, 32'h0000_0000);
        spi_write(16'h0041, 32'h0000_0555);
        check_read(16'h0041, 32'h0000_0555);
        check_read(16'h0002, 32'h0);
        check_read(16'h0004, 32'h0000_0000);
        if (coef_count != FIR_TAPS + 1 || commit_count != 1) begin
            fail($sformatf("%0d coefficient writes and %0d commits", coef_count, commit_count));
        end

        // Late answer, then the reads after it
        $display("late answer");
        answer_check = 1'b0;
        dp_delay = 45;
        check_read(16'h0405, 32'h0);
        dp_delay = 3;
        answer_check = 1'b1;
        check_read(16'h0405, 32'hB000_0000);
        check_read(16'h0006, written[6]);
        answer_check = 1'b0;
        dp_delay = 45;
        check_read(16'h0405, 32'h0);
        dp_delay = 3;
        answer_check = 1'b1;
        spi_write(16'h0006, 32'h0000_0ACE);
        written[6] = 32'h0000_0ACE;
        check_read(16'h0006, 32'h0000_0ACE);
        check_read(16'h0405, 32'hB000_0000);
        check_counts("late answer");

        // Latest answer still delivered at 20 MHz
        answer_check = 1'b0;
        delivered_max = 0;
        for (int d = 20; d <= 40; d++) begin
            dp_delay = d;
            spi_read(16'h0405, value);
            if (value == 32'hB000_0000) begin
                delivered_max = d;
                delivered_cycles = answer_last;
            end
        end
        dp_delay = 3;
        answer_check = 1'b1;
        $display("latest answer still shifted out: %0d core cycles after the request (memory delay %0d)",
                 delivered_cycles, delivered_max);

        // Chip select cut at random points of random frames, each after up to two random frames
        $display("chip select cuts");
        for (int trial = 0; trial < 120; trial++) begin
            int          index;
            int          cut_edge;
            real         phase;
            logic [7:0]  command;
            logic [31:0] data;
            string       label;
            for (int n = $urandom_range(2); n > 0; n--) begin
                random_register(index, value);
                if ($urandom_range(1)) begin
                    cs_write(index, value);
                end else begin
                    cs_read("random frame", index);
                end
            end
            random_register(index, data);
            case ($urandom_range(3))
                0, 1: command = 8'h02;
                2: command = 8'h03;
                default: command = $urandom();
            endcase
            cut_edge = 1 + $urandom_range(62);
            phase    = 0.5 + 0.5 * $urandom_range(98);
            if (trial == 0) begin
                command  = 8'h03;
                index    = 13;
                cut_edge = 33;
                phase    = 10.0;
            end
            label = $sformatf("after command %02h to %04h cut at edge %0d + %0.1f ns", command,
                              (trial == 0) ? 16'h0011 : reg_address[index], cut_edge, phase);
            cut_plant = (trial == 0);
            spi_cut(command, (trial == 0) ? 16'h0011 : reg_address[index], data, cut_edge, phase,
                    50.0 + 0.5 * $urandom_range(300));
            cut_plant = 0;
            random_register(index, value);
            cs_write(index, value);
            cs_read(label, index);
        end
        check_outputs();
        check_counts("chip select cuts");
        $display("chip select cut %0d frames", cut_frames);

        // Chip select stepped over the held frame's crossing into core_clk
        $display("chip select steps");
        for (int step = 0; step < 31; step++) begin
            cs_step = step;
            value = $urandom();
            cs_step_write(1.0 + 2.0 * step, value);
            cs_read($sformatf("write with chip select %0.1f ns after its last edge", 1.0 + 2.0 * step), 1);
            check_read(16'h0011, lockin_i);
        end
        for (int step = 0; step < 31; step++) begin
            int index;
            cs_step = 31 + step;
            index = 1 + step % 13;
            spi_cut(8'h03, reg_address[index], 32'h0, 24 + (1 + 2 * step) / 50, (1.0 + 2.0 * step) - 50.0 * ((1 + 2 * step) / 50),
                    50.0);
            cs_read($sformatf("read cut %0d ns after its request", 1 + 2 * step), index);
            value = $urandom();
            cs_write(2, value);
            cs_read($sformatf("write after a read cut %0d ns after its request", 1 + 2 * step), 2);
        end
        cs_step = -1;
        check_counts("chip select steps");

        // Domain resets
        $display("domain resets");
        spi_write(16'h0003, 32'h0000_0001);
        settle();
        if (dp_rst_n !== 1'b0 || fifo_core_rst_n !== 1'b0 || dco_rst_n !== 1'b0 || mon_rst_n !== 1'b1 ||
            core_rst_n !== 1'b1 || dco_chip_rst_n !== 1'b1 || sck_rst_n !== 1'b1) begin
            fail("core datapath reset bit");
        end
        value = dp_count;
        check_read(16'h0405, 32'h0);
        spi_write(16'h0405, 32'h4444_4444);
        check_read(16'h0C00, 32'h0);
        check_read(16'h0004, 32'h0000_0002);
        if (dp_count != value) begin
            fail("a memory request was made with the datapath in reset");
        end
        check_read(16'h0003, 32'h0000_0001);
        spi_write(16'h0004, 32'h0000_0002);
        spi_write(16'h0003, 32'h0000_0002);
        settle();
        if (dp_rst_n !== 1'b1 || fifo_core_rst_n !== 1'b0 || dco_rst_n !== 1'b0 || mon_rst_n !== 1'b1) begin
            fail("DCO reset bit");
        end
        check_read(16'h0405, 32'hB000_0000);
        spi_write(16'h0003, 32'h0000_0004);
        settle();
        if (dp_rst_n !== 1'b1 || fifo_core_rst_n !== 1'b1 || dco_rst_n !== 1'b1 || mon_rst_n !== 1'b0 ||
            mon_chip_rst_n !== 1'b1) begin
            fail("MON_CLK reset bit");
        end
        spi_write(16'h0003, 32'h0000_0007);
        settle();
        if (dp_rst_n !== 1'b0 || dco_rst_n !== 1'b0 || mon_rst_n !== 1'b0) begin
            fail("all reset bits");
        end

        // Test mode masks the reset bits and the chip select clear
        $display("test mode");
        @(negedge core_clk);
        test_mode = 1'b1;
        #1.0;
        if (csr_core_reset !== 1'b0 || csr_dco_reset !== 1'b0 || csr_mon_reset !== 1'b0 ||
            dp_rst_n !== 1'b1 || dco_rst_n !== 1'b1 || mon_rst_n !== 1'b1 || fifo_core_rst_n !== 1'b1 ||
            sck_rst_n !== 1'b1 || u_spi.frame_rst_n !== 1'b1) begin
            fail("test mode does not mask the reset bits or the chip select clear");
        end
        if (sck_clk !== core_clk || dco_clk !== core_clk || mon_domain_clk !== core_clk) begin
            fail("test clock muxes do not select core_clk");
        end
        rst_n = 1'b0;
        #1.0;
        if (dp_rst_n !== 1'b0 || sck_rst_n !== 1'b0 || dco_chip_rst_n !== 1'b0 || mon_rst_n !== 1'b0) begin
            fail("test mode does not pass the chip reset straight through");
        end
        rst_n = 1'b1;
        #1.0;
        if (dp_rst_n !== 1'b1 || sck_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
            fail("test mode does not pass the chip reset release straight through");
        end
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        test_mode = 1'b0;

        // Chip reset with chip select low, released later with chip select high
        $display("chip reset during a frame");
        spi_cs_n = 1'b0;
        #30.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        #200.0;
        if (sck_rst_n !== 1'b0) begin
            fail("SCK domain reset released with chip select low");
        end
        spi_cs_n = 1'b1;
        #60.0;
        if (sck_rst_n !== 1'b1) begin
            fail("SCK domain reset not released with chip select high");
        end
        wr_pulses = 0;
        rd_pulses = 0;
        write_frames = 0;
        read_frames = 0;
        bias_pulses = 0;
        check_read(16'h0003, 32'h0);
        check_read(16'h0006, 32'h0);
        spi_write(16'h0006, 32'h0000_4321);
        check_read(16'h0006, 32'h0000_4321);
        check_counts("after the second reset");

        $display("longest answer: %0d core cycles (limit %0d)", answer_max, ANSWER_MAX);
        $display("READ handshakes checked: %0d requests, %0d acknowledges, %0d transmit loads",
                 read_requests, read_acks, read_loads);
        if (read_open) begin
            crossing_fail("last read request left without an acknowledge");
        end
        if (release_count != 2) begin
            crossing_fail($sformatf("SCK domain release timed %0d times, expected 2", release_count));
        end
        if (errors == 0) begin
            $display("PASS spi_csr_tb");
            $finish;
        end else begin
            $fatal(1, "FAIL spi_csr_tb: %0d errors", errors);
        end
    end

    initial begin
        #5_000_000.0;
        $fatal(1, "FAIL spi_csr_tb: time-out");
    end

endmodule
