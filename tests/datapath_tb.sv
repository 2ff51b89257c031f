// Datapath unit testbench: wave_player, linearizer, fir and dac_fifo against an in-bench model
`timescale 1ns / 1ps

module datapath_tb;

    localparam int FIR_TAPS = 8;
    localparam int LATENCY_DESIGN = 12;
    localparam int LATENCY_LIMIT = 15;

    // clocks
    logic core_clk = 1'b0;
    logic dco_clk = 1'b0;
    logic dco_run = 1'b1;

    always #4.3475 core_clk = ~core_clk;

    always #10 begin
        if (dco_run) begin
            dco_clk = ~dco_clk;
        end
    end

    // resets
    logic rst_n = 1'b0;
    logic core_rst_n;
    logic dp_rst_n;
    logic fifo_core_rst_n;
    logic dco_rst_n;
    logic dco_chip_rst_n;

    reset_sync u_core_reset (.clk(core_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    reset_sync u_dp_reset (.clk(core_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(dp_rst_n));
    reset_sync u_fifo_reset (.clk(core_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(fifo_core_rst_n));
    reset_sync u_dco_reset (.clk(dco_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(dco_rst_n));
    reset_sync u_dco_chip_reset (.clk(dco_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n_out(dco_chip_rst_n));

    // configuration and host port
    logic        trigger = 1'b0;
    logic        play_en = 1'b0;
    logic [1:0]  bank_sel = 2'd0;
    logic [15:0] idle_level = 16'h3000;
    logic        dither_en = 1'b1;
    logic [7:0]  pilot_half = 8'd16;
    logic [11:0] pilot_amp = 12'd200;
    logic [15:0] bias_value = -16'sd500;
    logic        bias_wr = 1'b0;
    logic [15:0] bias_wr_data = '0;
    logic        dp_req = 1'b0;
    logic        dp_we = 1'b0;
    logic [2:0]  dp_sel = '0;
    logic [8:0]  dp_addr = '0;
    logic [31:0] dp_wdata = '0;
    logic        coef_wr = 1'b0;
    logic [3:0]  coef_wr_tap = '0;
    logic [11:0] coef_wr_data = '0;
    logic        commit_req = 1'b0;

    // unit interconnect
    logic        dp_done;
    logic        dp_refused;
    logic [31:0] dp_rdata;
    logic        credit_ok;
    logic        pair_issue;
    logic        fifo_ready;
    logic        underrun_evt;
    logic        shot_start;
    logic        shot_active;
    logic [1:0]  shot_bank;
    logic        trig_ignored_evt;
    logic        sample_valid;
    logic        sample_shot;
    logic        sample_first;
    logic        sample_odd;
    logic [9:0]  sample_index;
    logic [15:0] sample_s;
    logic        table_en;
    logic        table_we;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic [31:0] table_rdata;
    logic        x_valid;
    logic        x_first;
    logic        x_odd;
    logic [15:0] x;
    logic        cap_valid;
    logic [9:0]  cap_index;
    logic [15:0] cap_s;
    logic [15:0] cap_x;
    logic [FIR_TAPS*12-1:0] shadow_flat;
    logic [FIR_TAPS*12-1:0] active_flat;
    logic        commit_pending;
    logic        code_valid;
    logic        code_odd;
    logic [11:0] code;
    logic        lane_a_ck;
    logic [11:0] lane_a_d;
    logic        lane_b_ck;
    logic [11:0] lane_b_d;

    wave_player u_player (
        .core_clk, .core_rst_n, .dp_rst_n,
        .trigger, .play_en, .bank_sel, .idle_level,
        .csr_dco_reset (1'b0), .csr_mon_reset (1'b0),
        .fifo_ready, .credit_ok, .pair_issue,
        .shot_start, .shot_active, .shot_bank, .trig_ignored_evt,
        .dp_req, .dp_we, .dp_sel, .dp_addr, .dp_wdata, .dp_done, .dp_refused, .dp_rdata,
        .sample_valid, .sample_shot, .sample_first, .sample_odd, .sample_index, .sample_s,
        .table_en, .table_we, .table_addr, .table_wdata, .table_rdata
    );

    linearizer u_linearizer (
        .core_clk, .core_rst_n, .dp_rst_n,
        .sample_valid, .sample_shot, .sample_first, .sample_odd, .sample_index, .sample_s,
        .table_en, .table_we, .table_addr, .table_wdata, .table_rdata,
        .dither_en, .pilot_half, .pilot_amp, .bias_value, .bias_wr, .bias_wr_data,
        .x_valid, .x_first, .x_odd, .x,
        .cap_valid, .cap_index, .cap_s, .cap_x
    );

    fir #(.FIR_TAPS(FIR_TAPS)) u_fir (
        .core_clk, .core_rst_n, .dp_rst_n, .scan_en (1'b0),
        .x_valid, .x_first, .x_odd, .x,
        .coef_wr, .coef_wr_tap, .coef_wr_data, .commit_req,
        .lms_coef_wr (1'b0), .lms_coef_tap (4'd0), .lms_coef_data (12'd0), .lms_commit (1'b0),
        .shadow_flat, .active_flat, .commit_pending,
        .code_valid, .code_odd, .code
    );

    // +extra_stage=N puts N registers between the FIR and the FIFO write, so the latency check must fail
    int extra_stage = 0;
    logic [13:0] delay_line [5];
    logic        fifo_valid;
    logic        fifo_odd;
    logic [11:0] fifo_code;

    initial begin
        if (!$value$plusargs("extra_stage=%d", extra_stage)) begin
            extra_stage = 0;
        end
        if (extra_stage > 4) begin
            extra_stage = 4;
        end
    end

    always @(posedge core_clk) begin
        delay_line[0] <= {code_valid, code_odd, code};
        for (int i = 1; i < 5; i++) begin
            delay_line[i] <= delay_line[i-1];
        end
    end

    assign {fifo_valid, fifo_odd, fifo_code} = (extra_stage == 0) ? {code_valid, code_odd, code} : delay_line[extra_stage-1];

    dac_fifo u_fifo (
        .core_clk, .fifo_core_rst_n,
        .code_valid (fifo_valid), .code_odd (fifo_odd), .code (fifo_code),
        .pair_issue, .credit_ok, .fifo_ready, .underrun_evt,
        .dco_clk, .dco_rst_n, .dco_chip_rst_n,
        .lane_a_ck, .lane_a_d, .lane_b_ck, .lane_b_d
    );

    // bookkeeping
    int errors = 0;
    longint cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
        end
    endtask

    // memory images
    logic [31:0] bank_image [4][512];
    logic [31:0] table_image [512];
    bit          table_known [512];

    // fixed pseudo-random pattern for the test inputs
    function automatic int unsigned pattern(input int unsigned key);
        int unsigned value;
        value = key * 32'd2654435761 + 32'd12345;
        value = value ^ (value >> 15);
        value = value * 32'd2246822519;
        return value ^ (value >> 13);
    endfunction

    // reference model state
    int model_pilot = 0;
    int model_bias_use = 0;
    int model_history [12];
    bit model_unknown [12];
    int model_active [12];
    int model_shadow [12];
    bit model_commit_pending = 0;
    int model_shot_bank = 0;
    int model_next_index = 0;

    int expected_code [$];
    int expected_cap [$];
    bit sample_is_shot [$];
    longint read_cycle [$];

    function automatic int clamp(input longint value, input longint low, input longint high);
        if (value < low) return int'(low);
        if (value > high) return int'(high);
        return int'(value);
    endfunction

    function automatic int signed16(input logic [15:0] value);
        return int'($signed(value));
    endfunction

    // model one sample in issue order
    task automatic model_sample(input bit shot, input bit first, input bit odd, input int index);
        int s;
        int entry_value;
        int entry_slope;
        int level;
        int dither;
        int pilot_now;
        int xn;
        int code_now;
        longint y;
        logic [31:0] word;

        if (shot) begin
            if (first) begin
                model_shot_bank = shot_bank;
                model_next_index = 0;
            end
            if (index != model_next_index) begin
                fail($sformatf("shot index %0d, expected %0d", index, model_next_index));
            end
            if (odd != index[0]) begin
                fail($sformatf("half flag %0d at index %0d", odd, index));
            end
            model_next_index = index + 1;
            word = bank_image[model_shot_bank][index >> 1];
            s = index[0] ? word[31:16] : word[15:0];
        end else begin
            s = idle_level;
        end
        if (sample_s !== s[15:0]) begin
            fail($sformatf("s at P2 %h, expected %h", sample_s, s[15:0]));
        end

        // entries not yet loaded give unknown codes until they leave the FIR window
        for (int k = FIR_TAPS - 1; k > 0; k--) begin
            model_unknown[k] = model_unknown[k-1];
        end
        model_unknown[0] = !table_known[s >> 7];

        entry_value = table_image[s >> 7][31:16];
        entry_slope = signed16(table_image[s >> 7][15:0]);
        level = entry_value + ((entry_slope * (s & 127)) >>> 7);

        pilot_now = (shot && first) ? 0 : model_pilot;
        if (dither_en && pilot_half != 0) begin
            dither = (pilot_now < pilot_half) ? pilot_amp : -pilot_amp;
        end else begin
            dither = 0;
        end
        model_pilot = (pilot_now + 1 >= 2 * pilot_half) ? 0 : pilot_now + 1;

        if (shot && first) begin
            model_bias_use = signed16(bias_value);
        end
        xn = clamp(level + model_bias_use + dither, 0, 65535);
        if (shot) begin
            expected_cap.push_back(model_unknown[0] ? -1 : ((index << 16) | xn));
        end

        if (shot && first && model_commit_pending) begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                model_active[k] = model_shadow[k];
            end
            model_commit_pending = 0;
        end
        for (int k = FIR_TAPS - 1; k > 0; k--) begin
            model_history[k] = model_history[k-1];
        end
        model_history[0] = xn;
        y = 0;
        for (int k = 0; k < FIR_TAPS; k++) begin
            y += longint'(model_active[k]) * longint'(model_history[k]);
        end
        code_now = clamp((y + 8192) >>> 14, 0, 4095);
        for (int k = 0; k < FIR_TAPS; k++) begin
            if (model_unknown[k]) begin
                code_now = -1;
            end
        end
        expected_code.push_back(code_now);
    endtask

    // stream at the wave player output (P2)
    int shot_samples_seen = 0;

    always @(posedge core_clk) begin
        if (dp_rst_n && sample_valid) begin
            model_sample(sample_shot, sample_first, sample_odd, sample_index);
            sample_is_shot.push_back(sample_shot);
            if (sample_shot) begin
                shot_samples_seen++;
            end
        end
    end

    // drive stream at P6
    always @(posedge core_clk) begin
        int want;
        if (dp_rst_n && cap_valid) begin
            if (expected_cap.size() == 0) begin
                fail("drive stream sample without a model sample");
            end else begin
                want = expected_cap.pop_front();
                if (want >= 0 && (cap_index != want[25:16] || cap_x != want[15:0])) begin
                    fail($sformatf("drive stream index %0d x %h, expected index %0d x %h",
                                   cap_index, cap_x, want[25:16], want[15:0]));
                end
            end
        end
    end

    // latency from the wave SRAM edge (E1) to the FIFO write of the sample's half
    int latency_first = -1;
    int latency_min = 1000;
    int latency_max = -1;
    int latency_count = 0;

    always @(posedge core_clk) begin
        if (u_player.u_wave0.u_macro.A_MEN && u_player.u_wave0.u_macro.A_REN && !u_player.host_go_q[0]) read_cycle.push_back(cycle);
        if (u_player.u_wave1.u_macro.A_MEN && u_player.u_wave1.u_macro.A_REN && !u_player.host_go_q[1]) read_cycle.push_back(cycle);
        if (u_player.u_wave2.u_macro.A_MEN && u_player.u_wave2.u_macro.A_REN && !u_player.host_go_q[2]) read_cycle.push_back(cycle);
        if (u_player.u_wave3.u_macro.A_MEN && u_player.u_wave3.u_macro.A_REN && !u_player.host_go_q[3]) read_cycle.push_back(cycle);
    end

    always @(posedge core_clk) begin
        int latency;
        int occupancy;
        if (fifo_core_rst_n && (u_fifo.write_even || u_fifo.write_odd)) begin
            if (sample_is_shot.size() == 0) begin
                fail("FIFO write without a sample");
            end else if (sample_is_shot.pop_front()) begin
                if (read_cycle.size() == 0) begin
                    fail("shot sample written without a wave SRAM read");
                end else begin
                    latency = int'(cycle - read_cycle.pop_front());
                    if (latency_first < 0) begin
                        latency_first = latency;
                        $display("LATENCY %0d (first shot sample)", latency);
                    end
                    latency_min = (latency < latency_min) ? latency : latency_min;
                    latency_max = (latency > latency_max) ? latency : latency_max;
                    latency_count++;
                end
            end
        end
        if (fifo_core_rst_n && u_fifo.write_odd) begin
            occupancy = int'(6'(u_fifo.write_ptr_q - u_fifo.read_ptr_q));
            if (occupancy > 31) begin
                fail($sformatf("FIFO write into a full FIFO (%0d entries unread)", occupancy));
            end
        end
    end

    // DAC receiver on the lane pins
    bit lane_loaded = 0;
    int lane_samples = 0;

    always @(posedge dco_clk) begin
        lane_loaded <= dco_chip_rst_n && u_fifo.read_fire;
    end

    always @(posedge lane_a_ck) begin
        int even_code;
        int odd_code;
        if (lane_loaded) begin
            if (expected_code.size() < 2) begin
                fail("lane entry without model samples");
            end else begin
                even_code = expected_code.pop_front();
                odd_code = expected_code.pop_front();
                if ((even_code >= 0 && lane_a_d !== even_code[11:0]) || (odd_code >= 0 && lane_b_d !== odd_code[11:0])) begin
                    fail($sformatf("lanes A %h B %h, expected A %h B %h", lane_a_d, lane_b_d, even_code[11:0], odd_code[11:0]));
                end
                lane_samples += int'(even_code >= 0) + int'(odd_code >= 0);
            end
        end else if (dco_chip_rst_n && (lane_a_d !== 12'h800 || lane_b_d !== 12'h800)) begin
            fail($sformatf("lanes A %h B %h without an entry, expected idle code", lane_a_d, lane_b_d));
        end
        if (lane_b_ck !== 1'b1) begin
            fail("lane B clock not aligned with lane A clock");
        end
    end

    // Gray pointers, at most one bit per edge of the own clock
    // Each edge is judged one edge later from the values seen before both edges. A larger step is
    // allowed only from an edge where the pointer or the synchroniser receiving it was in reset.
    function automatic int bits_changed(input logic [5:0] earlier, input logic [5:0] later);
        int count;
        count = 0;
        for (int i = 0; i < 6; i++) begin
            count += int'(earlier[i] !== later[i]);
        end
        return count;
    endfunction

    task automatic gray_step(input string name, input logic [5:0] earlier, input logic [5:0] later, input bit judged);
        int count;
        count = bits_changed(earlier, later);
        if (judged && count > 1) begin
            errors++;
            $display("FAIL t=%0t: %s Gray pointer stepped %b to %b, %0d bits in one edge", $time, name, earlier,
                     later, count);
        end
    endtask

    logic [5:0] write_gray_seen = '0;
    bit         write_gray_judged = 0;
    int         write_gray_steps = 0;
    logic [5:0] read_gray_seen = '0;
    bit         read_gray_judged = 0;
    int         read_gray_steps = 0;

    always @(negedge fifo_core_rst_n) write_gray_judged = 0;
    always @(negedge dco_rst_n) read_gray_judged = 0;

    always @(posedge core_clk) begin
        gray_step("DAC FIFO write", write_gray_seen, u_fifo.write_gray_q, write_gray_judged);
        write_gray_steps += int'(write_gray_judged && u_fifo.write_gray_q !== write_gray_seen);
        write_gray_seen   = u_fifo.write_gray_q;
        write_gray_judged = fifo_core_rst_n && dco_rst_n;
    end

    always @(posedge dco_clk) begin
        gray_step("DAC FIFO read", read_gray_seen, u_fifo.read_gray_q, read_gray_judged);
        read_gray_steps += int'(read_gray_judged && u_fifo.read_gray_q !== read_gray_seen);
        read_gray_seen   = u_fifo.read_gray_q;
        read_gray_judged = dco_rst_n && fifo_core_rst_n;
    end

    // +break_gray=1 flips three bits of each pointer across one edge of its own clock. The window
    // opens after an edge of the receiving clock and closes before the next one, so the other
    // side never samples the bad value and only the Gray checks fail.
    real dco_rise = 0.0;

    always @(posedge dco_clk) dco_rise = $realtime;

    logic [5:0] bad_gray;
    logic [5:0] good_gray;

    initial begin
        int break_gray;
        if (!$value$plusargs("break_gray=%d", break_gray)) begin
            break_gray = 0;
        end
        if (break_gray != 0) begin
            wait (shot_active);
            repeat (100) @(negedge core_clk);

            @(posedge dco_clk);
            #0.5;
            bad_gray = u_fifo.write_gray_q ^ 6'b010101;
            force u_fifo.write_gray_q = bad_gray;
            @(posedge core_clk);
            #0.5;
            good_gray = u_fifo.write_ptr_q ^ (u_fifo.write_ptr_q >> 1);
            force u_fifo.write_gray_q = good_gray;
            release u_fifo.write_gray_q;

            forever begin
                @(posedge core_clk);
                if (dco_rise + 20.0 - $realtime > 1.0 && dco_rise + 20.0 - $realtime < 7.0) break;
            end
            #0.5;
            bad_gray = u_fifo.read_gray_q ^ 6'b101010;
            force u_fifo.read_gray_q = bad_gray;
            @(posedge dco_clk);
            #0.5;
            good_gray = u_fifo.read_ptr_q ^ (u_fifo.read_ptr_q >> 1);
            force u_fifo.read_gray_q = good_gray;
            release u_fifo.read_gray_q;
        end
    end

    // host port
    int host_refused_count = 0;

    task automatic host_access(input int sel, input bit we, input int addr, input logic [31:0] wdata,
                               output bit refused, output logic [31:0] rdata);
        int wait_cycles;
        @(negedge core_clk);
        dp_req = 1'b1;
        dp_we = we;
        dp_sel = sel[2:0];
        dp_addr = addr[8:0];
        dp_wdata = wdata;
        @(negedge core_clk);
        dp_req = 1'b0;
        wait_cycles = 1;
        while (!dp_done) begin
            @(negedge core_clk);
            wait_cycles++;
            if (wait_cycles > 8) begin
                fail($sformatf("host access sel %0d addr %0d not done within 8 cycles", sel, addr));
                break;
            end
        end
        refused = dp_refused;
        rdata = dp_rdata;
    endtask

    task automatic host_write(input int sel, input int addr, input logic [31:0] data);
        bit refused;
        logic [31:0] rdata;
        host_access(sel, 1'b1, addr, data, refused, rdata);
        if (refused) begin
            fail($sformatf("write sel %0d addr %0d refused", sel, addr));
        end else if (sel == 4) begin
            table_image[addr] = data;
            table_known[addr] = 1'b1;
        end else begin
            bank_image[sel][addr] = data;
        end
    endtask

    task automatic host_check(input int sel, input int addr);
        bit refused;
        logic [31:0] rdata;
        logic [31:0] want;
        host_access(sel, 1'b0, addr, '0, refused, rdata);
        want = (sel == 4) ? table_image[addr] : bank_image[sel][addr];
        if (refused || rdata !== want) begin
            fail($sformatf("read sel %0d addr %0d: %h refused %0d, expected %h", sel, addr, rdata, refused, want));
        end
    endtask

    task automatic expect_refused(input int sel, input int addr, input string what);
        bit refused;
        logic [31:0] rdata;
        host_access(sel, 1'b1, addr, 32'hDEAD_BEEF, refused, rdata);
        if (!refused) begin
            fail($sformatf("%s: write sel %0d not refused", what, sel));
            bank_image[sel][addr] = 32'hDEAD_BEEF;
        end else begin
            host_refused_count++;
        end
    endtask

    int tap_set [FIR_TAPS] = '{900, -150, 80, 40, -25, 12, -6, 3};

    task automatic write_coefficients();
        for (int k = 0; k < FIR_TAPS; k++) begin
            @(negedge core_clk);
            coef_wr = 1'b1;
            coef_wr_tap = k[3:0];
            coef_wr_data = tap_set[k][11:0];
            model_shadow[k] = tap_set[k];
            @(negedge core_clk);
            coef_wr = 1'b0;
        end
        @(negedge core_clk);
        commit_req = 1'b1;
        model_commit_pending = 1;
        @(negedge core_clk);
        commit_req = 1'b0;
    endtask

    // events
    int ignored_events = 0;
    int shots_started = 0;

    always @(posedge core_clk) begin
        if (trig_ignored_evt) ignored_events++;
        if (shot_start) shots_started++;
        if (underrun_evt) fail("underrun");
    end

    task automatic pulse_trigger();
        trigger = 1'b1;
        repeat (6) @(negedge core_clk);
        trigger = 1'b0;
        repeat (6) @(negedge core_clk);
    endtask

    task automatic wait_shot_end();
        @(negedge core_clk);
        while (shot_active) @(negedge core_clk);
    endtask

    // stimulus
    int seed = 7;
    bit refused;
    logic [31:0] rdata;

    initial begin
        for (int k = 0; k < 12; k++) begin
            model_history[k] = 0;
            model_unknown[k] = 0;
            model_active[k] = (k == 0) ? 1024 : 0;
            model_shadow[k] = model_active[k];
        end

        repeat (5) @(negedge dco_clk);
        rst_n = 1'b1;

        // early trigger: FIFO not ready yet
        repeat (4) @(negedge core_clk);
        play_en = 1'b1;
        pulse_trigger();
        if (ignored_events != 1) fail("trigger before fifo_ready not ignored");
        play_en = 1'b0;

        // table: rising segments with mixed slopes, values near both rails
        for (int j = 0; j < 512; j++) begin
            logic [15:0] value;
            logic [15:0] slope;
            value = (j < 8) ? 16'(j * 5) : (j > 500) ? 16'(65535 - (511 - j) * 3) : 16'(j * 120 + (pattern(seed + j) % 300));
            slope = 16'($signed((pattern(seed * 3 + j + 1000) % 4001) - 2000));
            host_write(4, j, {value, slope});
        end

        // banks 0 and 1: a ramp and a random shape; bank 2 a falling ramp
        for (int w = 0; w < 512; w++) begin
            host_write(0, w, {16'(w * 128 + 64), 16'(w * 128)});
            host_write(1, w, pattern(seed * 11 + w + 5000));
        end
        for (int w = 0; w < 512; w++) begin
            host_write(2, w, {16'(65535 - w * 128), 16'(65535 - w * 128 - 64)});
        end

        host_check(4, 0);
        host_check(4, 300);
        host_check(4, 511);
        host_check(0, 17);
        host_check(1, 511);

        wait (fifo_ready);
        repeat (10) @(negedge core_clk);
        play_en = 1'b1;

        // shot 1 on bank 0 with unity FIR
        bank_sel = 2'd0;
        pulse_trigger();
        repeat (200) @(negedge core_clk);
        expect_refused(0, 5, "write to the playing bank");
        host_write(2, 9, 32'h1234_5678);
        host_check(2, 9);
        host_check(4, 77);
        ignored_events = 0;
        pulse_trigger();
        if (ignored_events != 1) fail("trigger during a shot not ignored");
        bias_value = 16'sd300;
        wait_shot_end();

        // new coefficients commit at the next shot start
        write_coefficients();
        repeat (2) @(negedge core_clk);
        if (!commit_pending) fail("commit not pending");
        if (active_flat[11:0] != 12'd1024) fail("active set changed before the shot");
        repeat (50) @(negedge core_clk);
        bank_sel = 2'd1;
        pulse_trigger();
        wait (!commit_pending);
        @(negedge core_clk);
        for (int k = 0; k < FIR_TAPS; k++) begin
            if ($signed(active_flat[12*k +: 12]) != tap_set[k]) fail($sformatf("active tap %0d after commit", k));
        end

        // FIFO full: DCO stopped in mid-shot until credit runs out
        repeat (300) @(negedge core_clk);
        dco_run = 1'b0;
        repeat (400) @(negedge core_clk);
        if (credit_ok) fail("credit left with the DCO stopped");
        bias_wr = 1'b1;
        bias_wr_data = -16'sd1200;
        model_bias_use = -1200;
        @(negedge core_clk);
        bias_wr = 1'b0;
        host_check(4, 200);
        repeat (100) @(negedge core_clk);
        dco_run = 1'b1;
        wait_shot_end();

        // bank write in the cycle its shot starts
        bank_sel = 2'd2;
        trigger = 1'b1;
        @(negedge core_clk);
        while (!u_player.start_now) @(negedge core_clk);
        dp_req = 1'b1;
        dp_we = 1'b1;
        dp_sel = 3'd2;
        dp_addr = 9'd3;
        dp_wdata = 32'hDEAD_BEEF;
        @(negedge core_clk);
        dp_req = 1'b0;
        while (!dp_done) @(negedge core_clk);
        if (!dp_refused) begin
            fail("write in the cycle of its bank's shot start not refused");
            bank_image[2][3] = 32'hDEAD_BEEF;
        end
        trigger = 1'b0;
        repeat (300) @(negedge core_clk);
        pilot_half = 8'd5;
        wait_shot_end();

        // drain
        repeat (400) @(negedge core_clk);

        if (shots_started != 3) fail($sformatf("%0d shots started, expected 3", shots_started));
        if (shot_samples_seen != 3 * 1024) fail($sformatf("%0d shot samples, expected %0d", shot_samples_seen, 3 * 1024));
        if (host_refused_count != 1) fail("refusal count");

        $display("SAMPLES checked on the lanes: %0d, shot samples: %0d", lane_samples, shot_samples_seen);
        if (latency_count == 0) begin
            fail("no latency measured");
        end else if (latency_min != latency_max) begin
            fail($sformatf("latency differs between samples: %0d to %0d", latency_min, latency_max));
        end else if (latency_max > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d over the limit of %0d", latency_max, LATENCY_LIMIT));
        end else if (latency_max != LATENCY_DESIGN) begin
            fail($sformatf("latency %0d differs from the design value %0d", latency_max, LATENCY_DESIGN));
        end
        $display("LATENCY %0d (min %0d, max %0d, over %0d shot samples)", latency_max, latency_min, latency_max, latency_count);
        $display("GRAY steps checked: write pointer %0d, read pointer %0d", write_gray_steps, read_gray_steps);

        if (errors != 0) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #400us;
        $display("FAIL: time-out");
        $fatal(1);
    end

endmodule
