// Scan shift at the pins of the stitched netlist: every chain must return its pattern
`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam int PATTERN_BITS = 160;
    localparam real PERIOD = 40.0;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        spi_cs_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [3:0]  scan_in = 4'd0;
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
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (1'b0),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .dco       (1'b0),
        .mon_clk   (1'b0),
        .mon_d     (12'd0),
        .spi_miso  (spi_miso),
        .scan_out  (scan_out),
        .lane_a_ck (lane_a_ck),
        .lane_a_d  (lane_a_d),
        .lane_b_ck (lane_b_ck),
        .lane_b_d  (lane_b_d)
    );

    always #(PERIOD / 2) core_clk = ~core_clk;

    // Chain lengths from the netlist trace
    int latency [CHAINS];
    int invert [CHAINS];
    logic pattern [CHAINS][PATTERN_BITS];
    int errors [CHAINS];
    int unknown [CHAINS];
    int seed;
    int state;
    int wrong;
    int value;
    int last_cycle;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("latency%0d=%%d", chain), value)) begin
                $display("FAIL: no length given for chain %0d", chain);
                $finish;
            end
            latency[chain] = value;
            invert[chain] = $test$plusargs($sformatf("invert%0d=1", chain));
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 12;
        end

        // Patterns: a random part framed by 0011 so that each flop passes both edges
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = seed + 1000 * chain;
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = $random(state) & 1;
            end
            pattern[chain][0] = 1'b0;
            pattern[chain][1] = 1'b0;
            pattern[chain][2] = 1'b1;
            pattern[chain][3] = 1'b1;
            errors[chain] = 0;
            unknown[chain] = 0;
        end

        last_cycle = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (latency[chain] + PATTERN_BITS > last_cycle) begin
                last_cycle = latency[chain] + PATTERN_BITS;
            end
        end

        // Shift: inputs change 5 ns after each rising edge, outputs are read 5 ns before the next
        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
            @(posedge core_clk);
            #5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
            #30;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                logic expected;
                position = cycle - latency[chain];
                if (position < 0 || position >= PATTERN_BITS) begin
                    continue;
                end
                expected = pattern[chain][position] ^ invert[chain][0];
                if (scan_out[chain] !== expected) begin
                    if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
                        unknown[chain]++;
                    end
                    if (errors[chain] < 5) begin
                        $display("chain %0d: bit %0d reads %b at cycle %0d, expected %b",
                                 chain, position, scan_out[chain], cycle, expected);
                    end
                    errors[chain]++;
                end
            end
        end

        // Verdict
        wrong = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong += errors[chain];
            $display("chain %0d: latency %0d cycles, %0d bits, %0d wrong (%0d unknown)",
                     chain, latency[chain], PATTERN_BITS, errors[chain], unknown[chain]);
        end
        if (wrong == 0) begin
            $display("PASS: every chain shifted its pattern out intact");
        end else begin
            $display("FAIL: %0d bits wrong", wrong);
        end
        $finish;
    end

endmodule
