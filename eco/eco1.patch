diff --git a/design.json b/design.json
index bf06bd0..02808e7 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "dunstable",
   "files": [
     "rtl/sync2.sv",
+    "rtl/sync2_fall.sv",
     "rtl/reset_sync.sv",
     "rtl/cell_clock_gate.sv",
     "rtl/cell_clock_mux.sv",
diff --git a/model/dunstable_model.py b/model/dunstable_model.py
index f308f3a..b709329 100644
--- a/model/dunstable_model.py
+++ b/model/dunstable_model.py
@@ -326,6 +326,36 @@ def lms_pass(drive_s, drive_x, monitor, align, scale, mu, active):
     return LmsResult(error, accumulators, deltas, taps, lms_error)
 
 
+# monitor record timing
+
+# ECO 1: the record starts from the light toggle's flip. A rising-edge and a falling-edge
+# synchroniser both sample the toggle, and the first edge of either kind that sees the flip
+# sets the record's phase. The record's first sample is that edge's sample C + 1 periods
+# later, so the light-to-record delay spreads over the longer MON_CLK half cycle.
+MON_PERIOD_NS = 20.0
+
+
+def first_edge_after(time_ns, first_edge_ns, period_ns):
+    steps = np.floor((time_ns - first_edge_ns) / period_ns) + 1
+    return first_edge_ns + steps * period_ns
+
+
+def record_start_ns(flip_ns, c, period_ns=MON_PERIOD_NS, high_ns=MON_PERIOD_NS / 2, rise_ns=0.0):
+    """Time of the record's first sample for a flip at flip_ns; MON_CLK rises at rise_ns + k * period_ns
+    and falls high_ns later. A flip exactly on an edge is taken by the next one."""
+    rise = first_edge_after(flip_ns, rise_ns, period_ns)
+    fall = first_edge_after(flip_ns, rise_ns + high_ns, period_ns)
+    return min(rise, fall) + (c + 1) * period_ns
+
+
+def alignment_gain(frequency_hz, spreads_ns):
+    """Gain of a plant response averaged over independent uniform alignment spreads"""
+    gain = 1.0
+    for spread in spreads_ns:
+        gain *= np.sinc(frequency_hz * spread * 1e-9)
+    return float(gain)
+
+
 # modulator and monitor plant
 
 # raised-sine modulator, quadrature at mid-scale
diff --git a/model/test_model.py b/model/test_model.py
index f17ddbf..557290d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -371,3 +371,27 @@ class BiasLoopTest(unittest.TestCase):
 
 if __name__ == "__main__":
     unittest.main()
+
+
+class RecordTimingTest(unittest.TestCase):
+    def delays(self, high_ns, c=3):
+        flips = [0.05 * k for k in range(800)]
+        return [model.record_start_ns(flip, c, high_ns=high_ns) - flip for flip in flips]
+
+    def test_spread_is_the_half_cycle(self):
+        delays = self.delays(10.0)
+        self.assertAlmostEqual(max(delays) - min(delays), 10.0, delta=0.06)
+        self.assertGreater(min(delays), 4 * model.MON_PERIOD_NS)
+
+    def test_spread_follows_the_longer_half_cycle(self):
+        for high in (9.0, 11.0):
+            delays = self.delays(high)
+            self.assertAlmostEqual(max(delays) - min(delays), 11.0, delta=0.06)
+
+    def test_averaged_gain(self):
+        release = [8.695, 20.0]
+        self.assertAlmostEqual(model.alignment_gain(10e6, release), 0.92, delta=0.005)
+        self.assertAlmostEqual(model.alignment_gain(25e6, release), 0.59, delta=0.005)
+        self.assertAlmostEqual(model.alignment_gain(10e6, [10.0]), 0.98, delta=0.005)
+        self.assertAlmostEqual(model.alignment_gain(25e6, [10.0]), 0.90, delta=0.005)
+        self.assertAlmostEqual(model.alignment_gain(50e6, [10.0]), 0.64, delta=0.005)
diff --git a/rtl/dac_fifo.sv b/rtl/dac_fifo.sv
index f7ec951..c15b962 100644
--- a/rtl/dac_fifo.sv
+++ b/rtl/dac_fifo.sv
@@ -3,11 +3,16 @@
 // count in samples that the wave player checks before each pair. The DCO side waits until
 // the FIFO is full after every reset, then reads one entry per DCO cycle onto lanes A and B.
 // Both sides are reset together as one unit, and the lane registers only by the chip reset.
+// ECO 1: each entry carries a flag beside its pair, set when the even code is shot sample 0.
+// The DCO side flips light_toggle on every read of a flagged entry, on the edge that loads the
+// pair into the lane registers, so the toggle stands a fixed time before that pair's light.
+// The toggle takes only the chip reset, so a CSR DCO reset never flips it.
 module dac_fifo (
     input  logic        core_clk,
     input  logic        fifo_core_rst_n,
 
     input  logic        code_valid,
+    input  logic        code_first,
     input  logic        code_odd,
     input  logic [11:0] code,
 
@@ -23,7 +28,9 @@ module dac_fifo (
     output logic        lane_a_ck,
     output logic [11:0] lane_a_d,
     output logic        lane_b_ck,
-    output logic [11:0] lane_b_d
+    output logic [11:0] lane_b_d,
+
+    output logic        light_toggle
 );
 
     localparam logic [11:0] IDLE_CODE = 12'h800;
@@ -40,6 +47,7 @@ module dac_fifo (
 
     // entry storage, written on CORE_CLK and read on DCO
     logic [23:0] entry_q [32];
+    logic [31:0] entry_first_q;
 
     // write side
     logic [5:0] write_ptr_q;
@@ -79,6 +87,15 @@ module dac_fifo (
         end
     end
 
+    // shot sample 0 flag of each entry, written with the even code
+    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
+        if (!fifo_core_rst_n) begin
+            entry_first_q <= '0;
+        end else if (write_even) begin
+            entry_first_q[write_ptr_q[4:0]] <= code_first;
+        end
+    end
+
     // read pointer and read side state into the core
     logic [5:0] read_gray_q;
     logic [5:0] read_gray_core;
@@ -233,6 +250,19 @@ module dac_fifo (
         end
     end
 
+    // light toggle: flips on the DCO edge that reads the entry holding shot sample 0
+    logic light_toggle_q;
+
+    always_ff @(posedge dco_clk or negedge dco_chip_rst_n) begin
+        if (!dco_chip_rst_n) begin
+            light_toggle_q <= 1'b0;
+        end else if (read_fire && entry_first_q[read_ptr_q[4:0]]) begin
+            light_toggle_q <= ~light_toggle_q;
+        end
+    end
+
+    assign light_toggle = light_toggle_q;
+
     // lane clock XNOR and matching data gates
     cell_lane_gate u_lane_a_ck (
         .a (lane_a_toggle_q),
diff --git a/rtl/dunstable_core.sv b/rtl/dunstable_core.sv
index a4bbd04..c89b962 100644
--- a/rtl/dunstable_core.sv
+++ b/rtl/dunstable_core.sv
@@ -130,6 +130,8 @@ module dunstable_core #(
     logic [15:0] cap_s;
     logic [15:0] cap_x;
     logic        code_valid;
+    logic        code_first;   // ECO 1: shot sample 0 code, to the DAC FIFO
+    logic        light_toggle; // ECO 1: DCO side light toggle, to the monitor
     logic        code_odd;
     logic [11:0] code;
 
@@ -381,6 +383,7 @@ module dunstable_core #(
         .active_flat    (active_flat),
         .commit_pending (commit_pending),
         .code_valid     (code_valid),
+        .code_first     (code_first),
         .code_odd       (code_odd),
         .code           (code)
     );
@@ -389,6 +392,7 @@ module dunstable_core #(
         .core_clk        (core_clk),
         .fifo_core_rst_n (fifo_core_rst_n),
         .code_valid      (code_valid),
+        .code_first      (code_first),
         .code_odd        (code_odd),
         .code            (code),
         .pair_issue      (pair_issue),
@@ -401,7 +405,8 @@ module dunstable_core #(
         .lane_a_ck       (lane_a_ck),
         .lane_a_d        (lane_a_d),
         .lane_b_ck       (lane_b_ck),
-        .lane_b_d        (lane_b_d)
+        .lane_b_d        (lane_b_d),
+        .light_toggle    (light_toggle)
     );
 
     // Monitor, bias tracking and adaptation
@@ -413,6 +418,7 @@ module dunstable_core #(
         .mon_rst_n           (mon_rst_n),
         .mon_chip_rst_n      (mon_chip_rst_n),
         .mon_d               (mon_d),
+        .light_toggle        (light_toggle),
         .csr_core_reset      (csr_core_reset),
         .csr_dco_reset       (csr_dco_reset),
         .csr_mon_reset       (csr_mon_reset),
diff --git a/rtl/fir.sv b/rtl/fir.sv
index 65406a5..8ef78f2 100644
--- a/rtl/fir.sv
+++ b/rtl/fir.sv
@@ -3,6 +3,8 @@
 // takes P9 and P10, and P11 rounds and clamps to the 12-bit DAC code. The host and the LMS
 // engine write the shadow set, and a pending commit copies it to the active set when shot
 // sample 0 enters at P7, so that sample already uses the new set.
+// ECO 1: code_first marks shot sample 0's code, so that the DAC FIFO can flag the pair that
+// holds it; it follows x_first through P7 to P11 beside code_valid.
 module fir #(
     parameter int FIR_TAPS = 8
 ) (
@@ -30,6 +32,7 @@ module fir #(
     output logic                     commit_pending,
 
     output logic                     code_valid,
+    output logic                     code_first,
     output logic                     code_odd,
     output logic [11:0]              code
 );
@@ -165,6 +168,7 @@ module fir #(
     logic signed [20:0] high_q [FIR_TAPS];
     logic               p7_valid_q;
     logic               p7_odd_q;
+    logic               p7_first_q;
 
     always_ff @(posedge core_clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
@@ -174,6 +178,7 @@ module fir #(
             end
             p7_valid_q <= 1'b0;
             p7_odd_q   <= 1'b0;
+            p7_first_q <= 1'b0;
         end else begin
             for (int k = 0; k < FIR_TAPS; k++) begin
                 low_q[k]  <= weight[k] * $signed({1'b0, window[k][7:0]});
@@ -181,6 +186,7 @@ module fir #(
             end
             p7_valid_q <= x_valid;
             p7_odd_q   <= x_odd;
+            p7_first_q <= x_valid & x_first;
         end
     end
 
@@ -188,6 +194,7 @@ module fir #(
     logic signed [27:0] product_q [FIR_TAPS];
     logic               p8_valid_q;
     logic               p8_odd_q;
+    logic               p8_first_q;
 
     always_ff @(posedge core_clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
@@ -196,12 +203,14 @@ module fir #(
             end
             p8_valid_q <= 1'b0;
             p8_odd_q   <= 1'b0;
+            p8_first_q <= 1'b0;
         end else begin
             for (int k = 0; k < FIR_TAPS; k++) begin
                 product_q[k] <= (28'(high_q[k]) <<< 8) + 28'(low_q[k]);
             end
             p8_valid_q <= p7_valid_q;
             p8_odd_q   <= p7_odd_q;
+            p8_first_q <= p7_first_q;
         end
     end
 
@@ -210,6 +219,7 @@ module fir #(
     logic signed [29:0] group_q [GROUPS];
     logic               p9_valid_q;
     logic               p9_odd_q;
+    logic               p9_first_q;
 
     always_comb begin
         for (int g = 0; g < GROUPS; g++) begin
@@ -229,12 +239,14 @@ module fir #(
             end
             p9_valid_q <= 1'b0;
             p9_odd_q   <= 1'b0;
+            p9_first_q <= 1'b0;
         end else begin
             for (int g = 0; g < GROUPS; g++) begin
                 group_q[g] <= group_sum[g];
             end
             p9_valid_q <= p8_valid_q;
             p9_odd_q   <= p8_odd_q;
+            p9_first_q <= p8_first_q;
         end
     end
 
@@ -243,6 +255,7 @@ module fir #(
     logic signed [31:0] total_q;
     logic               p10_valid_q;
     logic               p10_odd_q;
+    logic               p10_first_q;
 
     always_comb begin
         total = '0;
@@ -256,10 +269,12 @@ module fir #(
             total_q     <= '0;
             p10_valid_q <= 1'b0;
             p10_odd_q   <= 1'b0;
+            p10_first_q <= 1'b0;
         end else begin
             total_q     <= total;
             p10_valid_q <= p9_valid_q;
             p10_odd_q   <= p9_odd_q;
+            p10_first_q <= p9_first_q;
         end
     end
 
@@ -284,10 +299,12 @@ module fir #(
     always_ff @(posedge core_clk or negedge dp_rst_n) begin
         if (!dp_rst_n) begin
             code_valid <= 1'b0;
+            code_first <= 1'b0;
             code_odd   <= 1'b0;
             code       <= '0;
         end else begin
             code_valid <= p10_valid_q;
+            code_first <= p10_first_q;
             code_odd   <= p10_odd_q;
             code       <= code_next;
         end
diff --git a/rtl/monitor.sv b/rtl/monitor.sv
index 6072dc0..a7caca8 100644
--- a/rtl/monitor.sv
+++ b/rtl/monitor.sv
@@ -6,6 +6,14 @@
 // held beside it. The MON side waits C cycles, writes 512 pairs into u_moncap port A and toggles its
 // acknowledge. On the core side we track the outstanding capture, drop it on a reset or a late
 // acknowledge, and share u_moncap port B between the LMS engine and host reads.
+//
+// ECO 1: the record is tied to the light. Once the MON side has seen the arm it waits for the
+// next flip of the DCO side's light toggle, sampled by a rising-edge and a falling-edge
+// synchroniser. The first of the two to show the flip sets the record's phase, and the C wait
+// counts from there. A falling-first record starts one sample earlier, at a falling-edge
+// sample, with words {rise(n+1), fall(n)}; fall_prev_q keeps the falling sample that the pair
+// registers have already passed on. The core's request, acknowledge, drop and timeout rules
+// are unchanged.
 module monitor (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -14,6 +22,7 @@ module monitor (
   input  logic        mon_rst_n,
   input  logic        mon_chip_rst_n,
   input  logic [11:0] mon_d,
+  input  logic        light_toggle,
 
   input  logic        csr_core_reset,
   input  logic        csr_dco_reset,
@@ -62,6 +71,7 @@ module monitor (
   logic [11:0] pair_second_q;
   logic        pair_warm_q;
   logic        pair_valid_q;
+  logic [11:0] fall_prev_q;
 
   always_ff @(posedge mon_clk or negedge mon_rst_n) begin
     if (!mon_rst_n) begin
@@ -94,6 +104,15 @@ module monitor (
     end
   end
 
+  // The falling sample before the pair registers' one, for a falling-first record
+  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
+    if (!mon_rst_n) begin
+      fall_prev_q <= '0;
+    end else begin
+      fall_prev_q <= pair_second_q;
+    end
+  end
+
   // Shot marker arrival
   logic marker_toggle_q;
   logic marker_mon;
@@ -186,10 +205,12 @@ module monitor (
   end
 
   // Capture request and acknowledge
+  // Release 1.2's codes are kept, so that the ECO changes as few gates as it can.
   typedef enum logic [1:0] {
-    CAPTURE_IDLE,
-    CAPTURE_WAIT,
-    CAPTURE_WRITE
+    CAPTURE_IDLE  = 2'd0,
+    CAPTURE_WAIT  = 2'd1,
+    CAPTURE_WRITE = 2'd2,
+    CAPTURE_LIGHT = 2'd3
   } capture_state_t;
 
   capture_state_t capture_state_q;
@@ -200,6 +221,12 @@ module monitor (
   logic [9:0]     wait_count_q;
   logic [8:0]     write_addr_q;
   logic           capture_last;
+  logic           light_rise;
+  logic           light_fall;
+  logic           light_ref_q;
+  logic           light_event;
+  logic           light_fall_first;
+  logic           fall_first_q;
 
   sync2 u_arm_sync (
     .clk   (mon_clk),
@@ -210,6 +237,35 @@ module monitor (
 
   assign capture_last = (capture_state_q == CAPTURE_WRITE) && (write_addr_q == CAPTURE_LAST[8:0]);
 
+  // Light toggle into MON_CLK on both edges. At a rising edge the falling synchroniser shows the
+  // toggle as it stood 30 ns earlier and the rising one as it stood 40 ns earlier, so a flip
+  // that only the falling one shows came between those two samples.
+  sync2 u_light_rise_sync (
+    .clk   (mon_clk),
+    .rst_n (mon_chip_rst_n),
+    .d     (light_toggle),
+    .q     (light_rise)
+  );
+
+  sync2_fall u_light_fall_sync (
+    .clk   (mon_clk),
+    .rst_n (mon_chip_rst_n),
+    .d     (light_toggle),
+    .q     (light_fall)
+  );
+
+  assign light_event      = (light_fall != light_ref_q) || (light_rise != light_ref_q);
+  assign light_fall_first = (light_rise == light_ref_q);
+
+  // light_ref_q follows the toggle except while a capture waits for its flip
+  always_ff @(posedge mon_clk or negedge mon_rst_n) begin
+    if (!mon_rst_n) begin
+      light_ref_q <= 1'b0;
+    end else if ((capture_state_q != CAPTURE_LIGHT) || light_event) begin
+      light_ref_q <= light_fall;
+    end
+  end
+
   // While the MON side is held in reset the acknowledge follows the request, so an arm that meets
   // the reset is answered at once and nothing is written. mon_alive_q is low for exactly that time.
   always_ff @(posedge mon_clk or negedge mon_chip_rst_n) begin
@@ -226,16 +282,25 @@ module monitor (
       capture_state_q <= CAPTURE_IDLE;
       wait_count_q    <= '0;
       write_addr_q    <= '0;
+      fall_first_q    <= 1'b0;
     end else begin
       case (capture_state_q)
         CAPTURE_IDLE: begin
           write_addr_q <= '0;
           if (mon_alive_q && (arm_mon != ack_q)) begin
-            if (arm_delay_q == 10'd0) begin
+            capture_state_q <= CAPTURE_LIGHT;
+          end
+        end
+        // A falling-first record waits one cycle more, so that its first word is
+        // {pair_first_q, fall_prev_q} and both phases start C + 1 cycles after the flip.
+        CAPTURE_LIGHT: begin
+          if (light_event) begin
+            fall_first_q <= light_fall_first;
+            if ((arm_delay_q == 10'd0) && !light_fall_first) begin
               capture_state_q <= CAPTURE_WRITE;
             end else begin
               capture_state_q <= CAPTURE_WAIT;
-              wait_count_q    <= arm_delay_q - 10'd1;
+              wait_count_q    <= light_fall_first ? arm_delay_q : arm_delay_q - 10'd1;
             end
           end
         end
@@ -272,7 +337,7 @@ module monitor (
     .a_men  (port_a_write),
     .a_wen  (port_a_write),
     .a_addr (write_addr_q),
-    .a_din  ({4'd0, pair_second_q, 4'd0, pair_first_q}),
+    .a_din  (fall_first_q ? {4'd0, pair_first_q, 4'd0, fall_prev_q} : {4'd0, pair_second_q, 4'd0, pair_first_q}),
     .b_clk  (core_clk),
     .b_men  (port_b_read),
     .b_ren  (port_b_read),
diff --git a/rtl/sync2_fall.sv b/rtl/sync2_fall.sv
new file mode 100644
index 0000000..7f12a51
--- /dev/null
+++ b/rtl/sync2_fall.sv
@@ -0,0 +1,24 @@
+// Two-flop synchroniser on the falling clock edge (ECO 1: the light toggle's second sampler)
+module sync2_fall (
+    input  logic clk,
+    input  logic rst_n,
+    input  logic d,
+    output logic q
+);
+
+    logic stage1_q;
+    logic stage2_q;
+
+    always_ff @(negedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stage1_q <= 1'b0;
+            stage2_q <= 1'b0;
+        end else begin
+            stage1_q <= d;
+            stage2_q <= stage1_q;
+        end
+    end
+
+    assign q = stage2_q;
+
+endmodule
diff --git a/tests/lms_tb.sv b/tests/lms_tb.sv
index 340199f..c0fd89f 100644
--- a/tests/lms_tb.sv
+++ b/tests/lms_tb.sv
@@ -96,6 +96,8 @@ module lms_tb;
   logic [31:0] lms_error;
   logic [15:0] lms_passes;
 
+  logic        light_toggle = 1'b0;
+
   monitor u_monitor (
     .core_clk            (core_clk),
     .core_rst_n          (core_rst_n),
@@ -104,6 +106,7 @@ module lms_tb;
     .mon_rst_n           (mon_rst_n),
     .mon_chip_rst_n      (mon_chip_rst_n),
     .mon_d               (mon_d),
+    .light_toggle        (light_toggle),
     .csr_core_reset      (csr_core_reset),
     .csr_dco_reset       (1'b0),
     .csr_mon_reset       (csr_mon_reset),
@@ -207,8 +210,25 @@ module lms_tb;
     $display("case %s: mu %0d, O %0d, D %0d, S %0d", name, lms_mu, drv_offset, lms_align, mon_scale);
   endtask
 
+  // Light toggle from the DCO side, flipped about 150 ns after each arm. Every other arm adds half a
+  // MON_CLK period, so that consecutive records start in opposite phases.
+  int arms_seen = 0;
+
+  always @(posedge core_clk) begin
+    if (capture_arm) begin
+      arms_seen++;
+      fork
+        begin
+          #(150.0 + 10.0 * (arms_seen % 2) + $urandom_range(0, 20) / 10.0);
+          light_toggle = ~light_toggle;
+        end
+      join_none
+    end
+  end
+
   // ADC: the record is placed so that u_moncap word 0 holds pattern samples 0 and 1. Word 0 takes the
-  // rising-edge sample 2*(C-1) edges after the edge at which the capture leaves idle.
+  // sample 2*(C-1) edges after the rising edge at which the capture leaves its wait for the light,
+  // one edge later when the falling-edge synchroniser saw the flip first.
   int edge_count = 0;
   int record_base = 1 << 30;
 
@@ -222,14 +242,16 @@ module lms_tb;
     end
   end
 
-  logic capture_idle_q = 1'b1;
+  logic capture_light_q = 1'b0;
+  int   records_by_phase [2] = '{0, 0};
 
   always @(posedge mon_clk) begin
     #1;
-    if (capture_idle_q && u_monitor.capture_state_q != 2'd0) begin
-      record_base = edge_count + 2 * (MON_DELAY - 1);
+    if (capture_light_q && u_monitor.capture_state_q != 2'd3) begin
+      record_base = edge_count + 2 * (MON_DELAY - 1) + int'(u_monitor.fall_first_q);
+      records_by_phase[u_monitor.fall_first_q]++;
     end
-    capture_idle_q = (u_monitor.capture_state_q == 2'd0);
+    capture_light_q = (u_monitor.capture_state_q == 2'd3);
   end
 
   // Port A snoop
@@ -577,6 +599,11 @@ module lms_tb;
     end
 
     $display("ARMS checked against the acknowledge: %0d", arms_checked);
+    $display("records started by the rising synchroniser %0d, by the falling one %0d", records_by_phase[0], records_by_phase[1]);
+    if (records_by_phase[0] + records_by_phase[1] > 1 && (records_by_phase[0] == 0 || records_by_phase[1] == 0)) begin
+      $display("FAIL: records of one phase only");
+      errors++;
+    end
     if (errors == 0) begin
       $display("PASS: lms_tb with FIR_TAPS=%0d", FIR_TAPS);
     end else begin
