// Monitor ADC capture, monitor FIFO and capture handshake
//
// On MON_CLK we register mon_d on both edges, form one {second, first} pair per cycle and push it into
// an 8-entry Gray-pointer FIFO that the core drains for the lock-in. The entry written when the light
// toggle flips carries a flag on the sample that first followed the flip. The core arms a capture by
// toggling a request with the delay C held beside it. The MON side waits C cycles, writes 512 pairs
// into u_moncap port A and toggles its acknowledge. On the core side we track the outstanding
// capture, drop it on a reset or a late acknowledge, and share u_moncap port B between the LMS
// engine and host reads.
//
// The record is tied to the light. Once the MON side has seen the arm it waits for the
// next flip of the DCO side's light toggle, sampled by a rising-edge and a falling-edge
// synchroniser. The first of the two to show the flip sets the record's phase, and the C wait
// counts from there. A falling-first record starts one sample earlier, at a falling-edge
// sample, with words {rise(n+1), fall(n)}; fall_prev_q keeps the falling sample that the pair
// registers have already passed on.
module monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        mon_clk,
  input  logic        mon_rst_n,
  input  logic        mon_chip_rst_n,
  input  logic [11:0] mon_d,
  input  logic        light_toggle,

  input  logic        csr_core_reset,
  input  logic        csr_dco_reset,
  input  logic        csr_mon_reset,
  input  logic        lms_en,
  input  logic        commit_pending,
  input  logic [9:0]  mon_delay,
  input  logic        shot_start,
  input  logic        lms_busy,

  output logic        capture_arm,
  output logic        capture_done,
  output logic        capture_dropped_evt,
  output logic        capture_outstanding,
  output logic        mon_ready,

  output logic        mon_valid,
  output logic [1:0]  mon_marker,
  output logic [11:0] mon_first,
  output logic [11:0] mon_second,

  input  logic        lms_mon_read,
  input  logic [8:0]  lms_mon_addr,
  output logic [31:0] mon_word,

  input  logic        cap_req,
  input  logic        cap_sel,
  input  logic [8:0]  cap_addr,
  output logic        cap_done,
  output logic        cap_refused,
  output logic [31:0] cap_rdata,
  output logic        drv_read,
  output logic [8:0]  drv_read_addr,
  input  logic [31:0] drv_word
);

  localparam int CAPTURE_LAST = 511;
  localparam logic [12:0] TIMEOUT_LAST = 13'h1FFF;

  // MON_CLK side

  // DDR capture
  logic [11:0] rise_q;
  logic [11:0] fall_q;
  logic [11:0] pair_first_q;
  logic [11:0] pair_second_q;
  logic        pair_warm_q;
  logic        pair_valid_q;
  logic [11:0] fall_prev_q;

  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= mon_d;
    end
  end

  always_ff @(negedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= mon_d;
    end
  end

  // The first pair after release holds a falling-edge sample taken in reset, so it is not pushed.
  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      pair_first_q  <= '0;
      pair_second_q <= '0;
      pair_warm_q   <= 1'b0;
      pair_valid_q  <= 1'b0;
    end else begin
      pair_first_q  <= rise_q;
      pair_second_q <= fall_q;
      pair_warm_q   <= 1'b1;
      pair_valid_q  <= pair_warm_q;
    end
  end

  // The falling sample before the pair registers' one, for a falling-first record
  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      fall_prev_q <= '0;
    end else begin
      fall_prev_q <= pair_second_q;
    end
  end

  // Shot marker: the light toggle's flip, taken from the light synchronisers below. The entry
  // written at the flip is flagged on the sample that first followed it, its rising one or, when
  // only the falling synchroniser shows the flip, its falling one, so t = 0 is tied to the light.
  logic       light_rise;
  logic       light_fall;
  logic       marker_ref_q;
  logic       marker_event;
  logic       marker_fall;
  logic       marker_pending_q;
  logic [1:0] entry_marker;

  always_ff @(posedge mon_clk or negedge mon_chip_rst_n) begin
    if (!mon_chip_rst_n) begin
      marker_ref_q <= 1'b0;
    end else begin
      marker_ref_q <= light_fall;
    end
  end

  assign marker_event = (light_fall != marker_ref_q) || (light_rise != marker_ref_q);
  assign marker_fall  = (light_rise == marker_ref_q);
  assign entry_marker = marker_pending_q ? 2'b01
                      : {marker_event & marker_fall, marker_event & ~marker_fall};

  // FIFO write side
  logic [25:0] fifo_mem [8];
  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_gray_q;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_mon;
  logic [3:0]  rd_gray_q;
  logic        fifo_full;
  logic        fifo_push;
  logic        mon_alive_q;

  genvar g;
  generate
    for (g = 0; g < 4; g++) begin : g_rd_ptr_sync
      sync2 u_sync (
        .clk   (mon_clk),
        .rst_n (mon_rst_n),
        .d     (rd_gray_q[g]),
        .q     (rd_gray_mon[g])
      );
    end
  endgenerate

  assign fifo_full   = (wr_gray_q == {~rd_gray_mon[3:2], rd_gray_mon[1:0]});
  assign fifo_push   = pair_valid_q & ~fifo_full;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (fifo_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        fifo_mem[i] <= '0;
      end
    end else if (fifo_push) begin
      fifo_mem[wr_bin_q[2:0]] <= {entry_marker, pair_second_q, pair_first_q};
    end
  end

  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      marker_pending_q <= 1'b0;
    end else if (fifo_push) begin
      marker_pending_q <= 1'b0;
    end else if (marker_event) begin
      marker_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      mon_alive_q <= 1'b0;
    end else begin
      mon_alive_q <= 1'b1;
    end
  end

  // Capture request and acknowledge
  typedef enum logic [1:0] {
    CAPTURE_IDLE  = 2'd0,
    CAPTURE_WAIT  = 2'd1,
    CAPTURE_WRITE = 2'd2,
    CAPTURE_LIGHT = 2'd3
  } capture_state_t;

  capture_state_t capture_state_q;
  logic           arm_req_q;
  logic [9:0]     arm_delay_q;
  logic           arm_mon;
  logic           ack_q;
  logic [9:0]     wait_count_q;
  logic [8:0]     write_addr_q;
  logic           capture_last;
  logic           light_ref_q;
  logic           light_event;
  logic           light_fall_first;
  logic           fall_first_q;

  sync2 u_arm_sync (
    .clk   (mon_clk),
    .rst_n (mon_chip_rst_n),
    .d     (arm_req_q),
    .q     (arm_mon)
  );

  assign capture_last = (capture_state_q == CAPTURE_WRITE) && (write_addr_q == CAPTURE_LAST[8:0]);

  // Light toggle into MON_CLK on both edges. At a rising edge the falling synchroniser shows the
  // toggle as it stood 30 ns earlier and the rising one as it stood 40 ns earlier, so a flip
  // that only the falling one shows came between those two samples.
  sync2 u_light_rise_sync (
    .clk   (mon_clk),
    .rst_n (mon_chip_rst_n),
    .d     (light_toggle),
    .q     (light_rise)
  );

  sync2_fall u_light_fall_sync (
    .clk   (mon_clk),
    .rst_n (mon_chip_rst_n),
    .d     (light_toggle),
    .q     (light_fall)
  );

  assign light_event      = (light_fall != light_ref_q) || (light_rise != light_ref_q);
  assign light_fall_first = (light_rise == light_ref_q);

  // light_ref_q follows the toggle except while a capture waits for its flip
  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      light_ref_q <= 1'b0;
    end else if ((capture_state_q != CAPTURE_LIGHT) || light_event) begin
      light_ref_q <= light_fall;
    end
  end

  // While the MON side is held in reset the acknowledge follows the request, so an arm that meets
  // the reset is answered at once and nothing is written. mon_alive_q is low for exactly that time.
  always_ff @(posedge mon_clk or negedge mon_chip_rst_n) begin
    if (!mon_chip_rst_n) begin
      ack_q <= 1'b0;
    end else if (!mon_alive_q || capture_last) begin
      ack_q <= arm_mon;
    end
  end

  // arm_delay_q is held on the core side from the arm until the acknowledge returns.
  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
    if (!mon_rst_n) begin
      capture_state_q <= CAPTURE_IDLE;
      wait_count_q    <= '0;
      write_addr_q    <= '0;
      fall_first_q    <= 1'b0;
    end else begin
      case (capture_state_q)
        CAPTURE_IDLE: begin
          write_addr_q <= '0;
          if (mon_alive_q && (arm_mon != ack_q)) begin
            capture_state_q <= CAPTURE_LIGHT;
          end
        end
        // A falling-first record waits one cycle more, so that its first word is
        // {pair_first_q, fall_prev_q} and both phases start C + 1 cycles after the flip.
        CAPTURE_LIGHT: begin
          if (light_event) begin
            fall_first_q <= light_fall_first;
            if ((arm_delay_q == 10'd0) && !light_fall_first) begin
              capture_state_q <= CAPTURE_WRITE;
            end else begin
              capture_state_q <= CAPTURE_WAIT;
              wait_count_q    <= light_fall_first ? arm_delay_q : arm_delay_q - 10'd1;
            end
          end
        end
        CAPTURE_WAIT: begin
          if (wait_count_q == 10'd0) begin
            capture_state_q <= CAPTURE_WRITE;
          end else begin
            wait_count_q <= wait_count_q - 10'd1;
          end
        end
        CAPTURE_WRITE: begin
          write_addr_q <= write_addr_q + 9'd1;
          if (capture_last) begin
            capture_state_q <= CAPTURE_IDLE;
          end
        end
        default: begin
          capture_state_q <= CAPTURE_IDLE;
        end
      endcase
    end
  end

  // Capture memory
  logic        port_a_write;
  logic        port_b_read;
  logic [8:0]  port_b_addr;
  logic [31:0] port_b_dout;

  assign port_a_write = (capture_state_q == CAPTURE_WRITE);

  sram_tp_512x32 u_moncap (
    .a_clk  (mon_clk),
    .a_men  (port_a_write),
    .a_wen  (port_a_write),
    .a_addr (write_addr_q),
    .a_din  (fall_first_q ? {4'd0, pair_first_q, 4'd0, fall_prev_q} : {4'd0, pair_second_q, 4'd0, pair_first_q}),
    .b_clk  (core_clk),
    .b_men  (port_b_read),
    .b_ren  (port_b_read),
    .b_addr (port_b_addr),
    .b_dout (port_b_dout)
  );

  // Core side

  // MON side release seen in the core
  sync2 u_alive_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mon_alive_q),
    .q     (mon_ready)
  );

  // FIFO read side, held clear until the MON side's release has been seen
  logic [3:0] rd_bin_q;
  logic [7:0] rd_select_q;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_core;
  logic       fifo_hold;
  logic       fifo_empty;
  logic       fifo_pop;
  logic [25:0] fifo_entry;

  generate
    for (g = 0; g < 4; g++) begin : g_wr_ptr_sync
      sync2 u_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (wr_gray_q[g]),
        .q     (wr_gray_core[g])
      );
    end
  endgenerate

  // We pop at most every other cycle so that the lock-in can take the two samples of an entry one
  // per cycle. Entries arrive every 2.3 core cycles, so the FIFO still drains.
  assign fifo_hold   = csr_mon_reset | ~mon_ready;
  assign fifo_empty  = (rd_gray_q == wr_gray_core);
  assign fifo_pop    = ~fifo_hold & ~fifo_empty & ~mon_valid;
  assign rd_bin_next = rd_bin_q + 4'd1;

  // rd_select_q holds rd_bin_q[2:0] decoded one-hot, so each select bit drives only one entry's 26
  // gates. A binary select fanned out to about 100 mux inputs a bit and missed setup at the slow corner.
  always_comb begin
    fifo_entry = '0;
    for (int i = 0; i < 8; i++) begin
      fifo_entry |= fifo_mem[i] & {26{rd_select_q[i]}};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin_q    <= '0;
      rd_gray_q   <= '0;
      rd_select_q <= 8'd1;
    end else if (fifo_hold) begin
      rd_bin_q    <= '0;
      rd_gray_q   <= '0;
      rd_select_q <= 8'd1;
    end else if (fifo_pop) begin
      rd_bin_q    <= rd_bin_next;
      rd_gray_q   <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_select_q <= {rd_select_q[6:0], rd_select_q[7]};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mon_valid  <= 1'b0;
      mon_marker <= '0;
      mon_first  <= '0;
      mon_second <= '0;
    end else begin
      mon_valid <= fifo_pop;
      if (fifo_pop) begin
        mon_marker <= fifo_entry[25:24];
        mon_second <= fifo_entry[23:12];
        mon_first  <= fifo_entry[11:0];
      end
    end
  end

  // Arm, acknowledge and drop
  logic        ack_core;
  logic        ack_seen_q;
  logic        ack_event;
  logic        arm;
  logic        reset_drop;
  logic        dropped_q;
  logic [12:0] timer_q;
  logic        timer_expired;

  sync2 u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ack_q),
    .q     (ack_core)
  );

  assign ack_event     = ack_core ^ ack_seen_q;
  assign reset_drop    = csr_core_reset | csr_dco_reset | csr_mon_reset | ~dp_rst_n | ~mon_ready;
  assign timer_expired = (timer_q == TIMEOUT_LAST) & ~ack_event;
  assign arm           = shot_start & lms_en & ~lms_busy & ~capture_outstanding & ~commit_pending
                         & mon_ready & dp_rst_n & ~csr_core_reset & ~csr_dco_reset & ~csr_mon_reset;

  // capture_outstanding clears at the edge after the acknowledge is seen. The engine has been busy
  // since the arm, so no shot start can arm again before the pass has read port B.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arm_req_q           <= 1'b0;
      arm_delay_q         <= '0;
      ack_seen_q          <= 1'b0;
      capture_outstanding <= 1'b0;
      capture_arm         <= 1'b0;
    end else begin
      ack_seen_q  <= ack_core;
      capture_arm <= arm;
      if (arm) begin
        arm_req_q           <= ~arm_req_q;
        arm_delay_q         <= mon_delay;
        capture_outstanding <= 1'b1;
      end else if (ack_event) begin
        capture_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_q             <= '0;
      dropped_q           <= 1'b0;
      capture_dropped_evt <= 1'b0;
    end else begin
      capture_dropped_evt <= capture_outstanding & ~dropped_q & (reset_drop | timer_expired);
      if (arm) begin
        timer_q   <= '0;
        dropped_q <= 1'b0;
      end else if (capture_outstanding & ~dropped_q) begin
        timer_q <= timer_q + 13'd1;
        if (reset_drop | timer_expired) begin
          dropped_q <= 1'b1;
        end
      end
    end
  end

  assign capture_done = capture_outstanding & ack_event & ~dropped_q & ~reset_drop;

  // Port B: engine reads, host reads
  logic       host_read_q;
  logic       host_sel_q;
  logic [8:0] host_addr_q;
  logic       host_refused_q;
  logic       host_stage2_q;
  logic       host_stage3_q;
  logic       host_mon_read;
  logic       port_b_read_q;

  assign host_mon_read = host_read_q & host_sel_q & ~host_refused_q;
  assign port_b_read   = lms_mon_read | host_mon_read;
  assign port_b_addr   = lms_mon_read ? lms_mon_addr : host_addr_q;
  assign drv_read      = host_read_q & ~host_sel_q & ~host_refused_q;
  assign drv_read_addr = host_addr_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_b_read_q <= 1'b0;
      mon_word      <= '0;
    end else begin
      port_b_read_q <= port_b_read;
      if (port_b_read_q) begin
        mon_word <= port_b_dout;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_read_q    <= 1'b0;
      host_sel_q     <= 1'b0;
      host_addr_q    <= '0;
      host_refused_q <= 1'b0;
      host_stage2_q  <= 1'b0;
      host_stage3_q  <= 1'b0;
      cap_done       <= 1'b0;
      cap_refused    <= 1'b0;
      cap_rdata      <= '0;
    end else begin
      host_read_q   <= cap_req;
      host_stage2_q <= host_read_q;
      host_stage3_q <= host_stage2_q;
      if (cap_req) begin
        host_sel_q     <= cap_sel;
        host_addr_q    <= cap_addr;
        host_refused_q <= capture_outstanding | lms_busy | ~dp_rst_n;
      end
      cap_done    <= host_stage3_q;
      cap_refused <= host_stage3_q & host_refused_q;
      if (host_stage3_q) begin
        if (host_refused_q) begin
          cap_rdata <= '0;
        end else if (host_sel_q) begin
          cap_rdata <= mon_word;
        end else begin
          cap_rdata <= drv_word;
        end
      end
    end
  end

endmodule
