--- a/rtl/exchange_analytics.sv
+++ b/rtl/exchange_analytics.sv
@@ -156,6 +156,7 @@
   logic                bist_request;
   logic [31:0]         outlier_threshold;
   logic [30:0]         sweep_timeout;
+  logic [28:0]         first_response_threshold;
   logic                ind_req;
   logic [1:0]          ind_table;
   logic [9:0]          ind_index;
@@ -403,6 +404,7 @@
     .p6_request         (p6_request),
     .flow_return        (flow_return),
     .outlier_threshold  (outlier_threshold),
+    .first_threshold    (first_response_threshold),
     .flow_write_enable  (flow_write_enable),
     .flow_write_address (flow_write_address),
     .flow_write_data    (flow_write_data),
@@ -791,6 +793,7 @@
     .bist_request         (bist_request),
     .outlier_threshold    (outlier_threshold),
     .sweep_timeout        (sweep_timeout),
+    .first_response_threshold (first_response_threshold),
     .ind_req              (ind_req),
     .ind_table            (ind_table),
     .ind_index            (ind_index),
--- a/rtl/flow_update.sv
+++ b/rtl/flow_update.sv
@@ -17,6 +17,7 @@
   input  logic [127:0]  flow_return,
 
   input  logic [31:0]   outlier_threshold,
+  input  logic [28:0]   first_threshold,
 
   // Committed record, P10
   output logic [3:0]    flow_write_enable,
@@ -52,9 +53,16 @@
   logic         p8_clk;
   logic         p9_clk;
 
+  // First-response flags, kept out of the stage struct
+  logic         p6_first_late;
+  logic         p7_first_late;
+  logic         p8_first_late;
+  logic         p9_first_late;
+
   // Update register
   logic         update_valid;
   logic         update_outlier;
+  logic         update_first_late;
   logic [9:0]   update_slot;
   logic         update_direction;
   logic [31:0]  update_latency;
@@ -81,7 +89,8 @@
 
   assign p6_stage.request       = p6_request;
   assign p6_stage.worst_latency = (|p6_request.latency[31:24]) ? '1 : p6_request.latency[23:0];
-  assign p6_stage.outlier       = p6_request.response & (p6_request.latency > outlier_threshold);
+  assign p6_first_late          = p6_request.first_delay > first_threshold;
+  assign p6_stage.outlier       = p6_request.response & ((p6_request.latency > outlier_threshold) | p6_first_late);
 
   // --------------------------------------------------------------------------
   // P7 to P9 stages
@@ -107,7 +116,8 @@
   );
 
   always_ff @(posedge p7_clk) begin
-    p7_stage <= p6_stage;
+    p7_stage      <= p6_stage;
+    p7_first_late <= p6_first_late;
   end
 
   clock_gate u_p8_gate (
@@ -118,7 +128,8 @@
   );
 
   always_ff @(posedge p8_clk) begin
-    p8_stage <= p7_stage;
+    p8_stage      <= p7_stage;
+    p8_first_late <= p7_first_late;
   end
 
   clock_gate u_p9_gate (
@@ -129,7 +140,8 @@
   );
 
   always_ff @(posedge p9_clk) begin
-    p9_stage <= p8_stage;
+    p9_stage      <= p8_stage;
+    p9_first_late <= p8_first_late;
   end
 
   // --------------------------------------------------------------------------
@@ -218,6 +230,7 @@
     update_direction <= p9_stage.request.direction;
     update_latency   <= p9_stage.request.latency;
     update_record    <= result;
+    update_first_late <= p9_first_late;
   end
 
   assign flow_write_address = update_slot[9:2];
@@ -229,7 +242,7 @@
 
   assign count_selected = update_direction ? update_record.write_count : update_record.read_count;
   assign outlier_push   = update_outlier;
-  assign outlier_record = {update_slot, update_direction, 5'd0, count_selected, update_latency};
+  assign outlier_record = {update_slot, update_direction, 4'd0, update_first_late, count_selected, update_latency};
 
   assign busy = p7_valid | p8_valid | p9_valid | update_valid;
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -22,6 +22,7 @@
   output logic         bist_request,
   output logic [31:0]  outlier_threshold,
   output logic [30:0]  sweep_timeout,
+  output logic [28:0]  first_response_threshold,
 
   // Indirect access
   output logic         ind_req,
@@ -60,6 +61,7 @@
   localparam logic [11:0] ADDR_BIST_FAIL         = 12'h002;
   localparam logic [11:0] ADDR_OUTLIER_THRESHOLD = 12'h003;
   localparam logic [11:0] ADDR_SWEEP_TIMEOUT     = 12'h004;
+  localparam logic [11:0] ADDR_FIRST_THRESHOLD   = 12'h005;
   localparam logic [11:0] ADDR_INDIRECT_CONTROL  = 12'h008;
   localparam logic [11:0] ADDR_INDIRECT_DATA0    = 12'h009;
   localparam logic [11:0] ADDR_INDIRECT_DATA1    = 12'h00A;
@@ -74,6 +76,7 @@
 
   localparam logic [31:0] THRESHOLD_RESET        = 32'hFFFF_FFFF;
   localparam logic [30:0] TIMEOUT_RESET          = 31'h05F5_E100;
+  localparam logic [28:0] FIRST_THRESHOLD_RESET  = 29'h1FFF_FFFF;
   localparam logic [1:0]  TABLE_FLOW             = 2'd2;
   localparam logic [1:0]  TABLE_NONE             = 2'd3;
 
@@ -241,6 +244,14 @@
     end
   end
 
+  always_ff @(posedge config_clk) begin
+    if (rst) begin
+      first_response_threshold <= FIRST_THRESHOLD_RESET;
+    end else if (write_perform && access_addr == ADDR_FIRST_THRESHOLD) begin
+      first_response_threshold <= access_wdata[28:0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Indirect access window
   // --------------------------------------------------------------------------
@@ -337,6 +348,7 @@
       ADDR_BIST_FAIL:         read_value = {20'd0, bist_fail};
       ADDR_OUTLIER_THRESHOLD: read_value = outlier_threshold;
       ADDR_SWEEP_TIMEOUT:     read_value = {1'b0, sweep_timeout};
+      ADDR_FIRST_THRESHOLD:   read_value = {3'd0, first_response_threshold};
       ADDR_INDIRECT_CONTROL:  read_value = {15'd0, ind_clear_field, 2'd0, ind_table, 2'd0, ind_index};
       ADDR_INDIRECT_DATA0:    read_value = indirect_data[31:0];
       ADDR_INDIRECT_DATA1:    read_value = indirect_data[63:32];
