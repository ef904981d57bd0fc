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
index 7844b40..a99d26c 100644
--- a/rtl/tracklet_trigger.sv
+++ b/rtl/tracklet_trigger.sv
@@ -78,10 +78,13 @@ module tracklet_trigger (
   logic [1:0][3:0][4:0] boundary_count;
   logic                 multiplicity_valid;
   logic [3:0][7:0]      multiplicity;
+  logic [3:0][7:0]      inner_held;
+  logic [7:0][3:0][7:0] trigger_count;
   logic                 compare_valid;
   logic [7:0]           fire;
   logic [7:0]           trigger_enable;
   logic [7:0][3:0]      trigger_mask;
+  logic [7:0]           trigger_source;
   logic [7:0][9:0]      trigger_low;
   logic [7:0][9:0]      trigger_high;
   logic [7:0][15:0]     trigger_prescale;
@@ -414,17 +417,21 @@ module tracklet_trigger (
     .outer_interior    (outer_interior),
     .boundary_count    (boundary_count),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity)
+    .multiplicity      (multiplicity),
+    .inner_held        (inner_held)
   );
 
-  // triggers
+  // triggers, each on the count that its source selects
+  for (genvar t = 0; t < 8; t++) begin : gen_count
+    assign trigger_count[t] = trigger_source[t] ? inner_held : multiplicity;
+  end
 
   trigger_unit u_trigger0 (
     .core_clk          (core_clk),
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[0]),
     .enable            (trigger_enable[0]),
     .mask              (trigger_mask[0]),
     .low               (trigger_low[0]),
@@ -441,7 +448,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[1]),
     .enable            (trigger_enable[1]),
     .mask              (trigger_mask[1]),
     .low               (trigger_low[1]),
@@ -458,7 +465,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[2]),
     .enable            (trigger_enable[2]),
     .mask              (trigger_mask[2]),
     .low               (trigger_low[2]),
@@ -475,7 +482,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[3]),
     .enable            (trigger_enable[3]),
     .mask              (trigger_mask[3]),
     .low               (trigger_low[3]),
@@ -492,7 +499,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[4]),
     .enable            (trigger_enable[4]),
     .mask              (trigger_mask[4]),
     .low               (trigger_low[4]),
@@ -509,7 +516,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[5]),
     .enable            (trigger_enable[5]),
     .mask              (trigger_mask[5]),
     .low               (trigger_low[5]),
@@ -526,7 +533,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[6]),
     .enable            (trigger_enable[6]),
     .mask              (trigger_mask[6]),
     .low               (trigger_low[6]),
@@ -543,7 +550,7 @@ module tracklet_trigger (
     .core_arst_n       (core_arst_n),
     .scan_en           (scan_en),
     .multiplicity_valid(multiplicity_valid),
-    .multiplicity      (multiplicity),
+    .multiplicity      (trigger_count[7]),
     .enable            (trigger_enable[7]),
     .mask              (trigger_mask[7]),
     .low               (trigger_low[7]),
@@ -592,6 +599,7 @@ module tracklet_trigger (
     .map_set         (map_set),
     .trigger_enable  (trigger_enable),
     .trigger_mask    (trigger_mask),
+    .trigger_source  (trigger_source),
     .trigger_low     (trigger_low),
     .trigger_high    (trigger_high),
     .trigger_prescale(trigger_prescale),
diff --git a/tb/tracklet_trigger_tb.sv b/tb/tracklet_trigger_tb.sv
index d58a5d7..1c1be31 100644
--- a/tb/tracklet_trigger_tb.sv
+++ b/tb/tracklet_trigger_tb.sv
@@ -24,6 +24,14 @@ module tracklet_trigger_tb;
   localparam int TRIG_PRESCALE = 12;
   localparam int TRIG_RATE = 16;
 
+  localparam logic [31:0] CONFIG_BITS = 32'h8000_001F;
+  localparam int SOURCE_BIT = 4;
+
+  // class counts of an expected record
+  localparam int COUNT_MULT = 0;
+  localparam int COUNT_INNER = 1;
+  localparam int COUNT_OUTER = 2;
+
   localparam int PAUSED = 0;
   localparam int STARTING = 1;
   localparam int RUNNING = 2;
@@ -311,6 +319,7 @@ module tracklet_trigger_tb;
   int          prescale_count [8];
   longint      rate_expected [8];
   bit          rate_exact [8];
+  int          source_clears = 0;
   longint      sample_count_expected = 0;
   longint      frame_errors_expected = 0;
   bit          config_from_file = 1'b0;
@@ -415,16 +424,40 @@ module tracklet_trigger_tb;
   longint    launch_of_start [longint];
   longint    start_edges [$];
 
+  // decisions met by a flagged source write, with the mixes refuted (new source over the old mask, old
+  // source over the new mask) and the outcomes taken (old, new)
+  int        mixes_refuted [2] = '{0, 0};
+  int        outcomes_taken [2] = '{0, 0};
+  int        meetings_judged = 0;
+
+  function automatic int class_count(input logic [127:0] record, input int c, input int kind);
+    case (kind)
+      COUNT_INNER: return int'(record[48 + 8 * c +: 8]);
+      COUNT_OUTER: return int'(record[12 * c +: 12]);
+      default: return int'(record[80 + 8 * c +: 8]);
+    endcase
+  endfunction
+
+  function automatic int sum_of(input logic [127:0] record, input logic [3:0] mask, input int kind = COUNT_MULT);
+    int sum;
+    sum = 0;
+    for (int c = 0; c < 4; c++)
+      if (mask[c])
+        sum += class_count(record, c, kind);
+    return sum;
+  endfunction
+
+  // source 1 sums inner_c, source 0 mult_c
+  function automatic bit candidate_with(input logic [127:0] record, input logic [31:0] config_word, input int low, input int high);
+    int sum;
+    sum = sum_of(record, config_word[3:0], config_word[SOURCE_BIT] ? COUNT_INNER : COUNT_MULT);
+    return config_word[31] && sum >= low && sum <= high;
+  endfunction
+
   function automatic logic [7:0] candidates_of(input logic [127:0] record);
     logic [7:0] result;
-    for (int t = 0; t < 8; t++) begin
-      int sum;
-      sum = 0;
-      for (int c = 0; c < 4; c++)
-        if (trig_config[t][c])
-          sum += int'(record[80 + 8 * c +: 8]);
-      result[t] = trig_config[t][31] && sum >= int'(trig_low[t][9:0]) && sum <= int'(trig_high[t][9:0]);
-    end
+    for (int t = 0; t < 8; t++)
+      result[t] = candidate_with(record, trig_config[t], int'(trig_low[t][9:0]), int'(trig_high[t][9:0]));
     return result;
   endfunction
 
@@ -452,6 +485,10 @@ module tracklet_trigger_tb;
     logic [127:0] record;
     logic [7:0]  candidates;
     logic [7:0]  fire;
+    int          meeting;
+    int          target;
+    logic [31:0] config_old;
+    logic [31:0] config_new;
 
     if (policy_at(sample.start_edge) == NEVER)
       fail($sformatf("decision at edge %0d for sample %0d, whose frame_start (edge %0d) cannot be accepted",
@@ -465,10 +502,24 @@ module tracklet_trigger_tb;
     // the compare at edge 17 reads the values before it, the prescaler at edge 18 likewise
     sets_of(sample.start_edge, used, other);
     record = expected[used][sample.index];
+
+    // a configuration write performed at the compare edge or the one before may be seen or not
+    meeting = -1;
+    foreach (pending_writes[i])
+      if (pending_writes[i].either && pending_writes[i].edge_index >= launch - 2 && pending_writes[i].edge_index <= launch - 1)
+        meeting = i;
+    if (meeting >= 0) begin
+      target = int'(pending_writes[meeting].address - 16'h0100) / 32;
+      config_old = trig_config[target];
+      config_new = pending_writes[meeting].data & CONFIG_BITS;
+    end
+
     apply_writes(launch - 2);
     candidates = candidates_of(record);
     apply_writes(launch - 1);
     fire = fires_of(candidates);
+    if (meeting >= 0)
+      judge_meeting(record, sample.index, launch, target, config_old, config_new, candidates, fire);
     if (config_from_file)
       check(candidates == record[127:120], $sformatf("model candidates %02h differ from thresholds applied to its mult (%02h), sample %0d",
                                                      record[127:120], candidates, sample.index));
@@ -493,6 +544,37 @@ module tracklet_trigger_tb;
     last_decision_edge = launch;
   endtask
 
+  // the decision takes the old or the new configuration whole, and with a prescale of 0 its fire is the candidate
+  task automatic judge_meeting(input logic [127:0] record, input int index, input longint launch, input int t,
+                               input logic [31:0] config_old, input logic [31:0] config_new,
+                               inout logic [7:0] candidates, inout logic [7:0] fire);
+    int low;
+    int high;
+    bit outcome_old;
+    bit outcome_new;
+    bit new_source;
+    bit new_mask;
+    low = int'(trig_low[t][9:0]);
+    high = int'(trig_high[t][9:0]);
+    outcome_old = candidate_with(record, config_old, low, high);
+    outcome_new = candidate_with(record, config_new, low, high);
+    new_source = candidate_with(record, {config_old[31:5], config_new[SOURCE_BIT], config_old[3:0]}, low, high);
+    new_mask = candidate_with(record, {config_new[31:5], config_old[SOURCE_BIT], config_new[3:0]}, low, high);
+    check(trig_prescale[t] == 0, $sformatf("trigger %0d met by a source write with prescale %0d", t, trig_prescale[t]));
+    check(trig_fire[t] == outcome_old || trig_fire[t] == outcome_new,
+          $sformatf("sample %0d decided at edge %0d, TRIG_CONFIG_%0d %08h -> %08h: fire %0d, old configuration gives %0d, new %0d",
+                    index, launch, t, config_old, config_new, trig_fire[t], outcome_old, outcome_new));
+    if (outcome_old == outcome_new) begin
+      mixes_refuted[0] += int'(new_source != outcome_old);
+      mixes_refuted[1] += int'(new_mask != outcome_old);
+    end else begin
+      outcomes_taken[trig_fire[t] == outcome_new]++;
+    end
+    candidates[t] = trig_fire[t];
+    fire[t] = trig_fire[t];
+    meetings_judged++;
+  endtask
+
   task automatic resolve_dropped(input sample_t sample);
     dropped++;
     file_fire_valid = 1'b0;
@@ -588,9 +670,11 @@ module tracklet_trigger_tb;
     longint      edge_index;
     logic [15:0] address;
     logic [31:0] data;
+    bit          either;
   } write_event_t;
 
   write_event_t pending_writes [$];
+  bit           write_either = 1'b0;
 
   function automatic bit timed_write(input logic [15:0] address);
     return address >= 16'h0100 && address < 16'h0200 || address == RATE_CLEAR;
@@ -612,7 +696,7 @@ module tracklet_trigger_tb;
   task automatic note_request(input bit write, input logic [15:0] address, input int tag, input logic [31:0] data);
     perform_edge = core_cycle + REQUEST_STAGES + 1;
     if (write && timed_write(address))
-      pending_writes.push_back('{perform_edge, address, data});
+      pending_writes.push_back('{perform_edge, address, data, write_either});
     case (tag)
       TAG_PAUSE: begin
         push_policy(perform_edge + 1, NEVER);
@@ -810,7 +894,9 @@ module tracklet_trigger_tb;
       t = (address - 16'h0100) / 32;
       case ((address - 16'h0100) % 32)
         TRIG_CONFIG: begin
-          trig_config[t] = data & 32'h8000_000F;
+          if (prescale_count[t] != 0 && (data[SOURCE_BIT] != trig_config[t][SOURCE_BIT]))
+            source_clears++;
+          trig_config[t] = data & CONFIG_BITS;
           prescale_count[t] = 0;
           config_from_file = 1'b0;
         end
@@ -1310,7 +1396,7 @@ module tracklet_trigger_tb;
     register_masks = '{32'h1, 32'hF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
     for (int t = 0; t < 8; t++) begin
       register_addresses.push_back(trig_address(t, TRIG_CONFIG));
-      register_masks.push_back(32'h8000_000F);
+      register_masks.push_back(CONFIG_BITS);
       register_addresses.push_back(trig_address(t, TRIG_LOW));
       register_masks.push_back(32'h3FF);
       register_addresses.push_back(trig_address(t, TRIG_HIGH));
@@ -2129,15 +2215,6 @@ module tracklet_trigger_tb;
   int above_high_quiet = 0;
   int clear_near_fire = 0;
 
-  function automatic int sum_of(input logic [127:0] record, input logic [3:0] mask);
-    int sum;
-    sum = 0;
-    for (int c = 0; c < 4; c++)
-      if (mask[c])
-        sum += int'(record[80 + 8 * c +: 8]);
-    return sum;
-  endfunction
-
   int trigger_edges [8][4];
   logic [3:0] edge_masks [15] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'hF, 4'h6, 4'h9, 4'h5, 4'hA, 4'h7, 4'hE, 4'hB, 4'hD};
 
@@ -2180,6 +2257,156 @@ module tracklet_trigger_tb;
     endcase
   endfunction
 
+  // window on one source's sums that tells the source from the other count where inner is above
+  // outer, and from the outer count where inner is below outer, as often as the case allows
+  task automatic source_window(input int set, input logic [3:0] mask, input bit source,
+                               output int low, output int high, output int above, output int below);
+    int own [$];
+    int other [$];
+    int outer [$];
+    int ordered [$];
+    int best;
+    best = -1;
+    low = 0;
+    high = 0;
+    above = 0;
+    below = 0;
+    foreach (expected[set][i]) begin
+      own.push_back(sum_of(expected[set][i], mask, source ? COUNT_INNER : COUNT_MULT));
+      other.push_back(sum_of(expected[set][i], mask, source ? COUNT_MULT : COUNT_INNER));
+      outer.push_back(sum_of(expected[set][i], mask, COUNT_OUTER));
+    end
+    ordered = own.unique();
+    ordered.sort();
+    foreach (ordered[a]) begin
+      for (int b = a; b < ordered.size(); b++) begin
+        int told_above;
+        int told_below;
+        int score;
+        told_above = 0;
+        told_below = 0;
+        foreach (own[i]) begin
+          bit in_own;
+          in_own = own[i] >= ordered[a] && own[i] <= ordered[b];
+          if (own[i] != other[i])
+            told_above += int'(in_own != (other[i] >= ordered[a] && other[i] <= ordered[b]));
+          else if (outer[i] > own[i])
+            told_below += int'(in_own != (outer[i] >= ordered[a] && outer[i] <= ordered[b]));
+        end
+        score = 1000 * (told_above < told_below ? told_above : told_below) + told_above + told_below;
+        if (score > best) begin
+          best = score;
+          low = ordered[a];
+          high = ordered[b];
+          above = told_above;
+          below = told_below;
+        end
+      end
+    end
+  endtask
+
+  task automatic expect_sources(input logic [7:0] sources);
+    logic [31:0] data;
+    for (int t = 0; t < 8; t++) begin
+      reg_read(trig_address(t, TRIG_CONFIG), data);
+      check(data == trig_config[t] && data[SOURCE_BIT] == sources[t],
+            $sformatf("TRIG_CONFIG_%0d reads %08h with source %0d, expected %08h with source %0d",
+                      t, data, data[SOURCE_BIT], trig_config[t], sources[t]));
+    end
+  endtask
+
+  logic [3:0] meeting_masks [8][2] = '{'{4'hF, 4'h1}, '{4'hF, 4'h2}, '{4'hF, 4'h4}, '{4'hF, 4'h8},
+                                      '{4'h3, 4'hC}, '{4'hC, 4'h3}, '{4'h5, 4'hA}, '{4'hA, 4'h5}};
+  int         meeting_picks [$];
+
+  // mult over one mask against inner over another, in one window: samples where the two
+  // configurations agree and a mix of them does not, and samples where the two disagree
+  task automatic meeting_window(input int set, output logic [31:0] configs [2], output int low, output int high);
+    int best;
+    int chosen;
+    best = -1;
+    chosen = 0;
+    low = 0;
+    high = 0;
+    for (int p = 0; p < 8; p++) begin
+      int old_sums [$];
+      int new_sums [$];
+      int inner_first [$];
+      int mult_second [$];
+      int ordered [$];
+      foreach (expected[set][i]) begin
+        old_sums.push_back(sum_of(expected[set][i], meeting_masks[p][0], COUNT_MULT));
+        new_sums.push_back(sum_of(expected[set][i], meeting_masks[p][1], COUNT_INNER));
+        inner_first.push_back(sum_of(expected[set][i], meeting_masks[p][0], COUNT_INNER));
+        mult_second.push_back(sum_of(expected[set][i], meeting_masks[p][1], COUNT_MULT));
+      end
+      ordered = {old_sums, new_sums};
+      ordered = ordered.unique();
+      ordered.sort();
+      foreach (ordered[a]) begin
+        for (int b = a; b < ordered.size(); b++) begin
+          int kinds [3];
+          int score;
+          kinds = '{0, 0, 0};
+          foreach (old_sums[i]) begin
+            bit in_old;
+            in_old = old_sums[i] >= ordered[a] && old_sums[i] <= ordered[b];
+            if (in_old != (new_sums[i] >= ordered[a] && new_sums[i] <= ordered[b])) begin
+              kinds[2]++;
+            end else begin
+              kinds[0] += int'(in_old != (inner_first[i] >= ordered[a] && inner_first[i] <= ordered[b]));
+              kinds[1] += int'(in_old != (mult_second[i] >= ordered[a] && mult_second[i] <= ordered[b]));
+            end
+          end
+          score = kinds[0] < kinds[1] ? kinds[0] : kinds[1];
+          score = kinds[2] < score ? kinds[2] : score;
+          if (score > best) begin
+            best = score;
+            chosen = p;
+            low = ordered[a];
+            high = ordered[b];
+          end
+        end
+      end
+    end
+    configs[0] = {1'b1, 26'h0, 1'b0, meeting_masks[chosen][0]};
+    configs[1] = {1'b1, 26'h0, 1'b1, meeting_masks[chosen][1]};
+
+    // up to three samples of each mix refuted and six that tell old from new
+    meeting_picks.delete();
+    for (int kind = 0; kind < 3; kind++) begin
+      int found;
+      found = 0;
+      foreach (expected[set][i]) begin
+        bit outcome_old;
+        bit outcome_new;
+        bit mixed;
+        outcome_old = candidate_with(expected[set][i], configs[0], low, high);
+        outcome_new = candidate_with(expected[set][i], configs[1], low, high);
+        mixed = candidate_with(expected[set][i], kind == 0 ? {configs[0][31:5], 1'b1, configs[0][3:0]} :
+                                                              {configs[1][31:5], 1'b0, configs[1][3:0]}, low, high);
+        if (found < (kind == 2 ? 6 : 3) && (kind == 2 ? outcome_old != outcome_new : outcome_old == outcome_new && mixed != outcome_old)) begin
+          meeting_picks.push_back(i);
+          found++;
+        end
+      end
+    end
+    $display("meeting configurations %08h and %08h, window %0d to %0d, %0d samples of each kind at least in the case",
+             configs[0], configs[1], low, high, best);
+  endtask
+
+  task automatic stream_picks_until_stopped(input int gap_every);
+    int sent;
+    sent = 0;
+    while (!stream_stop) begin
+      send_sample(meeting_picks[sent % meeting_picks.size()]);
+      sent++;
+      if (gap_every > 0 && sent % gap_every == 0)
+        idle_beats(1 + sent / gap_every % 3);
+    end
+    idle_beats(1);
+  endtask
+
   task automatic run_triggers();
     int full;
     logic [3:0] masks [8];
@@ -2191,6 +2418,13 @@ module tracklet_trigger_tb;
     longint     clear_edge;
     longint     counted;
     logic [31:0] data;
+    bit         sources [8];
+    int         told [8][2];
+    logic [31:0] meeting_config [2];
+    int         meeting_low;
+    int         meeting_high;
+    int         decided_before;
+    int         clears_before;
 
     load_case(case_for("codes"));
     set = case_sets[0];
@@ -2399,6 +2633,101 @@ module tracklet_trigger_tb;
     reg_write(RATE_CLEAR, 32'h1);
     rate_exact[0] = 1'b1;
     check_counters();
+
+    // source 1 sums inner_c and source 0 mult_c, the sources mixed and swapped between two rounds
+    for (int round = 0; round < 2; round++) begin
+      for (int t = 0; t < 8; t++) begin
+        sources[t] = (t + round) % 2 == 1;
+        masks[t] = edge_masks[(2 * t + 7 * round) % 15];
+        source_window(set, masks[t], sources[t], lows[t], highs[t], told[t][0], told[t][1]);
+        program_trigger(t, {1'b1, 26'h0, sources[t], masks[t]}, lows[t], highs[t], 0);
+      end
+      expect_sources(round == 0 ? 8'hAA : 8'h55);
+      decided_before = decisions;
+      for (int i = 0; i < sample_total; i++)
+        send_sample(i);
+      idle_beats(1);
+      wait_resolved();
+      check(decisions - decided_before == sample_total,
+            $sformatf("source round %0d: %0d decisions for %0d samples", round, decisions - decided_before, sample_total));
+      for (int t = 0; t < 8; t++)
+        check(told[t][0] > 0 && told[t][1] > 0,
+              $sformatf("trigger %0d, source %0d, mask %h, window %0d to %0d: the source decides %0d samples with inner above outer and %0d with inner below outer",
+                        t, sources[t], masks[t], lows[t], highs[t], told[t][0], told[t][1]));
+    end
+    check_counters();
+
+    // source writes that meet a compare: the even triggers decide with the old or the new
+    // configuration, the odd ones take every sample as a candidate and restart their prescalers
+    meeting_window(set, meeting_config, meeting_low, meeting_high);
+    for (int t = 0; t < 8; t++)
+      if (t % 2 == 0)
+        program_trigger(t, meeting_config[t / 2 % 2], meeting_low, meeting_high, 0);
+      else
+        program_trigger(t, {1'b1, 26'h0, t % 4 == 1, 4'hF}, 0, 1023, 1 + t / 2 % 3);
+    clears_before = source_clears;
+    stream_stop = 1'b0;
+    fork
+      stream_picks_until_stopped(5);
+      begin
+        for (int k = 0; k < 96; k++) begin
+          int t;
+          t = k % 8;
+          repeat (2) @(negedge hclk);
+          aim_write(t % 2 == 0 ? (k / 8) % 2 - 2 : -((k / 8) % 3));
+          write_either = t % 2 == 0;
+          reg_write(trig_address(t, TRIG_CONFIG), t % 2 == 1 ? trig_config[t] ^ (32'h1 << SOURCE_BIT) :
+                    trig_config[t] == meeting_config[0] ? meeting_config[1] : meeting_config[0]);
+          write_either = 1'b0;
+        end
+        stream_stop = 1'b1;
+      end
+    join
+    wait_resolved();
+    $display("source writes at a compare: %0d met, mixes refuted %0d and %0d, old outcome %0d, new outcome %0d, %0d prescalers restarted",
+             meetings_judged, mixes_refuted[0], mixes_refuted[1], outcomes_taken[0], outcomes_taken[1], source_clears - clears_before);
+    check(meetings_judged >= 40, $sformatf("only %0d of 48 source writes met a compare", meetings_judged));
+    check(mixes_refuted[0] >= 4 && mixes_refuted[1] >= 4,
+          $sformatf("new source over the old mask refuted %0d times, old source over the new mask %0d times, 4 of each needed",
+                    mixes_refuted[0], mixes_refuted[1]));
+    check(outcomes_taken[0] >= 4 && outcomes_taken[1] >= 4,
+          $sformatf("old configuration taken %0d times and new %0d times where they differ, 4 of each needed",
+                    outcomes_taken[0], outcomes_taken[1]));
+    check(source_clears - clears_before >= 8,
+          $sformatf("only %0d source writes found a prescaler counter above 0, 8 needed", source_clears - clears_before));
+    check_counters();
+
+    // sources read back as written, the ignored bits at 0
+    stop_running();
+    for (int t = 0; t < 8; t++)
+      reg_write(trig_address(t, TRIG_CONFIG), {t % 3 != 0, 26'h0, t % 2 == 0, 4'(t + 1)});
+    expect_sources(8'h55);
+    for (int t = 0; t < 8; t++)
+      program_trigger(t, {1'b1, 26'h3FF_FFFF, 1'b1, 4'(15 - t)}, 0, 1023, 0);
+    expect_sources(8'hFF);
+
+    // core reset while every trigger fires, after which the outputs drop at once and the sources read 0
+    start_running();
+    stream_stop = 1'b0;
+    fork
+      stream_until_stopped(0, 0);
+      begin
+        @(negedge core_clk);
+        while (!(trig_valid && trig_fire != 8'h00))
+          @(negedge core_clk);
+        #1.0;
+        core_rst_n = 1'b0;
+        note_core_reset();
+        #0.5;
+        check(!trig_valid && trig_fire == 8'h00, $sformatf("trig_valid %0d and trig_fire %02h after core_rst_n fell", trig_valid, trig_fire));
+        wait_core_reset_length();
+        core_rst_n = 1'b1;
+        stream_stop = 1'b1;
+      end
+    join
+    repeat (RECOVERY_HCLK) @(negedge hclk);
+    expect_sources(8'h00);
+    check_trigger_registers();
   endtask
 
   // mark probes: one block of samples under each set of the case
