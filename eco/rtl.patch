diff -ruN a/rtl/fxd.sv b/rtl/fxd.sv
--- a/rtl/fxd.sv
+++ b/rtl/fxd.sv
@@ -248,6 +248,7 @@
   );
 
   // Field lanes, each with its own dictionary copy
+  lane_lookup_t          lookup_l2 [LANES];
   lane_result_t          result_l3 [LANES];
   lane_data_t            data_g1 [LANES];
 
@@ -266,6 +267,7 @@
       .dict_rdata        (dict_rdata),
       .dict_read         (dict_read),
       .dict_addr         (dict_addr),
+      .lookup_l2         (lookup_l2[lane]),
       .result_l3         (result_l3[lane]),
       .data_g1           (data_g1[lane]),
       .descriptor_return (descriptor_return_lane[lane])
@@ -345,10 +347,12 @@
     .clk                  (clk_core),
     .rst_n                (core_rst_n),
     .scan_en              (scan_en),
+    .ctl_l1               (ctl_l1),
     .ctl_l2               (ctl_l2),
     .ctl_l3               (ctl_l3),
     .ctl_g1               (ctl_g1),
     .ctl_g2               (ctl_g2),
+    .lookup_l2            (lookup_l2),
     .result_l3            (result_l3),
     .group_error          (group_error),
     .check_failed         (check_failed),
diff -ruN a/rtl/fxd_decision.sv b/rtl/fxd_decision.sv
--- a/rtl/fxd_decision.sv
+++ b/rtl/fxd_decision.sv
@@ -9,10 +9,12 @@
   input  logic          rst_n,
   input  logic          scan_en,
 
+  input  beat_ctl_t     ctl_l1,
   input  beat_ctl_t     ctl_l2,
   input  beat_ctl_t     ctl_l3,
   input  beat_ctl_t     ctl_g1,
   input  beat_ctl_t     ctl_g2,
+  input  lane_lookup_t  lookup_l2 [LANES],
   input  lane_result_t  result_l3 [LANES],
 
   input  logic          group_error,
@@ -53,6 +55,7 @@
     logic [6:0]  msg_type;
   } pending_entry_t;
 
+  logic           price_missing;
   logic [5:0]     reason_g2;
   logic           done;
   logic [5:0]     reason;
@@ -72,17 +75,29 @@
   assign msg_type_read = ctl_l2.valid && ctl_l2.last && ctl_l2.has_slot;
   assign msg_type_addr = ctl_l2.msg_type;
 
+  fxd_price_rule #(
+    .LANES (LANES)
+  ) u_price_rule (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .ctl_l1        (ctl_l1),
+    .ctl_l2        (ctl_l2),
+    .lookup_l2     (lookup_l2),
+    .price_missing (price_missing)
+  );
+
   fxd_required #(
     .LANES (LANES)
   ) u_required (
-    .clk          (clk),
-    .scan_en      (scan_en),
-    .ctl_l3       (ctl_l3),
-    .result_l3    (result_l3),
-    .ctl_g1       (ctl_g1),
-    .msg_type_row (msg_type_entry_t'(msg_type_rdata)),
-    .reason_g2    (reason_g2),
-    .msg_class_g2 (msg_class_g2)
+    .clk           (clk),
+    .scan_en       (scan_en),
+    .ctl_l3        (ctl_l3),
+    .result_l3     (result_l3),
+    .ctl_g1        (ctl_g1),
+    .msg_type_row  (msg_type_entry_t'(msg_type_rdata)),
+    .price_missing (price_missing),
+    .reason_g2     (reason_g2),
+    .msg_class_g2  (msg_class_g2)
   );
 
   // Take the lowest reason of the message
diff -ruN a/rtl/fxd_lane.sv b/rtl/fxd_lane.sv
--- a/rtl/fxd_lane.sv
+++ b/rtl/fxd_lane.sv
@@ -12,6 +12,7 @@
   input  logic [127:0] dict_rdata,
   output logic         dict_read,
   output logic [7:0]   dict_addr,
+  output lane_lookup_t lookup_l2,
   output lane_result_t result_l3,
   output lane_data_t   data_g1,
   output logic         descriptor_return
@@ -116,6 +117,15 @@
   assign hit1 = !framing_l1 && !match0 && match1;
   assign entry = (way0 & {64{hit0}}) | (way1 & {64{hit1}});
 
+  // Hand the lookup to the price rule
+  assign lookup_l2.valid = valid_l1;
+  assign lookup_l2.tag = tag_l1;
+  assign lookup_l2.first_byte = value_l1[7:0];
+  assign lookup_l2.length_one = length_one_l1;
+  assign lookup_l2.way_hit = {hit1, hit0};
+  assign lookup_l2.way_spare = {way1.spare, way0.spare};
+  assign lookup_l2.way_group = {way1.group, way0.group};
+
   // Decode the frame position worth 10^-d; settings above 8 act as 8
   logic [8:0] lowest;
 
diff -ruN a/rtl/fxd_pkg.sv b/rtl/fxd_pkg.sv
--- a/rtl/fxd_pkg.sv
+++ b/rtl/fxd_pkg.sv
@@ -162,6 +162,17 @@
     logic [16:0] tag;
   } lane_result_t;
 
+  // Lane lookup in L2, at the dictionary output
+  typedef struct packed {
+    logic valid;
+    logic [16:0] tag;
+    logic [7:0] first_byte;
+    logic length_one;
+    logic [1:0] way_hit;
+    logic [1:0] way_spare;
+    logic [1:0][5:0] way_group;
+  } lane_lookup_t;
+
   // Lane record data at the G1 to G2 boundary
   typedef struct packed {
     logic write;
diff -ruN a/rtl/fxd_price_rule.sv b/rtl/fxd_price_rule.sv
--- a/rtl/fxd_price_rule.sv
+++ b/rtl/fxd_price_rule.sv
@@ -0,0 +1,105 @@
+// Price rule of limit orders
+
+// One flag of a lane: its next value is its held value, or a way that hits and whose early terms mark it. The way
+// hit comes late in the cycle, so it is kept to the flag's last gate: the price rule's synthesis maps this module
+// on its own, since the mapper knows no arrival times and would otherwise put the way hit first.
+module fxd_price_flag (
+  input  logic       held,
+  input  logic [1:0] way_hit,
+  input  logic [1:0] way_marked,
+  output logic       next
+);
+
+  assign next = held || |(way_hit & way_marked);
+
+endmodule
+
+module fxd_price_rule
+  import fxd_pkg::*;
+#(
+  parameter int LANES = 4
+) (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  beat_ctl_t    ctl_l1,
+  input  beat_ctl_t    ctl_l2,
+  input  lane_lookup_t lookup_l2 [LANES],
+  output logic         price_missing
+);
+
+  localparam logic [16:0] TAG_ORD_TYPE = 17'd40;
+  localparam logic [7:0] ORD_TYPE_LIMIT = "2";
+  localparam logic [7:0] ORD_TYPE_STOP_LIMIT = "4";
+
+  logic             restart;
+  logic [LANES-1:0] limit_lanes;
+  logic [LANES-1:0] priced_lanes;
+  logic             verdict_l3;
+
+  // A first beat restarts the message's flags
+  assign restart = ctl_l1.valid && ctl_l1.first;
+
+  // Each lane decodes the marked top-level fields at its dictionary output and keeps its own share of the
+  // message's flags beside it. A way is marked when its spare bit is set and its own entry is top-level, and a
+  // field counts when a marked way hits; the ways hit one at a time. The way hit comes late in the cycle, so it
+  // enters last, in each flag's own gate (fxd_price_flag).
+  for (genvar k = 0; k < LANES; k++) begin : g_lane
+    lane_lookup_t lookup;
+    logic [1:0]   way_top;
+    logic         order_type;
+    logic         limit_value;
+    logic [1:0]   way_limit;
+    logic [1:0]   way_priced;
+    logic         limit_next;
+    logic         priced_next;
+    logic         limit_l2;
+    logic         priced_l2;
+
+    assign lookup = lookup_l2[k];
+    for (genvar w = 0; w < 2; w++) begin : g_way
+      assign way_top[w] = lookup.way_spare[w] && lookup.way_group[w] == 6'd0;
+    end
+    assign order_type = lookup.tag == TAG_ORD_TYPE;
+    assign limit_value = lookup.length_one
+                      && (lookup.first_byte == ORD_TYPE_LIMIT || lookup.first_byte == ORD_TYPE_STOP_LIMIT);
+    assign way_limit = {2{lookup.valid && order_type && limit_value}} & way_top;
+    assign way_priced = {2{lookup.valid && !order_type}} & way_top;
+
+    fxd_price_flag u_limit (
+      .held       (limit_l2 && !restart),
+      .way_hit    (lookup.way_hit),
+      .way_marked (way_limit),
+      .next       (limit_next)
+    );
+
+    fxd_price_flag u_priced (
+      .held       (priced_l2 && !restart),
+      .way_hit    (lookup.way_hit),
+      .way_marked (way_priced),
+      .next       (priced_next)
+    );
+
+    always_ff @(posedge clk) begin
+      limit_l2 <= limit_next;
+      priced_l2 <= priced_next;
+    end
+
+    assign limit_lanes[k] = limit_l2;
+    assign priced_lanes[k] = priced_l2;
+  end
+
+  // Hold the verdict from the message's last beat in L3 until its check in G2. The flags can't wait that long,
+  // because the next message's first beat restarts them while the last beat is in L3. A one-beat message
+  // leaves the verdict alone, since it is rejected as SHORT whatever it holds, and reset clears it so that
+  // such a message right after reset reads no unknown.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      verdict_l3 <= 1'b0;
+    end else if (ctl_l2.valid && ctl_l2.last && !ctl_l2.first) begin
+      verdict_l3 <= |limit_lanes && !(|priced_lanes);
+    end
+  end
+
+  assign price_missing = verdict_l3;
+
+endmodule
diff -ruN a/rtl/fxd_required.sv b/rtl/fxd_required.sv
--- a/rtl/fxd_required.sv
+++ b/rtl/fxd_required.sv
@@ -12,6 +12,7 @@
   input  lane_result_t    result_l3 [LANES],
   input  beat_ctl_t       ctl_g1,
   input  msg_type_entry_t msg_type_row,
+  input  logic            price_missing,
 
   output logic [5:0]      reason_g2,
   output logic [7:0]      msg_class_g2
@@ -106,7 +107,7 @@
 
   // Check the table row of the message type. The macro still holds the row read at this beat's L3, because only
   // staged messages read it and they end at least two cycles apart.
-  assign missing = |(msg_type_row.required & ~seen_next);
+  assign missing = |(msg_type_row.required & ~seen_next) || price_missing;
   assign type_invalid = !(ctl_g1.msg_type_known && msg_type_row.valid);
 
   // Pick the lowest reason found here
