// Four-state reset check at the pins: no control output may stay unknown after rst_n
`timescale 1ns/10ps

module xprop_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real DCO_PERIOD = 20.0;
    localparam real MON_PERIOD = 20.0;
    localparam real RESET_NS = 100.0;
    localparam real SETTLE_NS = 100.0;
    // The DAC FIFO can't be full before 64 samples have been issued (556 ns), so the lanes
    // must show the idle code at least this long after the release.
    localparam real IDLE_NS = 500.0;
    localparam real RUN_NS = 1000.0;

    logic        core_clk = 1'b0;
    logic        dco = 1'b0;
    logic        mon_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [11:0] mon_d = 12'h5a3;
    wire         spi_miso;
    wire  [3:0]  scan_out;
    wire         lane_a_ck;
    wire         lane_b_ck;
    wire  [11:0] lane_a_d;
    wire  [11:0] lane_b_d;

    dunstable u_chip (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .trigger   (1'b0),
        .spi_sck   (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .dco       (dco),
        .mon_clk   (mon_clk),
        .mon_d     (mon_d),
        .spi_miso  (spi_miso),
        .scan_out  (scan_out),
        .lane_a_ck (lane_a_ck),
        .lane_a_d  (lane_a_d),
        .lane_b_ck (lane_b_ck),
        .lane_b_d  (lane_b_d)
    );

    // Free-running clocks, unrelated phases
    initial begin
        #1.3;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(DCO_PERIOD / 2) dco = ~dco;
    end

    initial begin
        #7.7;
        forever #(MON_PERIOD / 2) mon_clk = ~mon_clk;
    end

    always @(posedge mon_clk or negedge mon_clk) begin
        mon_d <= {mon_d[10:0], mon_d[11] ^ mon_d[9]};
    end

    int unknown;
    int not_idle;
    int lane_edges;
    logic [1:0] lane_clocks;
    real release_time;

    task automatic report(input string what);
        if (unknown + not_idle < 8) begin
            $display("%0.1f ns: %s (miso %b, scan_out %b, lane A %b %h, lane B %b %h)", $realtime, what,
                     spi_miso, scan_out, lane_a_ck, lane_a_d, lane_b_ck, lane_b_d);
        end
    endtask

    initial begin
        unknown = 0;
        not_idle = 0;
        lane_edges = 0;

        // Unknown state with clocks running, then the shortest reset
        #200;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        release_time = $realtime;
        #(SETTLE_NS);

        // Outputs read every nanosecond, half way between the clocks' edges
        #0.45;
        lane_clocks = {lane_a_ck, lane_b_ck};
        while ($realtime < release_time + RUN_NS) begin
            if ((^{spi_miso, scan_out, lane_a_ck, lane_b_ck}) === 1'bx) begin
                report("control output unknown");
                unknown++;
            end
            if ($realtime < release_time + IDLE_NS && (lane_a_d !== 12'h800 || lane_b_d !== 12'h800)) begin
                report("lane data not at the idle code");
                not_idle++;
            end
            if (lane_clocks == 2'b00 && {lane_a_ck, lane_b_ck} == 2'b11) begin
                lane_edges++;
            end
            lane_clocks = {lane_a_ck, lane_b_ck};
            #1;
        end

        $display("reset %0.0f ns, outputs read from %0.0f to %0.0f ns after the release: %0d unknown, %0d not idle, %0d lane clock edges",
                 RESET_NS, SETTLE_NS, RUN_NS, unknown, not_idle, lane_edges);
        // The lane clocks follow DCO (45 rising edges in the window).
        if (lane_edges < 40) begin
            $display("lane clocks not running");
            unknown++;
        end
        if (unknown == 0 && not_idle == 0) begin
            $display("PASS: every control output known after reset, lanes at 0x800");
        end else begin
            $display("FAIL: outputs unknown or lanes not idle after reset");
        end
        $finish;
    end

endmodule
