// Chip top: pad ring and core logic
module dunstable (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         trigger,
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire  [3:0]  scan_in,
    input  wire         dco,
    input  wire         mon_clk,
    input  wire  [11:0] mon_d,
    output wire         spi_miso,
    output wire  [3:0]  scan_out,
    output wire         lane_a_ck,
    output wire  [11:0] lane_a_d,
    output wire         lane_b_ck,
    output wire  [11:0] lane_b_d
);

    // Core side of the pads
    logic        core_clk_in;
    logic        rst_n_in;
    logic        trigger_in;
    logic        spi_sck_in;
    logic        spi_cs_n_in;
    logic        spi_mosi_in;
    logic        test_mode_in;
    logic        scan_en_in;
    logic        dco_in;
    logic        mon_clk_in;
    logic [3:0]  scan_in_in;
    logic [11:0] mon_d_in;
    logic        spi_miso_out;
    logic        lane_a_ck_out;
    logic        lane_b_ck_out;
    logic [3:0]  scan_out_out;
    logic [11:0] lane_a_d_out;
    logic [11:0] lane_b_d_out;

    // West side
    sg13g2_IOPadIn u_pad_core_clk (
        .pad   (core_clk),
        .p2c   (core_clk_in)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad   (rst_n),
        .p2c   (rst_n_in)
    );

    sg13g2_IOPadIn u_pad_trigger (
        .pad   (trigger),
        .p2c   (trigger_in)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad   (spi_sck),
        .p2c   (spi_sck_in)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad   (spi_cs_n),
        .p2c   (spi_cs_n_in)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad   (spi_mosi),
        .p2c   (spi_mosi_in)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad   (test_mode),
        .p2c   (test_mode_in)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad   (scan_en),
        .p2c   (scan_en_in)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad   (spi_miso),
        .c2p   (spi_miso_out)
    );

    sg13g2_IOPadIn u_pad_scan_in_0 (
        .pad   (scan_in[0]),
        .p2c   (scan_in_in[0])
    );

    sg13g2_IOPadIn u_pad_scan_in_1 (
        .pad   (scan_in[1]),
        .p2c   (scan_in_in[1])
    );

    sg13g2_IOPadIn u_pad_scan_in_2 (
        .pad   (scan_in[2]),
        .p2c   (scan_in_in[2])
    );

    sg13g2_IOPadIn u_pad_scan_in_3 (
        .pad   (scan_in[3]),
        .p2c   (scan_in_in[3])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out_0 (
        .pad   (scan_out[0]),
        .c2p   (scan_out_out[0])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out_1 (
        .pad   (scan_out[1]),
        .c2p   (scan_out_out[1])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out_2 (
        .pad   (scan_out[2]),
        .c2p   (scan_out_out[2])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out_3 (
        .pad   (scan_out[3]),
        .c2p   (scan_out_out[3])
    );

    (* keep *)
    sg13g2_IOPadVdd u_vdd_w0 ();

    (* keep *)
    sg13g2_IOPadVss u_vss_w0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_w0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_w0 ();

    // East side
    sg13g2_IOPadIn u_pad_dco (
        .pad   (dco),
        .p2c   (dco_in)
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_ck (
        .pad   (lane_a_ck),
        .c2p   (lane_a_ck_out)
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_0 (
        .pad   (lane_a_d[0]),
        .c2p   (lane_a_d_out[0])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_1 (
        .pad   (lane_a_d[1]),
        .c2p   (lane_a_d_out[1])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_2 (
        .pad   (lane_a_d[2]),
        .c2p   (lane_a_d_out[2])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_3 (
        .pad   (lane_a_d[3]),
        .c2p   (lane_a_d_out[3])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_4 (
        .pad   (lane_a_d[4]),
        .c2p   (lane_a_d_out[4])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_5 (
        .pad   (lane_a_d[5]),
        .c2p   (lane_a_d_out[5])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_6 (
        .pad   (lane_a_d[6]),
        .c2p   (lane_a_d_out[6])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_7 (
        .pad   (lane_a_d[7]),
        .c2p   (lane_a_d_out[7])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_8 (
        .pad   (lane_a_d[8]),
        .c2p   (lane_a_d_out[8])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_9 (
        .pad   (lane_a_d[9]),
        .c2p   (lane_a_d_out[9])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_10 (
        .pad   (lane_a_d[10]),
        .c2p   (lane_a_d_out[10])
    );

    sg13g2_IOPadOut30mA u_pad_lane_a_d_11 (
        .pad   (lane_a_d[11]),
        .c2p   (lane_a_d_out[11])
    );

    (* keep *)
    sg13g2_IOPadVdd u_vdd_e0 ();

    (* keep *)
    sg13g2_IOPadVss u_vss_e0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_e0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_e0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_e1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_e1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_e2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_e2 ();

    // North side
    sg13g2_IOPadOut30mA u_pad_lane_b_ck (
        .pad   (lane_b_ck),
        .c2p   (lane_b_ck_out)
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_0 (
        .pad   (lane_b_d[0]),
        .c2p   (lane_b_d_out[0])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_1 (
        .pad   (lane_b_d[1]),
        .c2p   (lane_b_d_out[1])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_2 (
        .pad   (lane_b_d[2]),
        .c2p   (lane_b_d_out[2])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_3 (
        .pad   (lane_b_d[3]),
        .c2p   (lane_b_d_out[3])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_4 (
        .pad   (lane_b_d[4]),
        .c2p   (lane_b_d_out[4])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_5 (
        .pad   (lane_b_d[5]),
        .c2p   (lane_b_d_out[5])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_6 (
        .pad   (lane_b_d[6]),
        .c2p   (lane_b_d_out[6])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_7 (
        .pad   (lane_b_d[7]),
        .c2p   (lane_b_d_out[7])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_8 (
        .pad   (lane_b_d[8]),
        .c2p   (lane_b_d_out[8])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_9 (
        .pad   (lane_b_d[9]),
        .c2p   (lane_b_d_out[9])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_10 (
        .pad   (lane_b_d[10]),
        .c2p   (lane_b_d_out[10])
    );

    sg13g2_IOPadOut30mA u_pad_lane_b_d_11 (
        .pad   (lane_b_d[11]),
        .c2p   (lane_b_d_out[11])
    );

    (* keep *)
    sg13g2_IOPadVdd u_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVss u_vss_n0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_n0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_n0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_n1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_n1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_n2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_n2 ();

    // South side
    sg13g2_IOPadIn u_pad_mon_clk (
        .pad   (mon_clk),
        .p2c   (mon_clk_in)
    );

    sg13g2_IOPadIn u_pad_mon_d_0 (
        .pad   (mon_d[0]),
        .p2c   (mon_d_in[0])
    );

    sg13g2_IOPadIn u_pad_mon_d_1 (
        .pad   (mon_d[1]),
        .p2c   (mon_d_in[1])
    );

    sg13g2_IOPadIn u_pad_mon_d_2 (
        .pad   (mon_d[2]),
        .p2c   (mon_d_in[2])
    );

    sg13g2_IOPadIn u_pad_mon_d_3 (
        .pad   (mon_d[3]),
        .p2c   (mon_d_in[3])
    );

    sg13g2_IOPadIn u_pad_mon_d_4 (
        .pad   (mon_d[4]),
        .p2c   (mon_d_in[4])
    );

    sg13g2_IOPadIn u_pad_mon_d_5 (
        .pad   (mon_d[5]),
        .p2c   (mon_d_in[5])
    );

    sg13g2_IOPadIn u_pad_mon_d_6 (
        .pad   (mon_d[6]),
        .p2c   (mon_d_in[6])
    );

    sg13g2_IOPadIn u_pad_mon_d_7 (
        .pad   (mon_d[7]),
        .p2c   (mon_d_in[7])
    );

    sg13g2_IOPadIn u_pad_mon_d_8 (
        .pad   (mon_d[8]),
        .p2c   (mon_d_in[8])
    );

    sg13g2_IOPadIn u_pad_mon_d_9 (
        .pad   (mon_d[9]),
        .p2c   (mon_d_in[9])
    );

    sg13g2_IOPadIn u_pad_mon_d_10 (
        .pad   (mon_d[10]),
        .p2c   (mon_d_in[10])
    );

    sg13g2_IOPadIn u_pad_mon_d_11 (
        .pad   (mon_d[11]),
        .p2c   (mon_d_in[11])
    );

    (* keep *)
    sg13g2_IOPadVdd u_vdd_s0 ();

    (* keep *)
    sg13g2_IOPadVss u_vss_s0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd_s0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss_s0 ();

    // Core logic
    dunstable_core u_core (
        .core_clk  (core_clk_in),
        .dco       (dco_in),
        .mon_clk   (mon_clk_in),
        .spi_sck   (spi_sck_in),
        .rst_n     (rst_n_in),
        .trigger   (trigger_in),
        .spi_cs_n  (spi_cs_n_in),
        .spi_mosi  (spi_mosi_in),
        .test_mode (test_mode_in),
        .scan_en   (scan_en_in),
        .scan_in   (scan_in_in),
        .mon_d     (mon_d_in),
        .spi_miso  (spi_miso_out),
        .scan_out  (scan_out_out),
        .lane_a_ck (lane_a_ck_out),
        .lane_a_d  (lane_a_d_out),
        .lane_b_ck (lane_b_ck_out),
        .lane_b_d  (lane_b_d_out)
    );

endmodule
