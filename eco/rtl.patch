--- a/rtl/pur_group.sv
+++ b/rtl/pur_group.sv
@@ -71,6 +71,7 @@
   logic [2:0]              trap_shift;
   logic [2:0]              fast_length_m1;
   logic [3:0]              baseline_shift;
+  logic [11:0]             holdoff;
   logic                    fill_start;
   logic [16*LANES-1:0]     threshold;
   logic [18*LANES-1:0]     rearm_level;
@@ -94,6 +95,7 @@
     .trap_shift     (trap_shift),
     .fast_length_m1 (fast_length_m1),
     .baseline_shift (baseline_shift),
+    .holdoff        (holdoff),
     .fill_start     (fill_start),
     .threshold      (threshold),
     .rearm_level    (rearm_level),
@@ -274,6 +276,7 @@
       .rearm_level        (rearm_level[18*lane +: 18]),
       .enable             (lane_enable[lane]),
       .baseline_shift     (baseline_shift),
+      .holdoff            (holdoff),
       .trap_shift         (trap_shift_active),
       .peak_offset        (peak_offset_active),
       .window             (window_active),
--- a/rtl/pur_group_regs.sv
+++ b/rtl/pur_group_regs.sv
@@ -23,6 +23,7 @@
   output logic [2:0]                trap_shift,
   output logic [2:0]                fast_length_m1,
   output logic [3:0]                baseline_shift,
+  output logic [11:0]               holdoff,
   output logic                      fill_start,
 
   // Lane settings
@@ -35,6 +36,7 @@
   localparam logic [CFG_AW-1:0] FILTER = 8'h00;
   localparam logic [CFG_AW-1:0] FAST = 8'h01;
   localparam logic [CFG_AW-1:0] BASELINE = 8'h02;
+  localparam logic [CFG_AW-1:0] HOLDOFF = 8'h03;
   localparam logic [CFG_AW-1:0] THRESHOLD = 8'h10;
   localparam logic [CFG_AW-1:0] LANE_CTRL = 8'h20;
   localparam logic [CFG_AW-1:0] BASELINE_VALUE = 8'h30;
@@ -130,6 +132,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff <= 12'd4095;
+    end else if (write_q && (address_q == HOLDOFF)) begin
+      holdoff <= wdata_q[11:0];
+    end
+  end
+
   // Start a fill together with the new settings
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -185,6 +195,9 @@
       BASELINE: begin
         read_data = {28'd0, baseline_shift};
       end
+      HOLDOFF: begin
+        read_data = {20'd0, holdoff};
+      end
       GROUP_INFO: begin
         read_data = 32'(LANES);
       end
--- a/rtl/pur_inspector.sv
+++ b/rtl/pur_inspector.sv
@@ -9,6 +9,8 @@
   input  logic       candidate,
   input  logic       first_c,
   input  logic       filling_c,
+  input  logic       held,
+  input  logic       holdoff_start,
 
   // Settings
   input  logic       enable,
@@ -61,15 +63,17 @@
   logic live_now;
   logic eligible;
 
-  assign eligible = enable & ~filling_c & (since >= window);
+  assign eligible = enable & ~filling_c & ~held & (since >= window);
 
+  // The start of a hold-off triggers without the fast filter, so that the
+  // top drops a neighbor's sum that has claimed this lane.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       trigger <= 1'b0;
       live_now <= 1'b0;
       baseline_update <= 1'b0;
     end else if (prepare) begin
-      trigger <= candidate & enable & ~filling_c;
+      trigger <= (candidate | holdoff_start) & enable & ~filling_c;
       live_now <= eligible;
       baseline_update <= eligible & ~candidate;
     end
@@ -84,7 +88,8 @@
   logic verdict_due;
   logic clean_verdict;
 
-  assign vetoed_now = event_vetoed | veto_q;
+  // A held sample vetoes the open event
+  assign vetoed_now = event_vetoed | veto_q | held;
   assign verdict_due = event_open & ~trigger & ~first_c & end_due;
   assign clean_verdict = event_clean & ~vetoed_now;
 
@@ -111,7 +116,7 @@
     end else if (decide && trigger) begin
       event_clean <= live_now;
       event_vetoed <= 1'b0;
-    end else if (veto_q && event_open) begin
+    end else if ((veto_q || (decide && held)) && event_open) begin
       event_vetoed <= 1'b1;
     end
   end
--- a/rtl/pur_lane.sv
+++ b/rtl/pur_lane.sv
@@ -32,6 +32,7 @@
   input  logic [17:0]         rearm_level,
   input  logic                enable,
   input  logic [3:0]          baseline_shift,
+  input  logic [11:0]         holdoff,
   input  logic [2:0]          trap_shift,
   input  logic [7:0]          peak_offset,
   input  logic [7:0]          window,
@@ -152,6 +153,82 @@
     .baseline_value  (baseline_value)
   );
 
+  // Over-range hold-off, kept through fills and in a disabled lane
+  localparam logic [SAMPLE_W-1:0] OVER_RANGE = '1;
+  localparam logic [7:0] SINCE_NONE = 8'hFF;
+
+  logic        over_range;
+  logic        invalid;
+  logic [11:0] invalid_left;
+
+  assign over_range = adc_sample == OVER_RANGE;
+  assign invalid = over_range | (invalid_left != 12'd0);
+
+  // Load the hold-off as the sample enters, so that a HOLDOFF write acts
+  // from the next sample at the pins
+  always_ff @(posedge clk_shift or negedge rst_n) begin
+    if (!rst_n) begin
+      invalid_left <= 12'd0;
+    end else if (over_range) begin
+      invalid_left <= holdoff;
+    end else if (invalid_left != 12'd0) begin
+      invalid_left <= invalid_left - 12'd1;
+    end
+  end
+
+  // Carry the flags to the inspector's stage
+  logic over_range_a;
+  logic invalid_a;
+  logic over_range_b;
+  logic invalid_b;
+
+  always_ff @(posedge clk_shift or negedge rst_n) begin
+    if (!rst_n) begin
+      over_range_a <= 1'b0;
+      invalid_a <= 1'b0;
+    end else begin
+      over_range_a <= over_range;
+      invalid_a <= invalid;
+    end
+  end
+
+  always_ff @(posedge clk_filter or negedge rst_n) begin
+    if (!rst_n) begin
+      over_range_b <= 1'b0;
+      invalid_b <= 1'b0;
+    end else begin
+      over_range_b <= over_range_a;
+      invalid_b <= invalid_a;
+    end
+  end
+
+  // Samples since the last invalid one, saturating
+  logic [7:0] since_invalid;
+
+  always_ff @(posedge clk_decide or negedge rst_n) begin
+    if (!rst_n) begin
+      since_invalid <= SINCE_NONE;
+    end else if (invalid_b) begin
+      since_invalid <= 8'd1;
+    end else if (since_invalid != SINCE_NONE) begin
+      since_invalid <= since_invalid + 8'd1;
+    end
+  end
+
+  // Held while an invalid sample is inside the trapezoid
+  logic held;
+  logic holdoff_start;
+
+  always_ff @(posedge clk_decide or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= 1'b0;
+      holdoff_start <= 1'b0;
+    end else begin
+      held <= invalid_b | (since_invalid < window);
+      holdoff_start <= over_range_b & ~held;
+    end
+  end
+
   // Pile-up inspector
   pur_inspector u_inspector (
     .clk             (clk),
@@ -161,6 +238,8 @@
     .candidate       (candidate),
     .first_c         (first_c),
     .filling_c       (filling_c),
+    .held            (held),
+    .holdoff_start   (holdoff_start),
     .enable          (enable),
     .peak_offset     (peak_offset),
     .window          (window),
