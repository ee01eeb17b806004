--- a/rtl/katsura_siso.sv
+++ b/rtl/katsura_siso.sv
@@ -75,6 +75,7 @@
   logic [15:0] tap1;
   logic [63:0] energy;
   logic [SCALE_BITS-1:0] scale;
+  logic [CLAMP_BITS-1:0] clamp;
   logic status_valid;
   logic [INDEX_BITS-1:0] status_count;
   logic [4:0] status_flags;
@@ -156,6 +157,7 @@
     .tap1(tap1),
     .energy(energy),
     .scale(scale),
+    .clamp(clamp),
     .status_valid(status_valid),
     .status_count(status_count),
     .status_flags(status_flags)
@@ -184,6 +186,7 @@
         .cfg_tap1(tap1),
         .cfg_energy(energy),
         .cfg_scale(scale),
+        .cfg_clamp(clamp),
         .out_valid(lane_valid[e]),
         .out_llr(lane_llr[LANE_LLR_BITS*e +: LANE_LLR_BITS]),
         .out_index(lane_index[INDEX_BITS*e +: INDEX_BITS]),
--- a/rtl/siso_combine.sv
+++ b/rtl/siso_combine.sv
@@ -13,8 +13,9 @@
   input  logic [TAG_BITS-1:0] in_tag,
   input  logic [63:0] energy,
   input  logic [7:0] scale,
+  input  logic [4:0] clamp,
   output logic out_valid,
-  output logic [17:0] out_llr,
+  output logic [17:0] out_clamped_llr,
   output logic [TAG_BITS-1:0] out_tag
 );
 
@@ -203,6 +204,7 @@
   value_t gap [1:3];
   logic [GAP_BITS-2:0] chosen_gap [3];
   logic saturate [3];
+  logic unopposed [3];
   logic negative [3];
   logic scale_zero;
 
@@ -226,12 +228,14 @@
       end
       chosen_gap[i] = chosen[GAP_BITS-2:0];
       saturate[i] = !found || (chosen[GAP_BITS-1] && !scale_zero);
+      unopposed[i] = !found;
       negative[i] = stage3_list[0][i];
     end
   end
 
   logic [GAP_BITS-2:0] stage4_gap [3];
   logic stage4_saturate [3];
+  logic stage4_unopposed [3];
   logic stage4_negative [3];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -239,17 +243,21 @@
       for (int i = 0; i < 3; i++) begin
         stage4_gap[i] <= '0;
         stage4_saturate[i] <= 1'b0;
+        stage4_unopposed[i] <= 1'b0;
         stage4_negative[i] <= 1'b0;
       end
     end else begin
       stage4_gap <= chosen_gap;
       stage4_saturate <= saturate;
+      stage4_unopposed <= unopposed;
       stage4_negative <= negative;
     end
   end
 
   // Stage 5: scale and clamp
   logic [LANE_LLR_BITS-1:0] llr;
+  logic [LANE_LLR_BITS-1:0] out_llr;
+  logic stage5_unopposed [3];
 
   always_comb begin
     for (int i = 0; i < 3; i++) begin
@@ -271,4 +279,26 @@
       out_llr <= llr;
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int i = 0; i < 3; i++) begin
+        stage5_unopposed[i] <= 1'b0;
+      end
+    end else begin
+      stage5_unopposed <= stage4_unopposed;
+    end
+  end
+
+  // Give unopposed bits the configured magnitude
+  // The registered LLR of an unopposed bit is +/-31, so its top bit is the sign.
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      logic [LLR_BITS-1:0] registered;
+      logic [LLR_BITS-1:0] clamped;
+      registered = out_llr[LLR_BITS*i +: LLR_BITS];
+      clamped = registered[LLR_BITS-1] ? -{1'b0, clamp} : {1'b0, clamp};
+      out_clamped_llr[LLR_BITS*i +: LLR_BITS] = stage5_unopposed[i] ? clamped : registered;
+    end
+  end
+
 endmodule
--- a/rtl/siso_config.sv
+++ b/rtl/siso_config.sv
@@ -22,6 +22,7 @@
   output logic [15:0] tap1,
   output logic [63:0] energy,
   output logic [SCALE_BITS-1:0] scale,
+  output logic [CLAMP_BITS-1:0] clamp,
 
   // Status word
   output logic status_valid,
@@ -29,7 +30,7 @@
   output logic [4:0] status_flags
 );
 
-  localparam int REGISTERS = 6;
+  localparam int REGISTERS = 7;
 
   logic [INDEX_BITS-1:0] staged_length;
   logic [15:0] staged_tap0;
@@ -37,6 +38,7 @@
   logic [31:0] staged_energy_low;
   logic [31:0] staged_energy_high;
   logic [SCALE_BITS-1:0] staged_scale;
+  logic [CLAMP_BITS-1:0] staged_clamp;
   logic [REGISTERS-1:0] written;
   logic unknown;
   logic pending;
@@ -57,6 +59,7 @@
       staged_energy_low <= '0;
       staged_energy_high <= '0;
       staged_scale <= '0;
+      staged_clamp <= '0;
     end else if (write) begin
       case (address)
         REG_FRAME_LENGTH: staged_length <= value[INDEX_BITS-1:0];
@@ -65,6 +68,7 @@
         REG_ENERGY_LOW: staged_energy_low <= value;
         REG_ENERGY_HIGH: staged_energy_high <= value;
         REG_LLR_SCALE: staged_scale <= value[SCALE_BITS-1:0];
+        REG_LLR_CLAMP: staged_clamp <= value[CLAMP_BITS-1:0];
         default: ;
       endcase
     end
@@ -86,6 +90,7 @@
         REG_ENERGY_LOW: written[3] <= 1'b1;
         REG_ENERGY_HIGH: written[4] <= 1'b1;
         REG_LLR_SCALE: written[5] <= 1'b1;
+        REG_LLR_CLAMP: written[6] <= 1'b1;
         default: unknown <= 1'b1;
       endcase
     end
@@ -115,6 +120,7 @@
       tap1 <= RESET_TAP1;
       energy <= RESET_ENERGY;
       scale <= RESET_LLR_SCALE;
+      clamp <= RESET_LLR_CLAMP;
     end else if (apply) begin
       if (written[0] && length_good) begin
         frame_length <= staged_length;
@@ -134,6 +140,9 @@
       if (written[5]) begin
         scale <= staged_scale;
       end
+      if (written[6]) begin
+        clamp <= staged_clamp;
+      end
     end
   end
 
--- a/rtl/siso_engine.sv
+++ b/rtl/siso_engine.sv
@@ -23,6 +23,7 @@
   input  logic [15:0] cfg_tap1,
   input  logic [8*ENERGY_BITS-1:0] cfg_energy,
   input  logic [SCALE_BITS-1:0] cfg_scale,
+  input  logic [CLAMP_BITS-1:0] cfg_clamp,
   output logic out_valid,
   output logic [LANE_LLR_BITS-1:0] out_llr,
   output logic [INDEX_BITS-1:0] out_index,
@@ -477,8 +478,9 @@
     .in_tag(backward_label),
     .energy(energy),
     .scale(scale),
+    .clamp(cfg_clamp),
     .out_valid(combine_valid),
-    .out_llr(combine_llr),
+    .out_clamped_llr(combine_llr),
     .out_tag(combine_label)
   );
 
--- a/rtl/siso_pkg.sv
+++ b/rtl/siso_pkg.sv
@@ -30,6 +30,7 @@
   parameter int ENERGY_BITS = 8;
   parameter int SCALE_BITS = 8;
   parameter int LLR_MAX = 31;
+  parameter int CLAMP_BITS = 5;
 
   // Input tags
   parameter logic [1:0] TAG_DATA = 2'd0;
@@ -44,6 +45,7 @@
   parameter logic [7:0] REG_ENERGY_LOW = 8'h03;
   parameter logic [7:0] REG_ENERGY_HIGH = 8'h04;
   parameter logic [7:0] REG_LLR_SCALE = 8'h05;
+  parameter logic [7:0] REG_LLR_CLAMP = 8'h06;
 
   // Configuration reset values
   parameter logic [14:0] RESET_FRAME_LENGTH = 15'd21600;
@@ -51,6 +53,7 @@
   parameter logic [15:0] RESET_TAP1 = 16'h0000;
   parameter logic [63:0] RESET_ENERGY = 64'h0;
   parameter logic [7:0] RESET_LLR_SCALE = 8'd8;
+  parameter logic [CLAMP_BITS-1:0] RESET_LLR_CLAMP = 5'd31;
 
   // Memory sizes
   parameter int RING_WORDS = 256;
