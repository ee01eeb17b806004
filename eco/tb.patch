--- a/tb/katsura_siso_tb.sv
+++ b/tb/katsura_siso_tb.sv
@@ -17,6 +17,10 @@
   localparam int FRAMES_5400 = 24;
   localparam int FRAMES_768 = 160;
   localparam int HEAD_PAUSE = 400;
+  localparam int CLAMP_BEATS = 804;
+  localparam int CLAMP_FRAMES = 4;
+  localparam int CLAMP_SYMBOLS = 792;
+  localparam int CLAMP_SETTLE = 4;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET, RUN_TEST_IDLE,
@@ -132,6 +136,10 @@
     end
   end
 
+  // Cycles of the last status word and of the last LLR, for the clamp check
+  int last_status_cycle = -100;
+  int last_llr_cycle = -100;
+
   function automatic bit monitor();
     bit active = 0;
 
@@ -166,6 +174,14 @@
         fail($sformatf("status word with out_valid %b", out_valid));
       board.status_value(out_llr[17:0], int'(out_index[14:0]), int'(out_frame[2:0]));
       active = 1;
+
+      // Keep LLRs four cycles clear of an applied configuration
+      // The constraints time the clamp into the combines over four cycles.
+      // That holds because a packet is applied, and its status word sent, only
+      // with every engine drained.
+      if (cycle - last_llr_cycle < CLAMP_SETTLE)
+        fail($sformatf("status word %0d cycles after an LLR", cycle - last_llr_cycle));
+      last_status_cycle = cycle;
     end else if (out_status !== 1'b0) begin
       fail("out_status is unknown");
     end
@@ -177,6 +193,9 @@
         if (!(e == 0 && out_status === 1'b1)) begin
           board.lane_value(e, llr, int'(index), int'(number), cycle);
           active = 1;
+          if (cycle - last_status_cycle < CLAMP_SETTLE)
+            fail($sformatf("LLR on lane %0d %0d cycles after a status word", e, cycle - last_status_cycle));
+          last_llr_cycle = cycle;
         end
       end else if (out_valid[e] !== 1'b0) begin
         fail($sformatf("out_valid of lane %0d is unknown", e));
@@ -970,7 +989,7 @@
 
     // Unknown addresses
     $display("cycle %0d: unknown addresses", cycle);
-    push_register(8'h06, stimulus.next(), 32, 0);
+    push_register(8'h07, stimulus.next(), 32, 0);
     push_register(8'hA5, stimulus.next(), 32, 0);
     push_config(channel.settings(15'd512, 8'd30));
     push_frame(512);
@@ -1014,6 +1033,7 @@
     settings.tap1 = registers[2][15:0];
     settings.energy = {registers[4], registers[3]};
     settings.scale = registers[5][7:0];
+    settings.clamp = RESET_LLR_CLAMP;
     foreach (words[k])
       symbols.push_back(words[k]);
     if (settings.length != 15'd792)
@@ -1038,6 +1058,78 @@
     push_symbols(symbols, 1);
   endtask
 
+  // Run the reference model's stream, one frame at each clamp, and compare
+  // every LLR and status word with the model's. The arrays are one entry
+  // longer than the files and start at all ones, which no line can give, so
+  // a file of the wrong length is caught.
+  task automatic test_clamp();
+    logic [67:0] beats[CLAMP_BEATS + 1];
+    logic [19:0] model_llrs[CLAMP_FRAMES * CLAMP_SYMBOLS + 1];
+    logic [23:0] model_status[CLAMP_FRAMES + 1];
+    int mismatches = 0;
+
+    // Read the vectors
+    foreach (beats[i])
+      beats[i] = '1;
+    foreach (model_llrs[i])
+      model_llrs[i] = '1;
+    foreach (model_status[i])
+      model_status[i] = '1;
+    $readmemh("tests/cases/clamp_stream.hex", beats);
+    $readmemh("tests/cases/clamp_llrs.hex", model_llrs);
+    $readmemh("tests/cases/clamp_status.hex", model_status);
+    if (beats[CLAMP_BEATS - 1] === '1 || beats[CLAMP_BEATS] !== '1
+        || model_llrs[CLAMP_FRAMES * CLAMP_SYMBOLS - 1] === '1 || model_llrs[CLAMP_FRAMES * CLAMP_SYMBOLS] !== '1
+        || model_status[CLAMP_FRAMES - 1] === '1 || model_status[CLAMP_FRAMES] !== '1) begin
+      fail("the clamp vectors in tests/cases are not of the expected length");
+      return;
+    end
+
+    // Send the stream
+    $display("cycle %0d: %0d beats, one %0d-symbol frame at each clamp", cycle, CLAMP_BEATS, CLAMP_SYMBOLS);
+    board.keep_history = 1;
+    for (int i = 0; i < CLAMP_BEATS; i++)
+      push_beat(beats[i][65:64], beats[i][63:0]);
+    wait_drained();
+
+    // Compare the LLRs
+    if (board.history.size() != CLAMP_FRAMES)
+      fail($sformatf("%0d frames in the clamp stream, expected %0d", board.history.size(), CLAMP_FRAMES));
+    foreach (board.history[f]) begin
+      FrameRecord record = board.history[f];
+      int differ = 0;
+      int clamped = 0;
+      for (int k = 0; k < CLAMP_SYMBOLS; k++) begin
+        logic [17:0] expected = model_llrs[CLAMP_SYMBOLS * f + k][17:0];
+        if (k >= record.length() || !record.seen[k] || record.got[k] !== expected) begin
+          differ++;
+          if (differ <= 5)
+            fail($sformatf("%s symbol %0d: LLR %05h, reference model %05h", record.name(), k,
+                           k < record.length() ? record.got[k] : 18'h0, expected));
+        end
+        for (int i = 0; i < 3; i++) begin
+          int llr = int'($signed(expected[6 * i +: 6]));
+          clamped += (llr == int'(record.settings.clamp) || llr == -int'(record.settings.clamp));
+        end
+      end
+      $display("  %s at clamp %0d: %0d of %0d symbols differ from the reference model, %0d LLRs at +-%0d",
+               record.name(), record.settings.clamp, differ, CLAMP_SYMBOLS, clamped, record.settings.clamp);
+      mismatches += differ;
+    end
+
+    // Compare the status words
+    if (board.status_log.size() != CLAMP_FRAMES)
+      fail($sformatf("%0d status words, expected %0d", board.status_log.size(), CLAMP_FRAMES));
+    foreach (board.status_log[i])
+      if (i < CLAMP_FRAMES && board.status_log[i] !== model_status[i][19:0]) begin
+        fail($sformatf("status word %0d: count %0d flags %05b, reference model count %0d flags %05b", i,
+                       board.status_log[i].count, board.status_log[i].flags, model_status[i][19:5],
+                       model_status[i][4:0]));
+        mismatches++;
+      end
+    $display("clamp stream against the reference model: %0d symbols or status words differ", mismatches);
+  endtask
+
   task automatic test_review();
     channel = new(0.9, 0.1, 0.4, -0.3, 40.0, 5.0);
 
@@ -1115,6 +1207,7 @@
       "small": cycle_budget = 60000;
       "vectors": cycle_budget = 10000;
       "review": cycle_budget = 70000;
+      "clamp": cycle_budget = 10000;
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
@@ -1154,6 +1247,7 @@
       "small": test_small();
       "vectors": test_vectors();
       "review": test_review();
+      "clamp": test_clamp();
       default: ;
     endcase
     finish_run();
--- a/tb/siso_tb_pkg.sv
+++ b/tb/siso_tb_pkg.sv
@@ -10,6 +10,7 @@
     logic [15:0] tap1;
     logic [63:0] energy;
     logic [7:0] scale;
+    logic [CLAMP_BITS-1:0] clamp;
   } config_t;
 
   typedef struct packed {
@@ -53,6 +54,7 @@
     settings.tap1 = RESET_TAP1;
     settings.energy = RESET_ENERGY;
     settings.scale = RESET_LLR_SCALE;
+    settings.clamp = RESET_LLR_CLAMP;
     return settings;
   endfunction
 
@@ -135,7 +137,7 @@
   endfunction
 
   function automatic logic [17:0] combine(input int alpha[8], input int gamma[64], input int beta[8],
-                                          input logic [7:0] scale);
+                                          input logic [7:0] scale, input logic [CLAMP_BITS-1:0] clamp);
     int alpha_norm[8];
     int beta_norm[8];
     int kept_sum[4];
@@ -166,10 +168,10 @@
       end
     end
 
-    // Give each bit the gap to the first disagreeing entry
+    // Give each bit the gap to the first disagreeing entry, or the clamp
     for (int i = 0; i < 3; i++) begin
       int bit_value = (gray(kept_state[0]) >> i) & 1;
-      int magnitude = LLR_MAX;
+      int magnitude = int'(clamp);
       int llr;
       for (int j = 1; j < 4; j++) begin
         if (((gray(kept_state[j]) >> i) & 1) != bit_value) begin
@@ -236,7 +238,7 @@
           gamma[n] = gammas[64 * k + n];
         for (int s = 0; s < 8; s++)
           alpha[s] = alphas[8 * k + s];
-        llrs[first + k] = combine(alpha, gamma, metric, settings.scale);
+        llrs[first + k] = combine(alpha, gamma, metric, settings.scale, settings.clamp);
         backward_step(metric, gamma, next_metric);
         metric = next_metric;
       end
@@ -324,6 +326,7 @@
         result.energy[8 * d +: 8] = 8'(rounded < 0 ? 0 : (rounded > 255 ? 255 : rounded));
       end
       result.scale = scale;
+      result.clamp = RESET_LLR_CLAMP;
       return result;
     endfunction
 
@@ -354,6 +357,7 @@
     result.tap1 = 16'(rng.next());
     result.energy = {rng.next(), rng.next()};
     result.scale = 8'(rng.next());
+    result.clamp = RESET_LLR_CLAMP;
     return result;
   endfunction
 
@@ -439,6 +443,9 @@
     logic [4:0] flags;
     int packets;
     status_t expected_status[$];
+    bit keep_history;
+    FrameRecord history[$];
+    status_t status_log[$];
 
     FrameRecord lane_frame[ENGINES];
     int lane_next[ENGINES];
@@ -469,6 +476,7 @@
       status_words = 0;
       frames_closed = 0;
       frames_cut = 0;
+      keep_history = 0;
     endfunction
 
     // Forget everything in flight, as rst_n does
@@ -485,6 +493,8 @@
       flags = '0;
       packets = 0;
       expected_status.delete();
+      history.delete();
+      status_log.delete();
       for (int e = 0; e < ENGINES; e++) begin
         lane_frame[e] = null;
         lane_next[e] = 0;
@@ -540,6 +550,8 @@
           record = new(frame_count, frame_count % 8, applied);
           frame_count++;
           frames.push_back(record);
+          if (keep_history)
+            history.push_back(record);
           open_frame = record;
           add_symbols(beat.data, cycle, gaps);
         end
@@ -571,6 +583,7 @@
             REG_ENERGY_LOW: staged.energy[31:0] = value;
             REG_ENERGY_HIGH: staged.energy[63:32] = value;
             REG_LLR_SCALE: staged.scale = value[7:0];
+            REG_LLR_CLAMP: staged.clamp = value[CLAMP_BITS-1:0];
             default: unknown_address = 1;
           endcase
           if (beat.tag == TAG_CONFIG_LAST) begin
@@ -698,6 +711,10 @@
 
     function void status_value(logic [17:0] llr, int index, int number);
       status_t expected;
+      status_t seen;
+      seen.count = 15'(index);
+      seen.flags = llr[4:0];
+      status_log.push_back(seen);
       if (expected_status.size() == 0) begin
         fail($sformatf("status word (count %0d, flags %05b) without a packet", index, llr[4:0]));
         return;
