// DAC FIFO: 32 entries of {odd code, even code} from CORE_CLK to DCO, with Gray pointers.
// The core side writes the even half and then the odd half of an entry, and keeps a credit
// count in samples that the wave player checks before each pair. The DCO side waits until
// the FIFO is full after every reset, then reads one entry per DCO cycle onto lanes A and B.
// Both sides are reset together as one unit, and the lane registers only by the chip reset.
// Each entry carries a flag beside its pair, set when the even code is shot sample 0.
// The DCO side flips light_toggle on every read of a flagged entry, on the edge that loads the
// pair into the lane registers, so the toggle stands a fixed time before that pair's light.
// The toggle takes only the chip reset, so a CSR DCO reset never flips it.
module dac_fifo (
    input  logic        core_clk,
    input  logic        fifo_core_rst_n,

    input  logic        code_valid,
    input  logic        code_first,
    input  logic        code_odd,
    input  logic [11:0] code,

    input  logic        pair_issue,
    output logic        credit_ok,
    output logic        fifo_ready,
    output logic        underrun_evt,

    input  logic        dco_clk,
    input  logic        dco_rst_n,
    input  logic        dco_chip_rst_n,

    output logic        lane_a_ck,
    output logic [11:0] lane_a_d,
    output logic        lane_b_ck,
    output logic [11:0] lane_b_d,

    output logic        light_toggle
);

    localparam logic [11:0] IDLE_CODE = 12'h800;
    localparam logic [6:0]  FULL_CREDIT = 7'd64;

    function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
        logic [5:0] binary;
        binary[5] = gray[5];
        for (int i = 4; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // entry storage, written on CORE_CLK and read on DCO
    logic [23:0] entry_q [32];
    logic [31:0] entry_first_q;

    // write side
    logic [5:0] write_ptr_q;
    logic [5:0] write_gray_q;
    logic [5:0] write_ptr_next;
    logic       even_held_q;
    logic       write_even;
    logic       write_odd;

    assign write_even     = code_valid & ~code_odd;
    assign write_odd      = code_valid & code_odd & even_held_q;
    assign write_ptr_next = write_ptr_q + 6'd1;

    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            write_ptr_q  <= '0;
            write_gray_q <= '0;
            even_held_q  <= 1'b0;
        end else if (write_even) begin
            even_held_q <= 1'b1;
        end else if (write_odd) begin
            even_held_q  <= 1'b0;
            write_ptr_q  <= write_ptr_next;
            write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
        end
    end

    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            for (int i = 0; i < 32; i++) begin
                entry_q[i] <= '0;
            end
        end else if (write_even) begin
            entry_q[write_ptr_q[4:0]][11:0] <= code;
        end else if (write_odd) begin
            entry_q[write_ptr_q[4:0]][23:12] <= code;
        end
    end

    // shot sample 0 flag of each entry, written with the even code
    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            entry_first_q <= '0;
        end else if (write_even) begin
            entry_first_q[write_ptr_q[4:0]] <= code_first;
        end
    end

    // read pointer and read side state into the core
    logic [5:0] read_gray_q;
    logic [5:0] read_gray_core;
    logic [5:0] read_ptr_core;
    logic [5:0] read_seen_q;
    logic       read_alive_q;
    logic       read_alive_core;
    logic       running_q;
    logic       underrun_q;
    logic       underrun_core;
    logic       underrun_prev_q;

    for (genvar i = 0; i < 6; i++) begin : g_read_sync
        sync2 u_sync (
            .clk   (core_clk),
            .rst_n (fifo_core_rst_n),
            .d     (read_gray_q[i]),
            .q     (read_gray_core[i])
        );
    end

    sync2 u_alive_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (read_alive_q),
        .q     (read_alive_core)
    );

    sync2 u_ready_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (running_q),
        .q     (fifo_ready)
    );

    sync2 u_underrun_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (underrun_q),
        .q     (underrun_core)
    );

    assign read_ptr_core = gray_to_binary(read_gray_core);

    // credit in samples: 64 once the read side is seen out of reset
    logic [6:0] credit_q;
    logic       credit_live_q;
    logic [5:0] entries_read;

    assign entries_read = read_ptr_core - read_seen_q;

    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            credit_q        <= '0;
            credit_live_q   <= 1'b0;
            read_seen_q     <= '0;
            underrun_prev_q <= 1'b0;
            underrun_evt    <= 1'b0;
        end else begin
            underrun_prev_q <= underrun_core;
            underrun_evt    <= underrun_core & ~underrun_prev_q;
            read_seen_q     <= read_ptr_core;
            if (!credit_live_q) begin
                if (read_alive_core) begin
                    credit_live_q <= 1'b1;
                    credit_q      <= FULL_CREDIT;
                end
            end else begin
                credit_q <= credit_q + {entries_read, 1'b0} - (pair_issue ? 7'd2 : 7'd0);
            end
        end
    end

    assign credit_ok = credit_live_q & (credit_q >= 7'd2);

    // read side
    logic [5:0] write_gray_dco;
    logic [5:0] write_ptr_dco;
    logic [5:0] read_ptr_q;
    logic [5:0] read_ptr_next;
    logic [5:0] fill;
    logic       read_fire;

    for (genvar i = 0; i < 6; i++) begin : g_write_sync
        sync2 u_sync (
            .clk   (dco_clk),
            .rst_n (dco_rst_n),
            .d     (write_gray_q[i]),
            .q     (write_gray_dco[i])
        );
    end

    assign write_ptr_dco = gray_to_binary(write_gray_dco);
    assign fill          = write_ptr_dco - read_ptr_q;
    assign read_fire     = running_q & (fill != 6'd0);
    assign read_ptr_next = read_ptr_q + 6'd1;

    always_ff @(posedge dco_clk or negedge dco_rst_n) begin
        if (!dco_rst_n) begin
            read_ptr_q   <= '0;
            read_gray_q  <= '0;
            read_alive_q <= 1'b0;
            running_q    <= 1'b0;
            underrun_q   <= 1'b0;
        end else begin
            read_alive_q <= 1'b1;
            if (fill == 6'd32) begin
                running_q <= 1'b1;
            end
            // A level for each empty cycle, so every underrun after a status clear is seen again.
            // One DCO cycle spans more than two core cycles, so the synchronizer never misses it.
            underrun_q   <= running_q & (fill == 6'd0);
            if (read_fire) begin
                read_ptr_q  <= read_ptr_next;
                read_gray_q <= read_ptr_next ^ (read_ptr_next >> 1);
            end
        end
    end

    // lane registers: synchronous chip reset only, idle code unless an entry is read
    logic [23:0] read_entry;
    logic [11:0] lane_a_q;
    logic [11:0] lane_b_q;
    logic        lane_a_toggle_q;
    logic        lane_a_copy_q;
    logic        lane_b_toggle_q;
    logic        lane_b_copy_q;

    assign read_entry = entry_q[read_ptr_q[4:0]];

    always_ff @(posedge dco_clk) begin
        if (!dco_chip_rst_n) begin
            lane_a_q        <= IDLE_CODE;
            lane_b_q        <= IDLE_CODE;
            lane_a_toggle_q <= 1'b0;
            lane_b_toggle_q <= 1'b0;
        end else begin
            lane_a_q        <= read_fire ? read_entry[11:0] : IDLE_CODE;
            lane_b_q        <= read_fire ? read_entry[23:12] : IDLE_CODE;
            lane_a_toggle_q <= ~lane_a_toggle_q;
            lane_b_toggle_q <= ~lane_b_toggle_q;
        end
    end

    always_ff @(negedge dco_clk) begin
        if (!dco_chip_rst_n) begin
            lane_a_copy_q <= 1'b0;
            lane_b_copy_q <= 1'b0;
        end else begin
            lane_a_copy_q <= lane_a_toggle_q;
            lane_b_copy_q <= lane_b_toggle_q;
        end
    end

    // light toggle: flips on the DCO edge that reads the entry holding shot sample 0
    logic light_toggle_q;

    always_ff @(posedge dco_clk or negedge dco_chip_rst_n) begin
        if (!dco_chip_rst_n) begin
            light_toggle_q <= 1'b0;
        end else if (read_fire && entry_first_q[read_ptr_q[4:0]]) begin
            light_toggle_q <= ~light_toggle_q;
        end
    end

    assign light_toggle = light_toggle_q;

    // lane clock XNOR and matching data gates
    cell_lane_gate u_lane_a_ck (
        .a (lane_a_toggle_q),
        .b (lane_a_copy_q),
        .y (lane_a_ck)
    );

    cell_lane_gate u_lane_b_ck (
        .a (lane_b_toggle_q),
        .b (lane_b_copy_q),
        .y (lane_b_ck)
    );

    for (genvar i = 0; i < 12; i++) begin : g_lane_gate
        cell_lane_gate u_lane_a_d (
            .a (lane_a_q[i]),
            .b (1'b1),
            .y (lane_a_d[i])
        );

        cell_lane_gate u_lane_b_d (
            .a (lane_b_q[i]),
            .b (1'b1),
            .y (lane_b_d[i])
        );
    end

endmodule
