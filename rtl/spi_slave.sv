// SPI target, mode 0, 64-bit frames of command, word address, eight
// turnaround bits and 32 data bits, MSB first. A finished write frame and a
// read address are held in SCK flops and announced to core_clk by toggles.
// The core answers a read with held data and an acknowledge toggle, and the
// transmit register loads that data at the 32nd rising edge only if the
// acknowledge has already come back through two SCK flops.
module spi_slave (
    input  logic        sck_clk,
    input  logic        sck_rst_n,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    output logic        spi_miso,
    input  logic        clk,
    input  logic        rst_n,
    output logic        wr_valid,
    output logic [15:0] wr_addr,
    output logic [31:0] wr_data,
    output logic        rd_valid,
    output logic [15:0] rd_addr,
    input  logic        rd_done,
    input  logic [31:0] rd_data,
    input  logic [3:0]  rd_revision
);

    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ  = 8'h03;

    // Chip select clear
    // Chip select high clears only the frame position, the shift registers
    // and MISO. Everything that crosses to the core keeps its state, so a
    // chip select raised right after the last edge cannot disturb a hand-off.
    logic frame_rst_n;

    assign frame_rst_n = sck_rst_n & (~spi_cs_n | test_mode);

    // Frame position and receive shift register
    logic [5:0]  bit_count;
    logic [30:0] rx_shift;
    logic [7:0]  rx_byte;
    logic [15:0] rx_addr;
    logic [31:0] rx_word;
    logic        at_command;
    logic        at_address;
    logic        at_answer;
    logic        at_end;

    assign rx_byte = {rx_shift[6:0], spi_mosi};
    assign rx_addr = {rx_shift[14:0], spi_mosi};
    assign rx_word = {rx_shift[30:0], spi_mosi};

    assign at_command = (bit_count == 6'd7);
    assign at_address = (bit_count == 6'd23);
    assign at_answer  = (bit_count == 6'd31);
    assign at_end     = (bit_count == 6'd63);

    always_ff @(posedge sck_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            rx_shift  <= 31'd0;
        end else begin
            bit_count <= bit_count + 6'd1;
            rx_shift  <= rx_word[30:0];
        end
    end

    // Command and address of the frame in progress
    logic [7:0]  command_q;
    logic [15:0] address_q;

    always_ff @(posedge sck_clk or negedge sck_rst_n) begin
        if (!sck_rst_n) begin
            command_q <= 8'd0;
            address_q <= 16'd0;
        end else begin
            if (at_command) begin
                command_q <= rx_byte;
            end
            if (at_address) begin
                address_q <= rx_addr;
            end
        end
    end

    // Held frame and request toggles
    logic [15:0] held_addr;
    logic [31:0] held_data;
    logic        wr_toggle;
    logic        rd_toggle;

    always_ff @(posedge sck_clk or negedge sck_rst_n) begin
        if (!sck_rst_n) begin
            held_addr <= 16'd0;
            held_data <= 32'd0;
            wr_toggle <= 1'b0;
            rd_toggle <= 1'b0;
        end else begin
            if (at_address && command_q == CMD_READ) begin
                held_addr <= rx_addr;
                rd_toggle <= ~rd_toggle;
            end
            if (at_end && command_q == CMD_WRITE) begin
                held_addr <= address_q;
                held_data <= rx_word;
                wr_toggle <= ~wr_toggle;
            end
        end
    end

    // Read acknowledge into SCK
    logic ack_toggle;
    logic ack_sck;

    sync2 u_ack_sync (
        .clk   (sck_clk),
        .rst_n (sck_rst_n),
        .d     (ack_toggle),
        .q     (ack_sck)
    );

    // Transmit shift register and MISO
    logic [31:0] tx_shift;
    logic [31:0] held_rdata;
    logic        miso_q;

    always_ff @(posedge sck_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            tx_shift <= 32'd0;
        end else if (at_answer) begin
            if (command_q == CMD_READ && ack_sck == rd_toggle) begin
                tx_shift <= held_rdata;
            end else begin
                tx_shift <= 32'd0;
            end
        end else begin
            tx_shift <= {tx_shift[30:0], 1'b0};
        end
    end

    always_ff @(negedge sck_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_q <= 1'b0;
        end else begin
            miso_q <= tx_shift[31];
        end
    end

    assign spi_miso = miso_q;

    // Requests into core_clk
    logic wr_sync;
    logic rd_sync;
    logic wr_seen;
    logic rd_seen;

    sync2 u_wr_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_toggle),
        .q     (wr_sync)
    );

    sync2 u_rd_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_toggle),
        .q     (rd_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_seen <= 1'b0;
            rd_seen <= 1'b0;
        end else begin
            wr_seen <= wr_sync;
            rd_seen <= rd_sync;
        end
    end

    // The held frame is still for at least a frame after its toggle, so the
    // core reads it directly in the cycle of the pulse.
    assign wr_valid = wr_sync ^ wr_seen;
    assign rd_valid = rd_sync ^ rd_seen;
    assign wr_addr  = held_addr;
    assign wr_data  = held_data;
    assign rd_addr  = held_addr;

    // Read answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_rdata <= 32'd0;
            ack_toggle <= 1'b0;
        end else if (rd_done) begin
            held_rdata <= rd_data | {28'd0, rd_revision};
            ack_toggle <= ~ack_toggle;
        end
    end

endmodule
