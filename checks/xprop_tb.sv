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
    localparam real SCK_HALF = 25.0;
    localparam logic [15:0] REVISION = 16'h001a;

    logic        core_clk = 1'b0;
    logic        dco = 1'b0;
    logic        mon_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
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
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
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

    // SPI read frame, mode 0: MISO sampled before each rising edge, MOSI moved 10 ns after each falling edge
    task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
        logic [63:0] frame;
        frame = {8'h03, address, 8'h00, 32'd0};
        data = 32'd0;
        spi_mosi = frame[63];
        spi_cs_n = 1'b0;
        #(SCK_HALF);
        for (int i = 63; i >= 0; i--) begin
            if (i < 32) begin
                data[i] = spi_miso;
            end
            spi_sck = 1'b1;
            #(SCK_HALF);
            spi_sck = 1'b0;
            if (i > 0) begin
                #(10.0);
                spi_mosi = frame[i - 1];
                #(SCK_HALF - 10.0);
            end
        end
        #(15.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    endtask

    int unknown;
    int not_idle;
    int lane_edges;
    logic [1:0] lane_clocks;
    real release_time;
    logic [31:0] revision;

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

        // REVISION over SPI: 0 where the address is unlisted, never unknown
        spi_read(REVISION, revision);
        $display("SPI read of REVISION (0x%04h): 0x%08h", REVISION, revision);
        if ($isunknown(revision)) begin
            $display("REVISION read has unknown bits");
            unknown++;
        end

        if (unknown == 0 && not_idle == 0) begin
            $display("PASS: every control output known after reset, lanes at 0x800, REVISION read known");
        end else begin
            $display("FAIL: outputs unknown, lanes not idle or REVISION read unknown after reset");
        end
        $finish;
    end

endmodule
