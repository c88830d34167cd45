--- a/rtl/hsa_slots.sv
+++ b/rtl/hsa_slots.sv
@@ -53,6 +53,7 @@
   logic [COUNT_BITS-1:0]       final_count;
   logic [THRESHOLD_BITS-1:0]   final_threshold;
   logic [PARAM_BITS-1:0]       final_parameters;
+  logic                        quality_live;
   logic                        survives;
   logic [RECORD_BITS-2:0]      surv_record;
 
@@ -350,7 +351,9 @@
   assign final_count = decision_count - COUNT_BITS'(decision_retract);
   assign final_threshold = decision_data[SLOT_DATA_BITS-1:PARAM_BITS];
   assign final_parameters = decision_data[PARAM_BITS-1:0];
-  assign survives = decision_valid && final_count >= final_threshold;
+  // a candidate of quality 0 shares hits but never survives (release 1.4)
+  assign quality_live = |final_parameters[RECORD_QUALITY_LSB +: QUALITY_BITS];
+  assign survives = decision_valid && quality_live && final_count >= final_threshold;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/hsa_station.sv
+++ b/rtl/hsa_station.sv
@@ -214,4 +214,9 @@
     .surv_data        (surv_data)
   );
 
+  // a record leaves only with its valid bit, and never of quality 0
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) surv_valid || surv_data == '0);
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
+    !surv_valid || surv_data[RECORD_QUALITY_LSB +: QUALITY_BITS] != '0);
+
 endmodule
