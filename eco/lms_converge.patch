--- a/tb/dunstable_tb.sv
+++ b/tb/dunstable_tb.sv
@@ -320,7 +320,7 @@
   bit dither_on = 1'b0;
   int bias_value = 0;
   int control_value = 0;
-  int coef [64][12];
+  int coef [256][12];
   int coef_count = 0;
   int active_set = 0;
   int shadow_taps [12];
@@ -335,7 +335,7 @@
       if (same)
         return i;
     end
-    if (coef_count == 64) begin
+    if (coef_count == 256) begin
       fail("bench: too many coefficient sets");
       return 0;
     end
@@ -835,6 +835,8 @@
   real plant_halfwave = 128.0;
   real plant_alpha = 0.5;
   real plant_delay = 30.0;
+  bit plant_linear = 1'b0;
+  real plant_gain = 1.0;
   real light_on = 1.0;
   int plant_step = 0;
   real plant_state = 0.0;
@@ -887,7 +889,10 @@
       begin
         real u;
         int v;
-        u = plant_transfer(dac_at($realtime + 2.5 - plant_delay)) * light_on + plant_dark;
+        if (plant_linear)
+          u = plant_gain * real'(dac_at($realtime + 2.5 - plant_delay)) * light_on + plant_dark;
+        else
+          u = plant_transfer(dac_at($realtime + 2.5 - plant_delay)) * light_on + plant_dark;
         plant_state = plant_state + plant_alpha * (u - plant_state);
         v = clamp(int'(plant_state) + plant_step * ((mon_count / 37) % 5), 0, 4095);
         if (adc_count)
@@ -2171,6 +2176,122 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // LMS convergence after the new calibration of C and D (design review E4)
+
+  // The plant is linear with one low-pass pole at 1 - alpha, which two taps undo exactly:
+  // 1024 / alpha and -1024 (1 - alpha) / alpha, when the scaled monitor has the drive's gain.
+  // The shape is a PRBS between two table segments, with a small ramp inside each segment.
+  int converge_passes = 60;
+  int converge_low = 80;
+  int converge_high = 400;
+  int break_align = 0;
+
+  task automatic load_prbs_shape(input int bank, input int low, input int high);
+    int samples [1024];
+    int state;
+    int feedback;
+    state = 'h5A5;
+    for (int n = 0; n < 1024; n++) begin
+      feedback = ((state >> 10) ^ (state >> 8)) & 1;
+      state = ((state << 1) | feedback) & 'h7FF;
+      samples[n] = (feedback ? high : low) + (n * 37) % 128;
+    end
+    // Words past sample 511 are loaded too, so that a D up to 16 samples too large still reads the shape.
+    for (int w = 0; w < 264; w++)
+      write_bank_word(bank, w, samples[2 * w], samples[2 * w + 1]);
+    for (int w = 496; w < 512; w++)
+      write_bank_word(bank, w, samples[2 * w], samples[2 * w + 1]);
+  endtask
+
+  task automatic test_lms_converge();
+    int result;
+    int index;
+    int taps [12];
+    int expected [12];
+    longint first_error;
+    longint last_error;
+    logic [31:0] value;
+    real ratio;
+    real saved_alpha;
+    real saved_dark;
+
+    boot();
+    if (!light_record)
+      fail("lms_converge: C and D are calibrated for a record tied to the light, run it with +light_record");
+
+    // identity table on the two shape segments and at the idle level
+    write_table(converge_low, 128 * converge_low, 128);
+    write_table(converge_high, 128 * converge_high, 128);
+    write_table((converge_low + converge_high) / 2, 64 * (converge_low + converge_high), 128);
+    load_prbs_shape(0, 128 * converge_low, 128 * converge_high);
+    write_idle(64 * (converge_low + converge_high));
+    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
+    env_shot_bank = 0;
+    set_one_bias(bias_value);
+    set_one_set(active_set);
+
+    // linear plant, 12-bit monitor at the DAC's own scale
+    saved_alpha = plant_alpha;
+    saved_dark = plant_dark;
+    plant_linear = 1'b1;
+    plant_gain = 1.0;
+    plant_alpha = 0.8;
+    plant_dark = 0.0;
+    lms_mu = 10;
+    lms_scale = 4096;
+    lms_offset = 0;
+    lms_delay = 0;
+    lms_align = light_alignment(lms_delay);
+    $display("%t convergence run: C %0d, D %0d from the calibration, mu %0d, MON_SCALE %0d, pole %0.2f",
+             $realtime, lms_delay, lms_align, lms_mu, lms_scale, 1.0 - plant_alpha);
+    if (break_align != 0) begin
+      lms_align += break_align;
+      $display("%t planted fault break_align: D set to %0d, %0d samples off its calibration", $realtime, lms_align, break_align);
+    end
+    reg_write(REG_LMS_CTRL, lms_mu | (lms_offset << 16));
+    reg_write(REG_LMS_ALIGN, lms_delay | (lms_align << 16));
+    reg_write(REG_MON_SCALE, lms_scale);
+    rx_restart();
+
+    // The engine stays enabled. The shot that takes a committed set never arms, so every pass
+    // comes from the shot after it.
+    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b1));
+    for (int p = 0; p < converge_passes; p++) begin
+      capture_trigger(index);
+      wait_quiet(20000.0, "convergence capture shot");
+      lms_expect_pass(p, index, $sformatf("convergence pass %0d", p + 1), result);
+      reg_read(REG_LMS_ERROR, value);
+      if (p == 0)
+        first_error = value;
+      last_error = value;
+      commit_shot(result, $sformatf("commit of convergence pass %0d", p + 1));
+    end
+    write_control(control_word(1'b1, 0, 1'b0, 1'b0, 1'b0));
+
+    // expected taps from the plant
+    ratio = 16.0 / (plant_gain * real'(lms_scale) / 256.0);
+    for (int k = 0; k < 12; k++)
+      expected[k] = 0;
+    expected[0] = int'(1024.0 * ratio / plant_alpha);
+    expected[1] = -int'(1024.0 * ratio * (1.0 - plant_alpha) / plant_alpha);
+    read_taps(ACTIVE_BASE, taps);
+    $display("%t convergence: LMS_ERROR %0d after pass 1, %0d after pass %0d, %0.1f times lower", $realtime,
+             first_error, last_error, converge_passes, real'(first_error) / real'((last_error > 0) ? last_error : 1));
+    $display("%t convergence: taps%s, expected%s", $realtime, taps_text(taps), taps_text(expected));
+    check(last_error * 16 <= first_error,
+          $sformatf("lms_converge: LMS_ERROR fell from %0d to %0d over %0d passes, less than 16 times",
+                    first_error, last_error, converge_passes));
+    for (int k = 0; k < fir_taps; k++)
+      check(taps[k] >= expected[k] - 16 && taps[k] <= expected[k] + 16,
+            $sformatf("lms_converge: tap %0d is %0d after %0d passes, expected %0d +- 16", k, taps[k], converge_passes, expected[k]));
+
+    plant_linear = 1'b0;
+    plant_alpha = saved_alpha;
+    plant_dark = saved_dark;
+    rx_expect_clean("lms_converge");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // bias loop: holds the peak of the transfer, dark monitor then light (R5), clamp
 
   task automatic bias_shots(input int count, input real spacing_ns);
@@ -3316,6 +3437,8 @@
     void'($value$plusargs("break_timeout=%s", break_timeout));
     void'($value$plusargs("break_stuck_ack=%s", break_stuck_ack));
     void'($value$plusargs("break_light_wait=%s", break_light_wait));
+    void'($value$plusargs("break_align=%d", break_align));
+    void'($value$plusargs("converge_passes=%d", converge_passes));
     void'($urandom(seed));
 
     // +light_record: the design starts the record from the light, not from the arm
@@ -3368,6 +3491,7 @@
       "min_resets": test_min_resets();
       "commit": test_commit();
       "lms": test_lms();
+      "lms_converge": test_lms_converge();
       "bias": test_bias();
       "bank_write": test_bank_write();
       "lanes": test_lanes();
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -395,3 +395,57 @@
         self.assertAlmostEqual(model.alignment_gain(10e6, [10.0]), 0.98, delta=0.005)
         self.assertAlmostEqual(model.alignment_gain(25e6, [10.0]), 0.90, delta=0.005)
         self.assertAlmostEqual(model.alignment_gain(50e6, [10.0]), 0.64, delta=0.005)
+
+
+class LmsConvergenceTest(unittest.TestCase):
+    # The chip bench's convergence run: identity table on two segments, a PRBS shape between them,
+    # and a linear plant with one pole at 0.2, which the taps 1280 and -256 undo exactly.
+    LOW = 80 * 128
+    HIGH = 400 * 128
+    LAG = 2
+
+    def shape(self):
+        state = 0x5A5
+        samples = []
+        for n in range(model.SHOT_SAMPLES):
+            feedback = ((state >> 10) ^ (state >> 8)) & 1
+            state = ((state << 1) | feedback) & 0x7FF
+            samples.append((self.HIGH if feedback else self.LOW) + (n * 37) % 128)
+        return samples
+
+    def plant(self, codes):
+        # one pole, monitor at the DAC's scale, rounded as the bench's ADC rounds
+        for code in codes:
+            self.level += 0.8 * (code - self.level)
+            self.monitor.append(min(4095, int(math.floor(self.level + 0.5))))
+
+    def passes(self, count, align):
+        lintab = [model.pack_table_entry(128 * j, 128) for j in range(model.TABLE_ENTRIES)]
+        datapath = model.Datapath(lintab, [model.pack_bank(self.shape())] * 4)
+        datapath.idle_level = (self.LOW + self.HIGH) // 2
+        self.level = 0.0
+        self.monitor = []
+        self.plant(datapath.idle(64).code)
+        results = []
+        for _ in range(count):
+            start = len(self.monitor) - self.LAG
+            shot = datapath.shot(0)
+            self.plant(shot.code + datapath.idle(64).code)
+            record = self.monitor[start:start + model.SHOT_SAMPLES]
+            result = model.lms_pass(shot.s[:512], shot.x[:512], record, align, 4096, 10, datapath.fir.active)
+            datapath.fir.engine_write(result.taps)
+            results.append(result)
+
+            # the shot that takes the new set
+            self.plant(datapath.shot(0).code + datapath.idle(64).code)
+        return results
+
+    def test_converges_with_calibrated_alignment(self):
+        results = self.passes(60, self.LAG)
+        self.assertGreater(results[0].lms_error, 16 * results[-1].lms_error)
+        for tap, expected in zip(results[-1].taps, [1280, -256, 0, 0, 0, 0]):
+            self.assertLessEqual(abs(tap - expected), 16)
+
+    def test_alignment_several_samples_off_does_not_converge(self):
+        results = self.passes(20, self.LAG + 5)
+        self.assertGreater(results[-1].lms_error, results[0].lms_error // 2)
