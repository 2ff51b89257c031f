// Core logic of Dunstable-MDL: the units of the plan wired together, without pads
module dunstable_core #(
    parameter int FIR_TAPS = 6
) (
    input  logic        core_clk,
    input  logic        dco,
    input  logic        mon_clk,
    input  logic        spi_sck,
    input  logic        rst_n,
    input  logic        trigger,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    input  logic [11:0] mon_d,
    output logic        spi_miso,
    output logic [3:0]  scan_out,
    output logic        lane_a_ck,
    output logic [11:0] lane_a_d,
    output logic        lane_b_ck,
    output logic [11:0] lane_b_d
);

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

    // SPI requests
    logic        wr_valid;
    logic [15:0] wr_addr;
    logic [31:0] wr_data;
    logic        rd_valid;
    logic [15:0] rd_addr;
    logic        rd_done;
    logic [31:0] rd_data;
    logic [3:0]  rd_revision;

    // Configuration
    logic        play_en;
    logic [1:0]  bank_sel;
    logic        dither_en;
    logic        bias_en;
    logic        lms_en;
    logic [15:0] idle_level;
    logic [7:0]  pilot_half;
    logic [11:0] pilot_amp;
    logic [15:0] bias_min;
    logic [15:0] bias_max;
    logic [3:0]  bias_gain;
    logic        bias_negate;
    logic [7:0]  bias_periods;
    logic [9:0]  bias_offset;
    logic [23:0] power_floor;
    logic [79:0] setpoints;
    logic [3:0]  lms_mu;
    logic [8:0]  drv_offset;
    logic [9:0]  mon_delay;
    logic [8:0]  lms_align;
    logic [15:0] mon_scale;
    logic        csr_core_reset;
    logic        csr_dco_reset;
    logic        csr_mon_reset;
    logic        bias_wr;
    logic [15:0] bias_wr_data;

    // Coefficients
    logic                   coef_wr;
    logic [3:0]             coef_wr_tap;
    logic [11:0]            coef_wr_data;
    logic                   commit_req;
    logic [FIR_TAPS*12-1:0] shadow_flat;
    logic [FIR_TAPS*12-1:0] active_flat;
    logic                   commit_pending;
    logic                   lms_coef_wr;
    logic [3:0]             lms_coef_tap;
    logic [11:0]            lms_coef_data;
    logic                   lms_commit;

    // Host memory port
    logic        dp_req;
    logic        dp_we;
    logic [2:0]  dp_sel;
    logic [8:0]  dp_addr;
    logic [31:0] dp_wdata;
    logic        dp_done;
    logic        dp_refused;
    logic [31:0] dp_rdata;
    logic        cap_req;
    logic        cap_sel;
    logic [8:0]  cap_addr;
    logic        cap_done;
    logic        cap_refused;
    logic [31:0] cap_rdata;

    // Datapath
    logic        pair_issue;
    logic        credit_ok;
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
    logic        code_valid;
    logic        code_first;   // shot sample 0 code, to the DAC FIFO
    logic        light_toggle; // DCO side light toggle, to the monitor
    logic        code_odd;
    logic [11:0] code;

    // Monitor, bias and adaptation
    logic        capture_arm;
    logic        capture_done;
    logic        capture_dropped_evt;
    logic        capture_outstanding;
    logic        mon_ready;
    logic        mon_valid;
    logic [1:0]  mon_marker;
    logic [11:0] mon_first;
    logic [11:0] mon_second;
    logic        lms_mon_read;
    logic [8:0]  lms_mon_addr;
    logic [31:0] mon_word;
    logic        drv_read;
    logic [8:0]  drv_read_addr;
    logic [31:0] drv_word;
    logic        lms_busy;
    logic [31:0] lms_error;
    logic [15:0] lms_passes;
    logic [15:0] bias_value;
    logic [31:0] lockin_i;
    logic [31:0] lockin_q;
    logic [31:0] lockin_p;
    logic [15:0] lockin_quot;
    logic        dark_evt;
    logic        bias_clamped_evt;

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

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

    spi_slave u_spi_slave (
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

    csr #(
        .FIR_TAPS (FIR_TAPS)
    ) u_csr (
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

    // Datapath P0 to P12
    wave_player u_wave_player (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .dp_rst_n         (dp_rst_n),
        .trigger          (trigger),
        .play_en          (play_en),
        .bank_sel         (bank_sel),
        .idle_level       (idle_level),
        .csr_dco_reset    (csr_dco_reset),
        .csr_mon_reset    (csr_mon_reset),
        .fifo_ready       (fifo_ready),
        .credit_ok        (credit_ok),
        .dp_req           (dp_req),
        .dp_we            (dp_we),
        .dp_sel           (dp_sel),
        .dp_addr          (dp_addr),
        .dp_wdata         (dp_wdata),
        .table_rdata      (table_rdata),
        .pair_issue       (pair_issue),
        .shot_start       (shot_start),
        .shot_active      (shot_active),
        .shot_bank        (shot_bank),
        .trig_ignored_evt (trig_ignored_evt),
        .dp_done          (dp_done),
        .dp_refused       (dp_refused),
        .dp_rdata         (dp_rdata),
        .sample_valid     (sample_valid),
        .sample_shot      (sample_shot),
        .sample_first     (sample_first),
        .sample_odd       (sample_odd),
        .sample_index     (sample_index),
        .sample_s         (sample_s),
        .table_en         (table_en),
        .table_we         (table_we),
        .table_addr       (table_addr),
        .table_wdata      (table_wdata)
    );

    linearizer u_linearizer (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .dp_rst_n     (dp_rst_n),
        .sample_valid (sample_valid),
        .sample_shot  (sample_shot),
        .sample_first (sample_first),
        .sample_odd   (sample_odd),
        .sample_index (sample_index),
        .sample_s     (sample_s),
        .table_en     (table_en),
        .table_we     (table_we),
        .table_addr   (table_addr),
        .table_wdata  (table_wdata),
        .dither_en    (dither_en),
        .pilot_half   (pilot_half),
        .pilot_amp    (pilot_amp),
        .bias_value   (bias_value),
        .bias_wr      (bias_wr),
        .bias_wr_data (bias_wr_data),
        .table_rdata  (table_rdata),
        .x_valid      (x_valid),
        .x_first      (x_first),
        .x_odd        (x_odd),
        .x            (x),
        .cap_valid    (cap_valid),
        .cap_index    (cap_index),
        .cap_s        (cap_s),
        .cap_x        (cap_x)
    );

    fir #(
        .FIR_TAPS (FIR_TAPS)
    ) u_fir (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .dp_rst_n       (dp_rst_n),
        .scan_en        (scan_en),
        .x_valid        (x_valid),
        .x_first        (x_first),
        .x_odd          (x_odd),
        .x              (x),
        .coef_wr        (coef_wr),
        .coef_wr_tap    (coef_wr_tap),
        .coef_wr_data   (coef_wr_data),
        .commit_req     (commit_req),
        .lms_coef_wr    (lms_coef_wr),
        .lms_coef_tap   (lms_coef_tap),
        .lms_coef_data  (lms_coef_data),
        .lms_commit     (lms_commit),
        .shadow_flat    (shadow_flat),
        .active_flat    (active_flat),
        .commit_pending (commit_pending),
        .code_valid     (code_valid),
        .code_first     (code_first),
        .code_odd       (code_odd),
        .code           (code)
    );

    dac_fifo u_dac_fifo (
        .core_clk        (core_clk),
        .fifo_core_rst_n (fifo_core_rst_n),
        .code_valid      (code_valid),
        .code_first      (code_first),
        .code_odd        (code_odd),
        .code            (code),
        .pair_issue      (pair_issue),
        .dco_clk         (dco_clk),
        .dco_rst_n       (dco_rst_n),
        .dco_chip_rst_n  (dco_chip_rst_n),
        .credit_ok       (credit_ok),
        .fifo_ready      (fifo_ready),
        .underrun_evt    (underrun_evt),
        .lane_a_ck       (lane_a_ck),
        .lane_a_d        (lane_a_d),
        .lane_b_ck       (lane_b_ck),
        .lane_b_d        (lane_b_d),
        .light_toggle    (light_toggle)
    );

    // Monitor, bias tracking and adaptation
    monitor u_monitor (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .dp_rst_n            (dp_rst_n),
        .mon_clk             (mon_domain_clk),
        .mon_rst_n           (mon_rst_n),
        .mon_chip_rst_n      (mon_chip_rst_n),
        .mon_d               (mon_d),
        .light_toggle        (light_toggle),
        .csr_core_reset      (csr_core_reset),
        .csr_dco_reset       (csr_dco_reset),
        .csr_mon_reset       (csr_mon_reset),
        .lms_en              (lms_en),
        .commit_pending      (commit_pending),
        .mon_delay           (mon_delay),
        .shot_start          (shot_start),
        .lms_busy            (lms_busy),
        .capture_arm         (capture_arm),
        .capture_done        (capture_done),
        .capture_dropped_evt (capture_dropped_evt),
        .capture_outstanding (capture_outstanding),
        .mon_ready           (mon_ready),
        .mon_valid           (mon_valid),
        .mon_marker          (mon_marker),
        .mon_first           (mon_first),
        .mon_second          (mon_second),
        .lms_mon_read        (lms_mon_read),
        .lms_mon_addr        (lms_mon_addr),
        .mon_word            (mon_word),
        .cap_req             (cap_req),
        .cap_sel             (cap_sel),
        .cap_addr            (cap_addr),
        .cap_done            (cap_done),
        .cap_refused         (cap_refused),
        .cap_rdata           (cap_rdata),
        .drv_read            (drv_read),
        .drv_read_addr       (drv_read_addr),
        .drv_word            (drv_word)
    );

    bias_tracker u_bias_tracker (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .dp_rst_n         (dp_rst_n),
        .scan_en          (scan_en),
        .mon_valid        (mon_valid),
        .mon_marker       (mon_marker),
        .mon_first        (mon_first),
        .mon_second       (mon_second),
        .mon_ready        (mon_ready),
        .csr_mon_reset    (csr_mon_reset),
        .shot_start       (shot_start),
        .shot_bank        (shot_bank),
        .bias_en          (bias_en),
        .pilot_half       (pilot_half),
        .bias_periods     (bias_periods),
        .bias_offset      (bias_offset),
        .power_floor      (power_floor),
        .setpoints        (setpoints),
        .bias_gain        (bias_gain),
        .bias_negate      (bias_negate),
        .bias_min         (bias_min),
        .bias_max         (bias_max),
        .bias_wr          (bias_wr),
        .bias_wr_data     (bias_wr_data),
        .bias_value       (bias_value),
        .lockin_i         (lockin_i),
        .lockin_q         (lockin_q),
        .lockin_p         (lockin_p),
        .lockin_quot      (lockin_quot),
        .dark_evt         (dark_evt),
        .bias_clamped_evt (bias_clamped_evt)
    );

    lms #(
        .FIR_TAPS (FIR_TAPS)
    ) u_lms (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .dp_rst_n            (dp_rst_n),
        .scan_en             (scan_en),
        .lms_mu              (lms_mu),
        .drv_offset          (drv_offset),
        .lms_align           (lms_align),
        .mon_scale           (mon_scale),
        .active_flat         (active_flat),
        .capture_arm         (capture_arm),
        .capture_done        (capture_done),
        .capture_dropped_evt (capture_dropped_evt),
        .cap_valid           (cap_valid),
        .cap_index           (cap_index),
        .cap_s               (cap_s),
        .cap_x               (cap_x),
        .lms_mon_read        (lms_mon_read),
        .lms_mon_addr        (lms_mon_addr),
        .mon_word            (mon_word),
        .drv_read            (drv_read),
        .drv_read_addr       (drv_read_addr),
        .drv_word            (drv_word),
        .lms_busy            (lms_busy),
        .lms_coef_wr         (lms_coef_wr),
        .lms_coef_tap        (lms_coef_tap),
        .lms_coef_data       (lms_coef_data),
        .lms_commit          (lms_commit),
        .lms_error           (lms_error),
        .lms_passes          (lms_passes)
    );

endmodule
