diff --git a/model/tracklet_model.py b/model/tracklet_model.py
index 3bc6401..1e82d1d 100644
--- a/model/tracklet_model.py
+++ b/model/tracklet_model.py
@@ -23,6 +23,7 @@ BOUNDARY_MASK = (1 << BOUNDARY_CHIPS) - 1
 
 CONFIG_ENABLE = 1 << 31
 CLASS_MASK_BITS = 0xF
+CONFIG_SOURCE = 1 << 4
 THRESHOLD_MASK = 0x3FF
 PRESCALE_MASK = 0xFFFF
 RATE_MASK = 0xFFFFFFFF
@@ -233,9 +234,13 @@ class TriggerRegisters:
     def class_mask(self):
         return self.config & CLASS_MASK_BITS
 
+    @property
+    def inner_source(self):
+        return bool(self.config & CONFIG_SOURCE)
+
     def words(self):
         return (
-            self.config & (CONFIG_ENABLE | CLASS_MASK_BITS),
+            self.config & (CONFIG_ENABLE | CONFIG_SOURCE | CLASS_MASK_BITS),
             self.low & THRESHOLD_MASK,
             self.high & THRESHOLD_MASK,
             self.prescale & PRESCALE_MASK,
@@ -355,7 +360,8 @@ def run_samples(map_sets, triggers, samples, sample_sets, window_columns=WINDOW_
         candidate = 0
         fire = 0
         for number, unit in enumerate(units):
-            total = trigger_sum(mult, unit.registers.class_mask)
+            counts = inner if unit.registers.inner_source else mult
+            total = trigger_sum(counts, unit.registers.class_mask)
             is_candidate_now, fires = unit.decide(total)
             sums.append(total)
             candidate |= int(is_candidate_now) << number
diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index b675acd..7a03c9b 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -22,6 +22,7 @@ module control_registers #(
   output logic [3:0]       map_set,
   output logic [7:0]       trigger_enable,
   output logic [7:0][3:0]  trigger_mask,
+  output logic [7:0]       trigger_source,
   output logic [7:0][9:0]  trigger_low,
   output logic [7:0][9:0]  trigger_high,
   output logic [7:0][15:0] trigger_prescale,
@@ -178,6 +179,7 @@ module control_registers #(
     logic        prescale_clock;
     logic        enable_held;
     logic [3:0]  mask_held;
+    logic        source_held;
     logic [9:0]  low_held;
     logic [9:0]  high_held;
     logic [15:0] prescale_held;
@@ -215,6 +217,7 @@ module control_registers #(
 
     assign trigger_enable[t]   = enable_held;
     assign trigger_mask[t]     = mask_held;
+    assign trigger_source[t]   = source_held;
     assign trigger_low[t]      = low_held;
     assign trigger_high[t]     = high_held;
     assign trigger_prescale[t] = prescale_held;
@@ -223,9 +226,11 @@ module control_registers #(
       if (!core_arst_n) begin
         enable_held <= 1'b0;
         mask_held   <= 4'd0;
+        source_held <= 1'b0;
       end else begin
         enable_held <= request_wdata[31];
         mask_held   <= request_wdata[3:0];
+        source_held <= request_wdata[4];
       end
     end
 
@@ -269,7 +274,7 @@ module control_registers #(
 
   always_comb begin
     case (trigger_field)
-      3'd0: trigger_data = {trigger_enable[trigger_index], 27'd0, trigger_mask[trigger_index]};
+      3'd0: trigger_data = {trigger_enable[trigger_index], 26'd0, trigger_source[trigger_index], trigger_mask[trigger_index]};
       3'd1: trigger_data = {22'd0, trigger_low[trigger_index]};
       3'd2: trigger_data = {22'd0, trigger_high[trigger_index]};
       3'd3: trigger_data = {16'd0, trigger_prescale[trigger_index]};
diff --git a/rtl/multiplicity.sv b/rtl/multiplicity.sv
index cbf9197..bf7254b 100644
--- a/rtl/multiplicity.sv
+++ b/rtl/multiplicity.sv
@@ -8,7 +8,8 @@ module multiplicity (
   input  logic [3:0][7:0]      outer_interior,
   input  logic [1:0][3:0][4:0] boundary_count,
   output logic                 multiplicity_valid,
-  output logic [3:0][7:0]      multiplicity
+  output logic [3:0][7:0]      multiplicity,
+  output logic [3:0][7:0]      inner_held
 );
 
   logic [3:0][8:0] outer_total;
@@ -38,6 +39,7 @@ module multiplicity (
 
   always_ff @(posedge multiplicity_clock) begin
     multiplicity <= smaller;
+    inner_held   <= inner_total;
   end
 
 endmodule
diff --git a/rtl/tracklet_trigger.sv b/rtl/tracklet_trigger.sv
index 7844b40..9645932 100644
--- a/rtl/tracklet_trigger.sv
+++ b/rtl/tracklet_trigger.sv
@@ -78,10 +78,12 @@ module tracklet_trigger (
   logic [1:0][3:0][4:0] boundary_count;
   logic                 multiplicity_valid;
   logic [3:0][7:0]      multiplicity;
+  logic [3:0][7:0]      inner_held;
   logic                 compare_valid;
   logic [7:0]           fire;
   logic [7:0]           trigger_enable;
   logic [7:0][3:0]      trigger_mask;
+  logic [7:0]           trigger_source;
   logic [7:0][9:0]      trigger_low;
   logic [7:0][9:0]      trigger_high;
   logic [7:0][15:0]     trigger_prescale;
@@ -414,7 +416,8 @@ module tracklet_trigger (
     .outer_interior    (outer_interior),
     .boundary_count    (boundary_count),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity)
+    .multiplicity      (multiplicity),
+    .inner_held        (inner_held)
   );
 
   // triggers
@@ -425,8 +428,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[0]),
     .mask              (trigger_mask[0]),
+    .source            (trigger_source[0]),
     .low               (trigger_low[0]),
     .high              (trigger_high[0]),
     .prescale          (trigger_prescale[0]),
@@ -442,8 +447,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[1]),
     .mask              (trigger_mask[1]),
+    .source            (trigger_source[1]),
     .low               (trigger_low[1]),
     .high              (trigger_high[1]),
     .prescale          (trigger_prescale[1]),
@@ -459,8 +466,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[2]),
     .mask              (trigger_mask[2]),
+    .source            (trigger_source[2]),
     .low               (trigger_low[2]),
     .high              (trigger_high[2]),
     .prescale          (trigger_prescale[2]),
@@ -476,8 +485,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[3]),
     .mask              (trigger_mask[3]),
+    .source            (trigger_source[3]),
     .low               (trigger_low[3]),
     .high              (trigger_high[3]),
     .prescale          (trigger_prescale[3]),
@@ -493,8 +504,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[4]),
     .mask              (trigger_mask[4]),
+    .source            (trigger_source[4]),
     .low               (trigger_low[4]),
     .high              (trigger_high[4]),
     .prescale          (trigger_prescale[4]),
@@ -510,8 +523,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[5]),
     .mask              (trigger_mask[5]),
+    .source            (trigger_source[5]),
     .low               (trigger_low[5]),
     .high              (trigger_high[5]),
     .prescale          (trigger_prescale[5]),
@@ -527,8 +542,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[6]),
     .mask              (trigger_mask[6]),
+    .source            (trigger_source[6]),
     .low               (trigger_low[6]),
     .high              (trigger_high[6]),
     .prescale          (trigger_prescale[6]),
@@ -544,8 +561,10 @@ module tracklet_trigger (
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
     .multiplicity      (multiplicity),
+    .inner_held        (inner_held),
     .enable            (trigger_enable[7]),
     .mask              (trigger_mask[7]),
+    .source            (trigger_source[7]),
     .low               (trigger_low[7]),
     .high              (trigger_high[7]),
     .prescale          (trigger_prescale[7]),
@@ -592,6 +611,7 @@ module tracklet_trigger (
     .map_set         (map_set),
     .trigger_enable  (trigger_enable),
     .trigger_mask    (trigger_mask),
+    .trigger_source  (trigger_source),
     .trigger_low     (trigger_low),
     .trigger_high    (trigger_high),
     .trigger_prescale(trigger_prescale),
diff --git a/rtl/trigger_unit.sv b/rtl/trigger_unit.sv
index 962a806..fe5067c 100644
--- a/rtl/trigger_unit.sv
+++ b/rtl/trigger_unit.sv
@@ -4,8 +4,10 @@ module trigger_unit (
   input  logic            scan_en,
   input  logic            multiplicity_valid,
   input  logic [3:0][7:0] multiplicity,
+  input  logic [3:0][7:0] inner_held,
   input  logic            enable,
   input  logic [3:0]      mask,
+  input  logic            source,
   input  logic [9:0]      low,
   input  logic [9:0]      high,
   input  logic [15:0]     prescale,
@@ -15,6 +17,7 @@ module trigger_unit (
   output logic [31:0]     rate
 );
 
+  logic [3:0][7:0]    count;
   logic [3:0][7:0]    term;
   logic signed [11:0] low_margin;
   logic signed [11:0] high_margin;
@@ -23,9 +26,10 @@ module trigger_unit (
   logic               prescale_clock;
   logic               rate_clock;
 
-  // masked sum against both thresholds
+  // masked sum of the chosen count against both thresholds
   for (genvar c = 0; c < 4; c++) begin : gen_term
-    assign term[c] = mask[c] ? multiplicity[c] : 8'd0;
+    assign count[c] = source ? inner_held[c] : multiplicity[c];
+    assign term[c]  = mask[c] ? count[c] : 8'd0;
   end
 
   assign low_margin  = {4'd0, term[0]} + {4'd0, term[1]} + {4'd0, term[2]} + {4'd0, term[3]} - {2'd0, low};
