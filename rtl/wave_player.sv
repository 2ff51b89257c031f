// Wave player: front of the sample pipeline (P0 issue, P1 bank read, P2 select).
// We issue one sample per cycle in (even, odd) pairs, a pair only when the DAC FIFO has
// credit for it, and idle samples whenever no shot is running. Every shot sample reads its
// bank word in its own cycle, so all samples see the same latency. Host accesses to the
// banks use free cycles of the bank's port, and table accesses ride in a one-cycle bubble.
module wave_player (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        dp_rst_n,

    input  logic        trigger,
    input  logic        play_en,
    input  logic [1:0]  bank_sel,
    input  logic [15:0] idle_level,
    input  logic        csr_dco_reset,
    input  logic        csr_mon_reset,

    input  logic        fifo_ready,
    input  logic        credit_ok,
    output logic        pair_issue,

    output logic        shot_start,
    output logic        shot_active,
    output logic [1:0]  shot_bank,
    output logic        trig_ignored_evt,

    input  logic        dp_req,
    input  logic        dp_we,
    input  logic [2:0]  dp_sel,
    input  logic [8:0]  dp_addr,
    input  logic [31:0] dp_wdata,
    output logic        dp_done,
    output logic        dp_refused,
    output logic [31:0] dp_rdata,

    output logic        sample_valid,
    output logic        sample_shot,
    output logic        sample_first,
    output logic        sample_odd,
    output logic [9:0]  sample_index,
    output logic [15:0] sample_s,

    output logic        table_en,
    output logic        table_we,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,
    input  logic [31:0] table_rdata
);

    localparam logic [2:0] TABLE_SEL = 3'd4;

    // datapath out of reset
    logic dp_alive_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dp_alive_q <= 1'b0;
        end else begin
            dp_alive_q <= 1'b1;
        end
    end

    // trigger synchroniser and edge
    logic trigger_sync;
    logic trigger_prev_q;
    logic trigger_rise;

    sync2 u_trigger_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (trigger),
        .q     (trigger_sync)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trigger_prev_q <= 1'b0;
        end else begin
            trigger_prev_q <= trigger_sync;
        end
    end

    assign trigger_rise = trigger_sync & ~trigger_prev_q;

    // shot and issue state
    logic       pair_phase_q;
    logic       pair_shot_q;
    logic [9:0] index_q;
    logic       shot_active_q;
    logic       shot_pending_q;
    logic [1:0] pending_bank_q;
    logic [1:0] shot_bank_q;
    logic       table_req_q;

    logic abort;
    logic accept;
    logic boundary;
    logic take_table;
    logic issue_even;
    logic issue_odd;
    logic start_now;
    logic even_shot;

    assign abort      = csr_dco_reset | csr_mon_reset;
    assign accept     = trigger_rise & play_en & fifo_ready & dp_alive_q & ~abort & ~shot_active_q & ~shot_pending_q;
    assign boundary   = ~pair_phase_q;
    assign take_table = boundary & table_req_q;
    assign issue_even = boundary & ~table_req_q & credit_ok;
    assign issue_odd  = pair_phase_q;
    assign start_now  = issue_even & shot_pending_q & ~abort;
    assign even_shot  = start_now | (shot_active_q & ~abort);

    // STATUS shows the bank of the last shot, so only the chip reset clears it
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            shot_bank_q <= '0;
        end else if (start_now) begin
            shot_bank_q <= pending_bank_q;
        end
    end

    // P0 issue registers
    logic       a_valid_q;
    logic       a_shot_q;
    logic       a_first_q;
    logic       a_odd_q;
    logic [9:0] a_index_q;
    logic [1:0] a_bank_q;
    logic       a_table_q;
    logic       pair_issue_q;
    logic       shot_start_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_phase_q   <= 1'b0;
            pair_shot_q    <= 1'b0;
            index_q        <= '0;
            shot_active_q  <= 1'b0;
            shot_pending_q <= 1'b0;
            pending_bank_q <= '0;
            a_valid_q      <= 1'b0;
            a_shot_q       <= 1'b0;
            a_first_q      <= 1'b0;
            a_odd_q        <= 1'b0;
            a_index_q      <= '0;
            a_bank_q       <= '0;
            a_table_q      <= 1'b0;
            pair_issue_q   <= 1'b0;
            shot_start_q   <= 1'b0;
        end else begin
            a_valid_q    <= issue_even | issue_odd;
            a_table_q    <= take_table;
            a_first_q    <= start_now;
            a_odd_q      <= issue_odd;
            pair_issue_q <= issue_even;
            shot_start_q <= start_now;

            if (accept) begin
                shot_pending_q <= 1'b1;
                pending_bank_q <= bank_sel;
            end

            if (issue_odd) begin
                pair_phase_q <= 1'b0;
                a_shot_q     <= pair_shot_q;
                a_index_q    <= index_q;
                index_q      <= index_q + 10'd1;
                if (pair_shot_q && index_q == 10'd1023) begin
                    shot_active_q <= 1'b0;
                end
            end else if (issue_even) begin
                pair_phase_q <= 1'b1;
                pair_shot_q  <= even_shot;
                a_shot_q     <= even_shot;
                if (start_now) begin
                    shot_active_q  <= 1'b1;
                    shot_pending_q <= 1'b0;
                    a_bank_q       <= pending_bank_q;
                    a_index_q      <= '0;
                    index_q        <= 10'd1;
                end else begin
                    a_index_q <= index_q;
                    index_q   <= index_q + 10'd1;
                end
            end else begin
                a_shot_q <= 1'b0;
            end

            // a CSR DCO or MON_CLK reset ends the shot at the next pair boundary
            if (boundary && abort) begin
                shot_active_q  <= 1'b0;
                shot_pending_q <= 1'b0;
            end
        end
    end

    // ignored triggers, seen even while the datapath is in reset
    logic trig_ignored_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trig_ignored_q <= 1'b0;
        end else begin
            trig_ignored_q <= trigger_rise & ~accept;
        end
    end

    assign trig_ignored_evt = trig_ignored_q;
    assign pair_issue  = pair_issue_q;
    assign shot_start  = shot_start_q;
    assign shot_active = shot_active_q | shot_pending_q;
    assign shot_bank   = shot_bank_q;

    // host request decode
    logic        host_bank_req;
    logic        host_bank_refused;
    logic        host_table_req;
    logic [3:0]  host_go_q;
    logic        host_we_q;
    logic [1:0]  host_sel_q;
    logic [8:0]  host_addr_q;
    logic [31:0] host_wdata_q;

    assign host_bank_req     = dp_req & ~dp_sel[2];
    assign host_table_req    = dp_req & (dp_sel == TABLE_SEL);
    assign host_bank_refused = ~dp_alive_q
                             | (shot_active_q & (shot_bank_q == dp_sel[1:0]))
                             | (start_now & (pending_bank_q == dp_sel[1:0]));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            host_we_q    <= 1'b0;
            host_sel_q   <= '0;
            host_addr_q  <= '0;
            host_wdata_q <= '0;
        end else if (dp_req) begin
            host_we_q    <= dp_we;
            host_sel_q   <= dp_sel[1:0];
            host_addr_q  <= dp_addr;
            host_wdata_q <= dp_wdata;
        end
    end

    // host completion
    logic        bank_wait1_q;
    logic        bank_wait2_q;
    logic        table_wait_q;
    logic        done_q;
    logic        refused_q;
    logic [31:0] rdata_q;
    logic        e_table_q;
    logic [31:0] bank_q [4];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            host_go_q    <= '0;
            bank_wait1_q <= 1'b0;
            bank_wait2_q <= 1'b0;
            table_req_q  <= 1'b0;
            table_wait_q <= 1'b0;
            done_q       <= 1'b0;
            refused_q    <= 1'b0;
            rdata_q      <= '0;
        end else begin
            host_go_q    <= '0;
            bank_wait1_q <= |host_go_q;
            bank_wait2_q <= bank_wait1_q;
            done_q       <= 1'b0;
            refused_q    <= 1'b0;

            if (take_table) begin
                table_req_q <= 1'b0;
            end

            if (host_bank_req) begin
                if (host_bank_refused) begin
                    done_q    <= 1'b1;
                    refused_q <= 1'b1;
                    rdata_q   <= '0;
                end else begin
                    host_go_q[dp_sel[1:0]] <= 1'b1;
                end
            end else if (host_table_req) begin
                if (!dp_alive_q) begin
                    done_q    <= 1'b1;
                    refused_q <= 1'b1;
                    rdata_q   <= '0;
                end else begin
                    table_req_q  <= 1'b1;
                    table_wait_q <= 1'b1;
                end
            end else if (dp_req) begin
                done_q    <= 1'b1;
                refused_q <= 1'b1;
                rdata_q   <= '0;
            end

            if (bank_wait2_q) begin
                done_q  <= 1'b1;
                rdata_q <= host_we_q ? 32'd0 : bank_q[host_sel_q];
            end

            // a datapath reset during a table access loses the bubble, so refuse it
            if (table_wait_q && !dp_alive_q) begin
                table_req_q  <= 1'b0;
                table_wait_q <= 1'b0;
                done_q       <= 1'b1;
                refused_q    <= 1'b1;
                rdata_q      <= '0;
            end else if (table_wait_q && e_table_q) begin
                table_wait_q <= 1'b0;
                done_q       <= 1'b1;
                rdata_q      <= host_we_q ? 32'd0 : table_rdata;
            end
        end
    end

    assign dp_done    = done_q;
    assign dp_refused = refused_q;
    assign dp_rdata   = rdata_q;

    // wave banks
    logic [31:0] bank_dout [4];
    logic [3:0]  bank_men;
    logic [3:0]  bank_wen;
    logic [3:0]  bank_ren;
    logic [8:0]  bank_addr [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_men[b]  = (a_valid_q & a_shot_q & (a_bank_q == 2'(b))) | host_go_q[b];
            bank_wen[b]  = host_go_q[b] & host_we_q;
            bank_ren[b]  = (a_valid_q & a_shot_q & (a_bank_q == 2'(b))) | (host_go_q[b] & ~host_we_q);
            bank_addr[b] = host_go_q[b] ? host_addr_q : a_index_q[9:1];
        end
    end

    sram_sp_512x32 u_wave0 (
        .clk  (core_clk),
        .men  (bank_men[0]),
        .wen  (bank_wen[0]),
        .ren  (bank_ren[0]),
        .addr (bank_addr[0]),
        .din  (host_wdata_q),
        .dout (bank_dout[0])
    );

    sram_sp_512x32 u_wave1 (
        .clk  (core_clk),
        .men  (bank_men[1]),
        .wen  (bank_wen[1]),
        .ren  (bank_ren[1]),
        .addr (bank_addr[1]),
        .din  (host_wdata_q),
        .dout (bank_dout[1])
    );

    sram_sp_512x32 u_wave2 (
        .clk  (core_clk),
        .men  (bank_men[2]),
        .wen  (bank_wen[2]),
        .ren  (bank_ren[2]),
        .addr (bank_addr[2]),
        .din  (host_wdata_q),
        .dout (bank_dout[2])
    );

    sram_sp_512x32 u_wave3 (
        .clk  (core_clk),
        .men  (bank_men[3]),
        .wen  (bank_wen[3]),
        .ren  (bank_ren[3]),
        .addr (bank_addr[3]),
        .din  (host_wdata_q),
        .dout (bank_dout[3])
    );

    // sample tags at the SRAM edge (E1) and at the bank registers (E2)
    logic       b_valid_q;
    logic       b_shot_q;
    logic       b_first_q;
    logic       b_odd_q;
    logic [9:0] b_index_q;
    logic [1:0] b_bank_q;
    logic       b_table_q;
    logic       c_valid_q;
    logic       c_shot_q;
    logic       c_first_q;
    logic       c_odd_q;
    logic [9:0] c_index_q;
    logic [1:0] c_bank_q;
    logic       c_table_q;
    logic       d_table_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            b_valid_q <= 1'b0;
            b_shot_q  <= 1'b0;
            b_first_q <= 1'b0;
            b_odd_q   <= 1'b0;
            b_index_q <= '0;
            b_bank_q  <= '0;
            b_table_q <= 1'b0;
            c_valid_q <= 1'b0;
            c_shot_q  <= 1'b0;
            c_first_q <= 1'b0;
            c_odd_q   <= 1'b0;
            c_index_q <= '0;
            c_bank_q  <= '0;
            c_table_q <= 1'b0;
            d_table_q <= 1'b0;
            e_table_q <= 1'b0;
        end else begin
            b_valid_q <= a_valid_q;
            b_shot_q  <= a_shot_q;
            b_first_q <= a_first_q;
            b_odd_q   <= a_odd_q;
            b_index_q <= a_index_q;
            b_bank_q  <= a_bank_q;
            b_table_q <= a_table_q;
            c_valid_q <= b_valid_q;
            c_shot_q  <= b_shot_q;
            c_first_q <= b_first_q;
            c_odd_q   <= b_odd_q;
            c_index_q <= b_index_q;
            c_bank_q  <= b_bank_q;
            c_table_q <= b_table_q;
            d_table_q <= c_table_q;
            e_table_q <= d_table_q;
        end
    end

    // P1 bank data registers, fed by A_DOUT with no logic in between
    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            bank_q[0] <= '0;
            bank_q[1] <= '0;
            bank_q[2] <= '0;
            bank_q[3] <= '0;
        end else begin
            bank_q[0] <= bank_dout[0];
            bank_q[1] <= bank_dout[1];
            bank_q[2] <= bank_dout[2];
            bank_q[3] <= bank_dout[3];
        end
    end

    // P2 bank and half select
    logic [31:0] select_word;
    logic [15:0] select_s;

    assign select_word = bank_q[c_bank_q];
    assign select_s    = !c_shot_q ? idle_level :
                         c_odd_q   ? select_word[31:16] :
                                     select_word[15:0];

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            sample_valid <= 1'b0;
            sample_shot  <= 1'b0;
            sample_first <= 1'b0;
            sample_odd   <= 1'b0;
            sample_index <= '0;
            sample_s     <= '0;
        end else begin
            sample_valid <= c_valid_q;
            sample_shot  <= c_shot_q & c_valid_q;
            sample_first <= c_first_q & c_valid_q;
            sample_odd   <= c_odd_q;
            sample_index <= c_index_q;
            sample_s     <= select_s;
        end
    end

    // table port at E3: the bubble carries the host access, samples read s[15:7]
    assign table_en    = c_valid_q | c_table_q;
    assign table_we    = c_table_q & host_we_q;
    assign table_addr  = c_table_q ? host_addr_q : select_s[15:7];
    assign table_wdata = host_wdata_q;

endmodule
