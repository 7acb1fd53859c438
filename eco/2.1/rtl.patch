--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0]  ADDR_STATUS = 8'h03;
   localparam logic [7:0]  ADDR_TRIM_CTRL = 8'h04;
   localparam logic [7:0]  ADDR_CAL_CMD = 8'h31;
-  localparam logic [15:0] ID_VALUE = 16'hAC02;
+  localparam logic [15:0] ID_VALUE = 16'hAC03;
 
   logic        rst_n;
   logic        ready;
@@ -73,6 +73,8 @@
   logic        request_valid_next;
   logic        waiting_next;
   logic        cal_reset_stage;
+  logic        status_read;
+  logic        cfg_err;
 
   // RESET INPUT REGISTER
   always_ff @(posedge ck_div4) begin
@@ -159,12 +161,27 @@
       ADDR_ID: top_rdata = ID_VALUE;
       ADDR_CTRL: top_rdata = {15'd0, freeze};
       ADDR_REF_LATENCY: top_rdata = {8'd0, ref_latency};
-      ADDR_STATUS: top_rdata = {14'd0, trim_busy, aligned};
+      ADDR_STATUS: top_rdata = {13'd0, cfg_err, trim_busy, aligned};
       ADDR_TRIM_CTRL: top_rdata = {15'd0, trim_hold};
       default: top_rdata = '0;
     endcase
   end
 
+  // CONFIGURATION ERROR FLAG
+  // A refused request and a STATUS read never share an edge, since one request is
+  // decoded at a time. The read returns the flag from before its clear.
+  assign status_read = execute & to_top & is_read & (request_addr == ADDR_STATUS);
+
+  always_ff @(posedge ck_div4) begin
+    if (!rst_n) begin
+      cfg_err <= 1'b0;
+    end else if (request_valid && refuse) begin
+      cfg_err <= 1'b1;
+    end else if (status_read) begin
+      cfg_err <= 1'b0;
+    end
+  end
+
   // TRIM HOLD
   always_ff @(posedge ck_div4) begin
     if (!rst_n) begin
