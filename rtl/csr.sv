// Control and status registers and the host's path to the memories.
// One SPI request is served at a time: it is latched, decoded in the next
// cycle and either answered at once (registers, coefficients) or passed to
// the datapath or capture port, whose done pulse completes it. The
// configuration registers sit behind one clock gate that opens only for a
// host write.
module csr #(
    parameter int FIR_TAPS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  dp_rst_n,
    input  logic                  test_mode,
    input  logic                  scan_en,

    // SPI requests
    input  logic                  wr_valid,
    input  logic [15:0]           wr_addr,
    input  logic [31:0]           wr_data,
    input  logic                  rd_valid,
    input  logic [15:0]           rd_addr,
    output logic                  rd_done,
    output logic [31:0]           rd_data,
    output logic [3:0]            rd_revision,

    // Configuration
    output logic                  play_en,
    output logic [1:0]            bank_sel,
    output logic                  dither_en,
    output logic                  bias_en,
    output logic                  lms_en,
    output logic [15:0]           idle_level,
    output logic [7:0]            pilot_half,
    output logic [11:0]           pilot_amp,
    output logic [15:0]           bias_min,
    output logic [15:0]           bias_max,
    output logic [3:0]            bias_gain,
    output logic                  bias_negate,
    output logic [7:0]            bias_periods,
    output logic [9:0]            bias_offset,
    output logic [23:0]           power_floor,
    output logic [79:0]           setpoints,
    output logic [3:0]            lms_mu,
    output logic [8:0]            drv_offset,
    output logic [9:0]            mon_delay,
    output logic [8:0]            lms_align,
    output logic [15:0]           mon_scale,
    output logic                  csr_core_reset,
    output logic                  csr_dco_reset,
    output logic                  csr_mon_reset,
    output logic                  bias_wr,
    output logic [15:0]           bias_wr_data,

    // Coefficient sets
    output logic                  coef_wr,
    output logic [3:0]            coef_wr_tap,
    output logic [11:0]           coef_wr_data,
    output logic                  commit_req,
    input  logic [FIR_TAPS*12-1:0] shadow_flat,
    input  logic [FIR_TAPS*12-1:0] active_flat,
    input  logic                  commit_pending,

    // Wave banks and table
    output logic                  dp_req,
    output logic                  dp_we,
    output logic [2:0]            dp_sel,
    output logic [8:0]            dp_addr,
    output logic [31:0]           dp_wdata,
    input  logic                  dp_done,
    input  logic                  dp_refused,
    input  logic [31:0]           dp_rdata,

    // Captures
    output logic                  cap_req,
    output logic                  cap_sel,
    output logic [8:0]            cap_addr,
    input  logic                  cap_done,
    input  logic                  cap_refused,
    input  logic [31:0]           cap_rdata,

    // Status
    input  logic                  underrun_evt,
    input  logic                  trig_ignored_evt,
    input  logic                  shot_start,
    input  logic                  dark_evt,
    input  logic                  capture_dropped_evt,
    input  logic                  bias_clamped_evt,
    input  logic                  shot_active,
    input  logic [1:0]            shot_bank,
    input  logic                  lms_busy,
    input  logic                  capture_outstanding,
    input  logic                  fifo_ready,
    input  logic                  mon_ready,
    input  logic [15:0]           bias_value,
    input  logic [31:0]           lockin_i,
    input  logic [31:0]           lockin_q,
    input  logic [31:0]           lockin_p,
    input  logic [15:0]           lockin_quot,
    input  logic [31:0]           lms_error,
    input  logic [15:0]           lms_passes
);

    localparam logic [5:0] ADDR_ID            = 6'h00;
    localparam logic [5:0] ADDR_CONTROL       = 6'h01;
    localparam logic [5:0] ADDR_COMMIT        = 6'h02;
    localparam logic [5:0] ADDR_RESET         = 6'h03;
    localparam logic [5:0] ADDR_STATUS        = 6'h04;
    localparam logic [5:0] ADDR_COUNTS        = 6'h05;
    localparam logic [5:0] ADDR_IDLE          = 6'h06;
    localparam logic [5:0] ADDR_PILOT         = 6'h07;
    localparam logic [5:0] ADDR_BIAS          = 6'h08;
    localparam logic [5:0] ADDR_BIAS_LIMIT    = 6'h09;
    localparam logic [5:0] ADDR_BIAS_LOOP     = 6'h0A;
    localparam logic [5:0] ADDR_POWER_FLOOR   = 6'h0B;
    localparam logic [5:0] ADDR_SETPOINT0     = 6'h0C;
    localparam logic [5:0] ADDR_SETPOINT1     = 6'h0D;
    localparam logic [5:0] ADDR_SETPOINT2     = 6'h0E;
    localparam logic [5:0] ADDR_SETPOINT3     = 6'h0F;
    localparam logic [5:0] ADDR_SETPOINT_IDLE = 6'h10;
    localparam logic [5:0] ADDR_LOCKIN_I      = 6'h11;
    localparam logic [5:0] ADDR_LOCKIN_Q      = 6'h12;
    localparam logic [5:0] ADDR_LOCKIN_P      = 6'h13;
    localparam logic [5:0] ADDR_LOCKIN_QUOT   = 6'h14;
    localparam logic [5:0] ADDR_LMS_CTRL      = 6'h15;
    localparam logic [5:0] ADDR_LMS_ALIGN     = 6'h16;
    localparam logic [5:0] ADDR_MON_SCALE     = 6'h17;
    localparam logic [5:0] ADDR_LMS_ERROR     = 6'h18;
    localparam logic [5:0] ADDR_LMS_PASSES    = 6'h19;
    localparam logic [5:0] ADDR_REVISION      = 6'h1A;

    localparam logic [31:0] CHIP_ID   = 32'h4D44_4C00 | 32'(FIR_TAPS);
    localparam logic [4:0]  TAP_COUNT = 5'(FIR_TAPS);
    localparam logic [3:0]  REVISION  = 4'd2;

    typedef enum logic [1:0] {
        IDLE,
        EXEC,
        WAIT_DP,
        WAIT_CAP
    } state_t;

    state_t state;

    // Request latch
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_data;
    logic        config_gate_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_write      <= 1'b0;
            req_addr       <= 16'd0;
            req_data       <= 32'd0;
            config_gate_en <= 1'b0;
        end else begin
            config_gate_en <= 1'b0;
            if (state == IDLE && wr_valid) begin
                req_write      <= 1'b1;
                req_addr       <= wr_addr;
                req_data       <= wr_data;
                config_gate_en <= 1'b1;
            end else if (state == IDLE && rd_valid) begin
                req_write <= 1'b0;
                req_addr  <= rd_addr;
            end
        end
    end

    // Address decode
    logic       in_registers;
    logic       in_shadow;
    logic       in_active;
    logic       in_table;
    logic       in_bank;
    logic       in_drive_capture;
    logic       in_monitor_capture;
    logic       in_datapath;
    logic       in_capture;
    logic [5:0] reg_index;
    logic [3:0] tap_index;
    logic [2:0] bank_field;

    assign reg_index  = req_addr[5:0];
    assign tap_index  = req_addr[3:0];
    assign bank_field = req_addr[11:9];

    assign in_registers       = (req_addr[15:6] == 10'd0);
    assign in_shadow          = (req_addr[15:4] == 12'h004) && ({1'b0, tap_index} < TAP_COUNT);
    assign in_active          = (req_addr[15:4] == 12'h005) && ({1'b0, tap_index} < TAP_COUNT);
    assign in_table           = (req_addr[15:9] == 7'd1);
    assign in_bank            = (req_addr[15:12] == 4'd0) && (bank_field >= 3'd2) && (bank_field <= 3'd5);
    assign in_drive_capture   = (req_addr[15:9] == 7'd6);
    assign in_monitor_capture = (req_addr[15:9] == 7'd7);
    assign in_datapath        = in_table || in_bank;
    assign in_capture         = !req_write && (in_drive_capture || in_monitor_capture);

    // Host write actions
    logic exec_write;
    logic shadow_locked;
    logic reg_write;
    logic shadow_write;
    logic commit_write;
    logic shadow_refused_evt;

    assign exec_write    = (state == EXEC) && req_write;
    // A pass that began before lms_en fell still owns the shadow set until it commits
    assign shadow_locked = lms_en || lms_busy || commit_pending;
    assign reg_write     = exec_write && in_registers;
    assign shadow_write  = exec_write && in_shadow;
    assign commit_write  = reg_write && reg_index == ADDR_COMMIT && req_data[0];

    assign shadow_refused_evt = (shadow_write || commit_write) && shadow_locked;

    // Configuration bank
    logic        config_clk;
    logic [5:0]  control_q;
    logic [2:0]  reset_q;
    logic [15:0] idle_q;
    logic [7:0]  pilot_half_q;
    logic [11:0] pilot_amp_q;
    logic [15:0] bias_min_q;
    logic [15:0] bias_max_q;
    logic [3:0]  bias_gain_q;
    logic        bias_negate_q;
    logic [7:0]  bias_periods_q;
    logic [9:0]  bias_offset_q;
    logic [23:0] power_floor_q;
    logic [15:0] setpoint_q [0:4];
    logic [3:0]  lms_mu_q;
    logic [8:0]  drv_offset_q;
    logic [9:0]  mon_delay_q;
    logic [8:0]  lms_align_q;
    logic [15:0] mon_scale_q;

    cell_clock_gate u_config_gate (
        .clk     (clk),
        .enable  (config_gate_en),
        .scan_en (scan_en),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_q      <= 6'd0;
            reset_q        <= 3'd0;
            idle_q         <= 16'd0;
            pilot_half_q   <= 8'h10;
            pilot_amp_q    <= 12'd0;
            bias_min_q     <= 16'h8000;
            bias_max_q     <= 16'h7FFF;
            bias_gain_q    <= 4'd0;
            bias_negate_q  <= 1'b0;
            bias_periods_q <= 8'd1;
            bias_offset_q  <= 10'd0;
            power_floor_q  <= 24'd0;
            setpoint_q[0]  <= 16'd0;
            setpoint_q[1]  <= 16'd0;
            setpoint_q[2]  <= 16'd0;
            setpoint_q[3]  <= 16'd0;
            setpoint_q[4]  <= 16'd0;
            lms_mu_q       <= 4'd0;
            drv_offset_q   <= 9'd0;
            mon_delay_q    <= 10'd0;
            lms_align_q    <= 9'd0;
            mon_scale_q    <= 16'h0010;
        end else if (reg_write) begin
            case (reg_index)
                ADDR_CONTROL: begin
                    control_q <= req_data[5:0];
                end
                ADDR_RESET: begin
                    reset_q <= req_data[2:0];
                end
                ADDR_IDLE: begin
                    idle_q <= req_data[15:0];
                end
                ADDR_PILOT: begin
                    pilot_half_q <= req_data[7:0];
                    pilot_amp_q  <= req_data[27:16];
                end
                ADDR_BIAS_LIMIT: begin
                    bias_min_q <= req_data[15:0];
                    bias_max_q <= req_data[31:16];
                end
                ADDR_BIAS_LOOP: begin
                    bias_gain_q    <= req_data[3:0];
                    bias_negate_q  <= req_data[4];
                    bias_periods_q <= req_data[15:8];
                    bias_offset_q  <= req_data[25:16];
                end
                ADDR_POWER_FLOOR: begin
                    power_floor_q <= req_data[23:0];
                end
                ADDR_SETPOINT0: begin
                    setpoint_q[0] <= req_data[15:0];
                end
                ADDR_SETPOINT1: begin
                    setpoint_q[1] <= req_data[15:0];
                end
                ADDR_SETPOINT2: begin
                    setpoint_q[2] <= req_data[15:0];
                end
                ADDR_SETPOINT3: begin
                    setpoint_q[3] <= req_data[15:0];
                end
                ADDR_SETPOINT_IDLE: begin
                    setpoint_q[4] <= req_data[15:0];
                end
                ADDR_LMS_CTRL: begin
                    lms_mu_q     <= req_data[3:0];
                    drv_offset_q <= req_data[24:16];
                end
                ADDR_LMS_ALIGN: begin
                    mon_delay_q <= req_data[9:0];
                    lms_align_q <= req_data[24:16];
                end
                ADDR_MON_SCALE: begin
                    mon_scale_q <= req_data[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    assign play_en      = control_q[0];
    assign bank_sel     = control_q[2:1];
    assign dither_en    = control_q[3];
    assign bias_en      = control_q[4];
    assign lms_en       = control_q[5];
    assign idle_level   = idle_q;
    assign pilot_half   = pilot_half_q;
    assign pilot_amp    = pilot_amp_q;
    assign bias_min     = bias_min_q;
    assign bias_max     = bias_max_q;
    assign bias_gain    = bias_gain_q;
    assign bias_negate  = bias_negate_q;
    assign bias_periods = bias_periods_q;
    assign bias_offset  = bias_offset_q;
    assign power_floor  = power_floor_q;
    assign setpoints    = {setpoint_q[4], setpoint_q[3], setpoint_q[2], setpoint_q[1], setpoint_q[0]};
    assign lms_mu       = lms_mu_q;
    assign drv_offset   = drv_offset_q;
    assign mon_delay    = mon_delay_q;
    assign lms_align    = lms_align_q;
    assign mon_scale    = mon_scale_q;

    // Domain resets, ignored in test mode
    assign csr_core_reset = reset_q[0] & ~test_mode;
    assign csr_dco_reset  = reset_q[1] & ~test_mode;
    assign csr_mon_reset  = reset_q[2] & ~test_mode;

    // Coefficient read
    logic [11:0] shadow_tap;
    logic [11:0] active_tap;

    always_comb begin
        shadow_tap = 12'd0;
        active_tap = 12'd0;
        for (int k = 0; k < FIR_TAPS; k++) begin
            if (tap_index == 4'(k)) begin
                shadow_tap = shadow_flat[12*k +: 12];
                active_tap = active_flat[12*k +: 12];
            end
        end
    end

    // Revision number
    // Each bit is a tie pair, so that a metal-only ECO can step the number by moving one Metal1
    // connection. The bits must not be replaced by constants. The number joins the read answer
    // in the SPI slave rather than the register multiplexer, whose cones an ECO would copy whole.
    logic [3:0] revision;

    for (genvar k = 0; k < 4; k++) begin : gen_revision
        revision_bit #(
            .VALUE (REVISION[k])
        ) u_bit (
            .y (revision[k])
        );
    end

    assign rd_revision = (req_addr == 16'(ADDR_REVISION)) ? revision : 4'd0;

    // Register read
    logic [6:0]  sticky_q;
    logic [15:0] shots_q;
    logic [15:0] ignored_q;
    logic [31:0] reg_rdata;
    logic [31:0] status_word;

    assign status_word = {8'd0, mon_ready, fifo_ready, commit_pending, capture_outstanding,
                          lms_busy, shot_bank, shot_active, 9'd0, sticky_q};

    always_comb begin
        reg_rdata = 32'd0;
        if (in_registers) begin
            case (reg_index)
                ADDR_ID:            reg_rdata = CHIP_ID;
                ADDR_CONTROL:       reg_rdata = {26'd0, control_q};
                ADDR_COMMIT:        reg_rdata = {31'd0, commit_pending};
                ADDR_RESET:         reg_rdata = {29'd0, reset_q};
                ADDR_STATUS:        reg_rdata = status_word;
                ADDR_COUNTS:        reg_rdata = {ignored_q, shots_q};
                ADDR_IDLE:          reg_rdata = {16'd0, idle_q};
                ADDR_PILOT:         reg_rdata = {4'd0, pilot_amp_q, 8'd0, pilot_half_q};
                ADDR_BIAS:          reg_rdata = {16'd0, bias_value};
                ADDR_BIAS_LIMIT:    reg_rdata = {bias_max_q, bias_min_q};
                ADDR_BIAS_LOOP:     reg_rdata = {6'd0, bias_offset_q, bias_periods_q, 3'd0, bias_negate_q, bias_gain_q};
                ADDR_POWER_FLOOR:   reg_rdata = {8'd0, power_floor_q};
                ADDR_SETPOINT0:     reg_rdata = {16'd0, setpoint_q[0]};
                ADDR_SETPOINT1:     reg_rdata = {16'd0, setpoint_q[1]};
                ADDR_SETPOINT2:     reg_rdata = {16'd0, setpoint_q[2]};
                ADDR_SETPOINT3:     reg_rdata = {16'd0, setpoint_q[3]};
                ADDR_SETPOINT_IDLE: reg_rdata = {16'd0, setpoint_q[4]};
                ADDR_LOCKIN_I:      reg_rdata = lockin_i;
                ADDR_LOCKIN_Q:      reg_rdata = lockin_q;
                ADDR_LOCKIN_P:      reg_rdata = lockin_p;
                ADDR_LOCKIN_QUOT:   reg_rdata = {16'd0, lockin_quot};
                ADDR_LMS_CTRL:      reg_rdata = {7'd0, drv_offset_q, 12'd0, lms_mu_q};
                ADDR_LMS_ALIGN:     reg_rdata = {7'd0, lms_align_q, 6'd0, mon_delay_q};
                ADDR_MON_SCALE:     reg_rdata = {16'd0, mon_scale_q};
                ADDR_LMS_ERROR:     reg_rdata = lms_error;
                ADDR_LMS_PASSES:    reg_rdata = {16'd0, lms_passes};
                default:            reg_rdata = 32'd0;
            endcase
        end else if (in_shadow) begin
            reg_rdata = {{20{shadow_tap[11]}}, shadow_tap};
        end else if (in_active) begin
            reg_rdata = {{20{active_tap[11]}}, active_tap};
        end
    end

    // Request sequencing
    logic access_refused_evt;
    logic memory_blocked;

    assign memory_blocked = !dp_rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            rd_done            <= 1'b0;
            rd_data            <= 32'd0;
            dp_req             <= 1'b0;
            dp_sel             <= 3'd0;
            cap_req            <= 1'b0;
            cap_sel            <= 1'b0;
            bias_wr            <= 1'b0;
            coef_wr            <= 1'b0;
            commit_req         <= 1'b0;
            access_refused_evt <= 1'b0;
        end else begin
            rd_done            <= 1'b0;
            dp_req             <= 1'b0;
            cap_req            <= 1'b0;
            bias_wr            <= 1'b0;
            coef_wr            <= 1'b0;
            commit_req         <= 1'b0;
            access_refused_evt <= 1'b0;
            case (state)
                IDLE: begin
                    if (wr_valid || rd_valid) begin
                        state <= EXEC;
                    end
                end
                EXEC: begin
                    state <= IDLE;
                    if ((in_datapath || in_capture) && memory_blocked) begin
                        access_refused_evt <= 1'b1;
                        rd_done            <= !req_write;
                        rd_data            <= 32'd0;
                    end else if (in_datapath) begin
                        dp_req <= 1'b1;
                        dp_sel <= in_table ? 3'd4 : {1'b0, bank_field[1:0] - 2'd2};
                        state  <= WAIT_DP;
                    end else if (in_capture) begin
                        cap_req <= 1'b1;
                        cap_sel <= in_monitor_capture;
                        state   <= WAIT_CAP;
                    end else if (req_write) begin
                        bias_wr    <= reg_write && reg_index == ADDR_BIAS;
                        coef_wr    <= shadow_write && !shadow_locked;
                        commit_req <= commit_write && !shadow_locked;
                    end else begin
                        rd_done <= 1'b1;
                        rd_data <= reg_rdata;
                    end
                end
                WAIT_DP: begin
                    if (dp_done) begin
                        state              <= IDLE;
                        access_refused_evt <= dp_refused;
                        rd_done            <= !req_write;
                        rd_data            <= dp_refused ? 32'd0 : dp_rdata;
                    end
                end
                WAIT_CAP: begin
                    if (cap_done) begin
                        state              <= IDLE;
                        access_refused_evt <= cap_refused;
                        rd_done            <= 1'b1;
                        rd_data            <= cap_refused ? 32'd0 : cap_rdata;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Held request fields
    assign dp_we        = req_write;
    assign dp_addr      = req_addr[8:0];
    assign dp_wdata     = req_data;
    assign cap_addr     = req_addr[8:0];
    assign bias_wr_data = req_data[15:0];
    assign coef_wr_tap  = tap_index;
    assign coef_wr_data = req_data[11:0];

    // Sticky status, write 1 to clear
    logic [6:0] sticky_set;
    logic [6:0] sticky_clear;

    assign sticky_set = {bias_clamped_evt, capture_dropped_evt, dark_evt, trig_ignored_evt,
                         shadow_refused_evt, access_refused_evt, underrun_evt};
    assign sticky_clear = (reg_write && reg_index == ADDR_STATUS) ? req_data[6:0] : 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_q <= 7'd0;
        end else begin
            sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
        end
    end

    // Shot and trigger counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shots_q   <= 16'd0;
            ignored_q <= 16'd0;
        end else begin
            if (shot_start) begin
                shots_q <= shots_q + 16'd1;
            end
            if (trig_ignored_evt) begin
                ignored_q <= ignored_q + 16'd1;
            end
        end
    end

endmodule
