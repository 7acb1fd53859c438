diff -ru a/rtl/adccal_top.sv b/rtl/adccal_top.sv
--- a/rtl/adccal_top.sv
+++ b/rtl/adccal_top.sv
@@ -78,6 +78,7 @@
   logic          ref_latency_load;
   logic          aligned;
   logic          trim_busy;
+  logic          trim_hold;
   logic [3:0]    trim_load_raw;
 
   // CLOCK ROOT
@@ -319,7 +320,8 @@
     .ref_latency      (ref_latency),
     .ref_latency_load (ref_latency_load),
     .aligned          (aligned),
-    .trim_busy        (trim_busy)
+    .trim_busy        (trim_busy),
+    .trim_hold        (trim_hold)
   );
 
   // TRIMS
@@ -327,6 +329,7 @@
     .ck_div4    (ck_div4),
     .sync_rst_n (sync_rst_n),
     .cal_reset  (cal_reset),
+    .hold       (trim_hold),
     .skew_valid (skew_valid),
     .skew_lane  (skew_lane),
     .skew_trim  (skew_trim),
diff -ru a/rtl/cfg_decoder.sv b/rtl/cfg_decoder.sv
--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -27,7 +27,8 @@
   output logic [7:0]           ref_latency,
   output logic                 ref_latency_load,
   input  logic                 aligned,
-  input  logic                 trim_busy
+  input  logic                 trim_busy,
+  output logic                 trim_hold
 );
 
   localparam logic [1:0]  OP_WRITE = 2'd1;
@@ -38,8 +39,9 @@
   localparam logic [7:0]  ADDR_CTRL = 8'h01;
   localparam logic [7:0]  ADDR_REF_LATENCY = 8'h02;
   localparam logic [7:0]  ADDR_STATUS = 8'h03;
+  localparam logic [7:0]  ADDR_TRIM_CTRL = 8'h04;
   localparam logic [7:0]  ADDR_CAL_CMD = 8'h31;
-  localparam logic [15:0] ID_VALUE = 16'hAC01;
+  localparam logic [15:0] ID_VALUE = 16'hAC02;
 
   logic        rst_n;
   logic        ready;
@@ -110,7 +112,7 @@
     if (to_all && is_read) begin
       refuse = 1'b1;
     end
-    if (to_top && request_addr > ADDR_STATUS) begin
+    if (to_top && request_addr > ADDR_TRIM_CTRL) begin
       refuse = 1'b1;
     end
     if ((to_group || to_all) && request_addr > ADDR_CAL_CMD) begin
@@ -158,10 +160,20 @@
       ADDR_CTRL: top_rdata = {15'd0, freeze};
       ADDR_REF_LATENCY: top_rdata = {8'd0, ref_latency};
       ADDR_STATUS: top_rdata = {14'd0, trim_busy, aligned};
+      ADDR_TRIM_CTRL: top_rdata = {15'd0, trim_hold};
       default: top_rdata = '0;
     endcase
   end
 
+  // TRIM HOLD
+  always_ff @(posedge ck_div4) begin
+    if (!rst_n) begin
+      trim_hold <= 1'b0;
+    end else if (execute && to_top && is_write && request_addr == ADDR_TRIM_CTRL) begin
+      trim_hold <= request_data[0];
+    end
+  end
+
   // PARTITION REGISTER BUS
   always_ff @(posedge ck_div4) begin
     if (!rst_n) begin
diff -ru a/rtl/trim_lane.sv b/rtl/trim_lane.sv
--- a/rtl/trim_lane.sv
+++ b/rtl/trim_lane.sv
@@ -5,6 +5,7 @@
   input  logic                  ck_div4,
   input  logic                  rst_n,
   input  logic                  cal_reset,
+  input  logic                  hold,
   input  logic                  skew_valid,
   input  logic [3:0]            skew_lane,
   input  logic [SKEW_WIDTH-1:0] skew_trim,
@@ -48,7 +49,7 @@
 
   assign next_lane = last_sent + 4'd1 + distance;
   assign frame_end = active & (bit_count == 4'(FRAME_BITS - 1));
-  assign start = found & (~active | frame_end);
+  assign start = found & ~hold & (~active | frame_end);
 
   // COPIES
   assign write_mask = skew_valid ? (LANES'(1) << skew_lane) : '0;
diff -ru a/rtl/trim_writer.sv b/rtl/trim_writer.sv
--- a/rtl/trim_writer.sv
+++ b/rtl/trim_writer.sv
@@ -5,6 +5,7 @@
   input  logic                         ck_div4,
   input  logic                         sync_rst_n,
   input  logic                         cal_reset,
+  input  logic                         hold,
   input  logic [GROUPS-1:0]            skew_valid,
   input  logic [4*GROUPS-1:0]          skew_lane,
   input  logic [SKEW_WIDTH*GROUPS-1:0] skew_trim,
@@ -29,6 +30,7 @@
       .ck_div4    (ck_div4),
       .rst_n      (rst_n),
       .cal_reset  (cal_reset),
+      .hold       (hold),
       .skew_valid (skew_valid[g]),
       .skew_lane  (skew_lane[4*g +: 4]),
       .skew_trim  (skew_trim[SKEW_WIDTH*g +: SKEW_WIDTH]),
