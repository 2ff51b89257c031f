// Test clock selection and the reset synchronisers of every domain.
// Each domain reset asserts with rst_n (or its CSR bit) and releases on its
// own clock. The SCK domain has no free-running clock, so its reset is
// released on core_clk while spi_cs_n is high and is timed as a recovery
// path against SCK. In test mode every clock comes from core_clk, every
// reset follows rst_n and the CSR resets are ignored.
module clock_reset (
    input  logic core_clk,
    input  logic dco,
    input  logic mon_clk,
    input  logic spi_sck,
    input  logic rst_n,
    input  logic spi_cs_n,
    input  logic test_mode,
    input  logic csr_core_reset,
    input  logic csr_dco_reset,
    input  logic csr_mon_reset,
    output logic dco_clk,
    output logic mon_domain_clk,
    output logic sck_clk,
    output logic core_rst_n,
    output logic dp_rst_n,
    output logic fifo_core_rst_n,
    output logic dco_rst_n,
    output logic dco_chip_rst_n,
    output logic mon_rst_n,
    output logic mon_chip_rst_n,
    output logic sck_rst_n
);

    // Test clock muxes
    cell_clock_mux u_dco_mux (
        .a0  (dco),
        .a1  (core_clk),
        .sel (test_mode),
        .y   (dco_clk)
    );

    cell_clock_mux u_mon_mux (
        .a0  (mon_clk),
        .a1  (core_clk),
        .sel (test_mode),
        .y   (mon_domain_clk)
    );

    cell_clock_mux u_sck_mux (
        .a0  (spi_sck),
        .a1  (core_clk),
        .sel (test_mode),
        .y   (sck_clk)
    );

    // Reset sources
    logic core_reset_bit;
    logic dco_reset_bit;
    logic mon_reset_bit;
    logic dp_arst_n;
    logic fifo_arst_n;
    logic mon_arst_n;

    assign core_reset_bit = csr_core_reset & ~test_mode;
    assign dco_reset_bit  = csr_dco_reset & ~test_mode;
    assign mon_reset_bit  = csr_mon_reset & ~test_mode;

    assign dp_arst_n   = rst_n & ~core_reset_bit;
    assign fifo_arst_n = rst_n & ~core_reset_bit & ~dco_reset_bit;
    assign mon_arst_n  = rst_n & ~mon_reset_bit;

    // Core domain
    reset_sync u_core_sync (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_dp_sync (
        .clk       (core_clk),
        .arst_n    (dp_arst_n),
        .test_mode (test_mode),
        .rst_n_out (dp_rst_n)
    );

    reset_sync u_fifo_core_sync (
        .clk       (core_clk),
        .arst_n    (fifo_arst_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_core_rst_n)
    );

    // DCO domain
    reset_sync u_dco_sync (
        .clk       (dco_clk),
        .arst_n    (fifo_arst_n),
        .test_mode (test_mode),
        .rst_n_out (dco_rst_n)
    );

    reset_sync u_dco_chip_sync (
        .clk       (dco_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (dco_chip_rst_n)
    );

    // MON_CLK domain
    reset_sync u_mon_sync (
        .clk       (mon_domain_clk),
        .arst_n    (mon_arst_n),
        .test_mode (test_mode),
        .rst_n_out (mon_rst_n)
    );

    reset_sync u_mon_chip_sync (
        .clk       (mon_domain_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (mon_chip_rst_n)
    );

    // SCK domain, released on core_clk with chip select high
    logic cs_high;
    logic sck_release_q;
    logic sck_reset_q;

    sync2 u_cs_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_release_q <= 1'b0;
            sck_reset_q   <= 1'b0;
        end else begin
            sck_release_q <= sck_release_q | cs_high;
            sck_reset_q   <= sck_release_q & (sck_reset_q | cs_high);
        end
    end

    assign sck_rst_n = test_mode ? rst_n : sck_reset_q;

endmodule
