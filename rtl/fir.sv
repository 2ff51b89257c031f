// Predistortion FIR, direct form, FIR_TAPS taps of 12-bit signed coefficients on 16-bit x.
// Each 16x12 product is split into two 8-bit halves at P7 and joined at P8, the adder tree
// takes P9 and P10, and P11 rounds and clamps to the 12-bit DAC code. The host and the LMS
// engine write the shadow set, and a pending commit copies it to the active set when shot
// sample 0 enters at P7, so that sample already uses the new set.
// code_first marks shot sample 0's code, so that the DAC FIFO can flag the pair that
// holds it; it follows x_first through P7 to P11 beside code_valid.
module fir #(
    parameter int FIR_TAPS = 8
) (
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     dp_rst_n,
    input  logic                     scan_en,

    input  logic                     x_valid,
    input  logic                     x_first,
    input  logic                     x_odd,
    input  logic [15:0]              x,

    input  logic                     coef_wr,
    input  logic [3:0]               coef_wr_tap,
    input  logic [11:0]              coef_wr_data,
    input  logic                     commit_req,
    input  logic                     lms_coef_wr,
    input  logic [3:0]               lms_coef_tap,
    input  logic [11:0]              lms_coef_data,
    input  logic                     lms_commit,

    output logic [FIR_TAPS*12-1:0]   shadow_flat,
    output logic [FIR_TAPS*12-1:0]   active_flat,
    output logic                     commit_pending,

    output logic                     code_valid,
    output logic                     code_first,
    output logic                     code_odd,
    output logic [11:0]              code
);

    localparam int GROUPS = (FIR_TAPS + 3) / 4;

    // registered write ports
    logic [FIR_TAPS-1:0] host_load_q;
    logic [FIR_TAPS-1:0] lms_load_q;
    logic [11:0]         host_data_q;
    logic [11:0]         lms_data_q;
    logic                commit_req_q;
    logic                commit_pending_q;
    logic                commit_now;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            host_load_q  <= '0;
            lms_load_q   <= '0;
            host_data_q  <= '0;
            lms_data_q   <= '0;
            commit_req_q <= 1'b0;
        end else begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                host_load_q[k] <= coef_wr & (coef_wr_tap == 4'(k));
                lms_load_q[k]  <= lms_coef_wr & (lms_coef_tap == 4'(k));
            end
            if (coef_wr) begin
                host_data_q <= coef_wr_data;
            end
            if (lms_coef_wr) begin
                lms_data_q <= lms_coef_data;
            end
            commit_req_q <= commit_req | lms_commit;
        end
    end

    // commit flag
    assign commit_now = x_valid & x_first & commit_pending_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_pending_q <= 1'b0;
        end else if (commit_req_q) begin
            commit_pending_q <= 1'b1;
        end else if (commit_now) begin
            commit_pending_q <= 1'b0;
        end
    end

    assign commit_pending = commit_pending_q;

    // coefficient sets, each tap of the shadow set on its own gated clock
    logic signed [11:0] shadow_q [FIR_TAPS];
    logic signed [11:0] active_q [FIR_TAPS];
    logic               active_clk;

    cell_clock_gate u_active_gate (
        .clk     (core_clk),
        .enable  (commit_now),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    for (genvar k = 0; k < FIR_TAPS; k++) begin : g_tap
        localparam logic signed [11:0] RESET_VALUE = (k == 0) ? 12'sd1024 : 12'sd0;

        logic shadow_clk;

        cell_clock_gate u_shadow_gate (
            .clk     (core_clk),
            .enable  (host_load_q[k] | lms_load_q[k]),
            .scan_en (scan_en),
            .gclk    (shadow_clk)
        );

        // the host wins when both ports write one tap in the same cycle
        logic signed [11:0] shadow_tap_q;
        logic signed [11:0] active_tap_q;

        always_ff @(posedge shadow_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                shadow_tap_q <= RESET_VALUE;
            end else begin
                shadow_tap_q <= host_load_q[k] ? host_data_q : lms_data_q;
            end
        end

        always_ff @(posedge active_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                active_tap_q <= RESET_VALUE;
            end else begin
                active_tap_q <= shadow_tap_q;
            end
        end

        assign shadow_q[k] = shadow_tap_q;
        assign active_q[k] = active_tap_q;

        assign shadow_flat[12*k +: 12] = shadow_q[k];
        assign active_flat[12*k +: 12] = active_q[k];
    end

    // sample window and coefficients in use
    logic [15:0]        history_q [FIR_TAPS-1];
    logic [15:0]        window [FIR_TAPS];
    logic signed [11:0] weight [FIR_TAPS];

    always_comb begin
        window[0] = x;
        for (int k = 1; k < FIR_TAPS; k++) begin
            window[k] = history_q[k-1];
        end
        for (int k = 0; k < FIR_TAPS; k++) begin
            weight[k] = commit_now ? shadow_q[k] : active_q[k];
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int k = 0; k < FIR_TAPS - 1; k++) begin
                history_q[k] <= '0;
            end
        end else if (x_valid) begin
            for (int k = 0; k < FIR_TAPS - 1; k++) begin
                history_q[k] <= window[k];
            end
        end
    end

    // P7 half products
    logic signed [20:0] low_q [FIR_TAPS];
    logic signed [20:0] high_q [FIR_TAPS];
    logic               p7_valid_q;
    logic               p7_odd_q;
    logic               p7_first_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                low_q[k]  <= '0;
                high_q[k] <= '0;
            end
            p7_valid_q <= 1'b0;
            p7_odd_q   <= 1'b0;
            p7_first_q <= 1'b0;
        end else begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                low_q[k]  <= weight[k] * $signed({1'b0, window[k][7:0]});
                high_q[k] <= weight[k] * $signed({1'b0, window[k][15:8]});
            end
            p7_valid_q <= x_valid;
            p7_odd_q   <= x_odd;
            p7_first_q <= x_valid & x_first;
        end
    end

    // P8 full products
    logic signed [27:0] product_q [FIR_TAPS];
    logic               p8_valid_q;
    logic               p8_odd_q;
    logic               p8_first_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                product_q[k] <= '0;
            end
            p8_valid_q <= 1'b0;
            p8_odd_q   <= 1'b0;
            p8_first_q <= 1'b0;
        end else begin
            for (int k = 0; k < FIR_TAPS; k++) begin
                product_q[k] <= (28'(high_q[k]) <<< 8) + 28'(low_q[k]);
            end
            p8_valid_q <= p7_valid_q;
            p8_odd_q   <= p7_odd_q;
            p8_first_q <= p7_first_q;
        end
    end

    // P9 sums of up to four taps
    logic signed [29:0] group_sum [GROUPS];
    logic signed [29:0] group_q [GROUPS];
    logic               p9_valid_q;
    logic               p9_odd_q;
    logic               p9_first_q;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_sum[g] = '0;
            for (int j = 0; j < 4; j++) begin
                if (4 * g + j < FIR_TAPS) begin
                    group_sum[g] = group_sum[g] + 30'(product_q[4*g+j]);
                end
            end
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (int g = 0; g < GROUPS; g++) begin
                group_q[g] <= '0;
            end
            p9_valid_q <= 1'b0;
            p9_odd_q   <= 1'b0;
            p9_first_q <= 1'b0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                group_q[g] <= group_sum[g];
            end
            p9_valid_q <= p8_valid_q;
            p9_odd_q   <= p8_odd_q;
            p9_first_q <= p8_first_q;
        end
    end

    // P10 total
    logic signed [31:0] total;
    logic signed [31:0] total_q;
    logic               p10_valid_q;
    logic               p10_odd_q;
    logic               p10_first_q;

    always_comb begin
        total = '0;
        for (int g = 0; g < GROUPS; g++) begin
            total = total + 32'(group_q[g]);
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            total_q     <= '0;
            p10_valid_q <= 1'b0;
            p10_odd_q   <= 1'b0;
            p10_first_q <= 1'b0;
        end else begin
            total_q     <= total;
            p10_valid_q <= p9_valid_q;
            p10_odd_q   <= p9_odd_q;
            p10_first_q <= p9_first_q;
        end
    end

    // P11 round and clamp
    logic signed [32:0] rounded;
    logic signed [18:0] scaled;
    logic [11:0]        code_next;

    assign rounded = 33'(total_q) + 33'sd8192;
    assign scaled  = 19'(rounded >>> 14);

    always_comb begin
        if (scaled < 0) begin
            code_next = 12'd0;
        end else if (scaled > 19'sd4095) begin
            code_next = 12'hFFF;
        end else begin
            code_next = scaled[11:0];
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            code_valid <= 1'b0;
            code_first <= 1'b0;
            code_odd   <= 1'b0;
            code       <= '0;
        end else begin
            code_valid <= p10_valid_q;
            code_first <= p10_first_q;
            code_odd   <= p10_odd_q;
            code       <= code_next;
        end
    end

endmodule
