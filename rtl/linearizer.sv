// Linearizer: table interpolation, bias and pilot dither (P3 to P6).
// The table is read at E3 with s[15:7] straight from the wave player's select logic, and
// the segment value plus slope times the 7-bit fraction gives the linearised level. We then
// add the bias in use and the pilot square wave and clamp to the 16-bit FIR input x.
// Shot samples leave on the drive stream for the capture memory as they pass P6.
module linearizer (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        dp_rst_n,

    input  logic        sample_valid,
    input  logic        sample_shot,
    input  logic        sample_first,
    input  logic        sample_odd,
    input  logic [9:0]  sample_index,
    input  logic [15:0] sample_s,

    input  logic        table_en,
    input  logic        table_we,
    input  logic [8:0]  table_addr,
    input  logic [31:0] table_wdata,
    output logic [31:0] table_rdata,

    input  logic        dither_en,
    input  logic [7:0]  pilot_half,
    input  logic [11:0] pilot_amp,
    input  logic [15:0] bias_value,
    input  logic        bias_wr,
    input  logic [15:0] bias_wr_data,

    output logic        x_valid,
    output logic        x_first,
    output logic        x_odd,
    output logic [15:0] x,

    output logic        cap_valid,
    output logic [9:0]  cap_index,
    output logic [15:0] cap_s,
    output logic [15:0] cap_x
);

    // interpolation table
    logic [31:0] table_dout;

    sram_sp_512x32 u_lintab (
        .clk  (core_clk),
        .men  (table_en),
        .wen  (table_we),
        .ren  (table_en & ~table_we),
        .addr (table_addr),
        .din  (table_wdata),
        .dout (table_dout)
    );

    // P3 table data register, fed by A_DOUT with no logic in between
    logic [31:0] table_q;
    logic        p3_valid_q;
    logic        p3_shot_q;
    logic        p3_first_q;
    logic        p3_odd_q;
    logic [9:0]  p3_index_q;
    logic [15:0] p3_s_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            table_q    <= '0;
            p3_valid_q <= 1'b0;
            p3_shot_q  <= 1'b0;
            p3_first_q <= 1'b0;
            p3_odd_q   <= 1'b0;
            p3_index_q <= '0;
            p3_s_q     <= '0;
        end else begin
            table_q    <= table_dout;
            p3_valid_q <= sample_valid;
            p3_shot_q  <= sample_shot;
            p3_first_q <= sample_first;
            p3_odd_q   <= sample_odd;
            p3_index_q <= sample_index;
            p3_s_q     <= sample_s;
        end
    end

    assign table_rdata = table_q;

    // P4 slope times fraction
    logic signed [22:0] product;
    logic signed [22:0] p4_product_q;
    logic [15:0]        p4_value_q;
    logic               p4_valid_q;
    logic               p4_shot_q;
    logic               p4_first_q;
    logic               p4_odd_q;
    logic [9:0]         p4_index_q;
    logic [15:0]        p4_s_q;

    assign product = $signed(table_q[15:0]) * $signed({1'b0, p3_s_q[6:0]});

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            p4_product_q <= '0;
            p4_value_q   <= '0;
            p4_valid_q   <= 1'b0;
            p4_shot_q    <= 1'b0;
            p4_first_q   <= 1'b0;
            p4_odd_q     <= 1'b0;
            p4_index_q   <= '0;
            p4_s_q       <= '0;
        end else begin
            p4_product_q <= product;
            p4_value_q   <= table_q[31:16];
            p4_valid_q   <= p3_valid_q;
            p4_shot_q    <= p3_shot_q;
            p4_first_q   <= p3_first_q;
            p4_odd_q     <= p3_odd_q;
            p4_index_q   <= p3_index_q;
            p4_s_q       <= p3_s_q;
        end
    end

    // pilot counter and dither
    logic [8:0]         pilot_count_q;
    logic [8:0]         pilot_now;
    logic [8:0]         pilot_next;
    logic [8:0]         pilot_period;
    logic signed [12:0] dither;

    assign pilot_period = {pilot_half, 1'b0};
    assign pilot_now    = p4_first_q ? 9'd0 : pilot_count_q;
    assign pilot_next   = (pilot_now + 9'd1 >= pilot_period) ? 9'd0 : pilot_now + 9'd1;

    always_comb begin
        if (!dither_en || pilot_half == 8'd0) begin
            dither = '0;
        end else if (pilot_now < {1'b0, pilot_half}) begin
            dither = $signed({1'b0, pilot_amp});
        end else begin
            dither = -$signed({1'b0, pilot_amp});
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pilot_count_q <= '0;
        end else if (p4_valid_q) begin
            pilot_count_q <= pilot_next;
        end
    end

    // bias in use, kept through a datapath reset like the integrator
    logic signed [15:0] bias_use_q;
    logic signed [15:0] bias_now;

    assign bias_now = (p4_valid_q && p4_first_q) ? $signed(bias_value) : bias_use_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bias_use_q <= '0;
        end else if (bias_wr) begin
            bias_use_q <= $signed(bias_wr_data);
        end else if (p4_valid_q && p4_first_q) begin
            bias_use_q <= $signed(bias_value);
        end
    end

    // P5 value plus product, bias plus dither
    logic signed [17:0] p5_level_q;
    logic signed [16:0] p5_offset_q;
    logic               p5_valid_q;
    logic               p5_shot_q;
    logic               p5_first_q;
    logic               p5_odd_q;
    logic [9:0]         p5_index_q;
    logic [15:0]        p5_s_q;

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            p5_level_q  <= '0;
            p5_offset_q <= '0;
            p5_valid_q  <= 1'b0;
            p5_shot_q   <= 1'b0;
            p5_first_q  <= 1'b0;
            p5_odd_q    <= 1'b0;
            p5_index_q  <= '0;
            p5_s_q      <= '0;
        end else begin
            p5_level_q  <= $signed({2'b00, p4_value_q}) + 18'(p4_product_q >>> 7);
            p5_offset_q <= 17'(bias_now) + 17'(dither);
            p5_valid_q  <= p4_valid_q;
            p5_shot_q   <= p4_shot_q;
            p5_first_q  <= p4_first_q;
            p5_odd_q    <= p4_odd_q;
            p5_index_q  <= p4_index_q;
            p5_s_q      <= p4_s_q;
        end
    end

    // P6 sum and clamp
    logic signed [18:0] level_sum;
    logic [15:0]        level_clamped;

    assign level_sum = 19'(p5_level_q) + 19'(p5_offset_q);

    always_comb begin
        if (level_sum < 0) begin
            level_clamped = 16'd0;
        end else if (level_sum > 19'sd65535) begin
            level_clamped = 16'hFFFF;
        end else begin
            level_clamped = level_sum[15:0];
        end
    end

    always_ff @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            x_valid   <= 1'b0;
            x_first   <= 1'b0;
            x_odd     <= 1'b0;
            x         <= '0;
            cap_valid <= 1'b0;
            cap_index <= '0;
            cap_s     <= '0;
            cap_x     <= '0;
        end else begin
            x_valid   <= p5_valid_q;
            x_first   <= p5_first_q & p5_valid_q;
            x_odd     <= p5_odd_q;
            x         <= level_clamped;
            cap_valid <= p5_shot_q & p5_valid_q;
            cap_index <= p5_index_q;
            cap_s     <= p5_s_q;
            cap_x     <= level_clamped;
        end
    end

endmodule
