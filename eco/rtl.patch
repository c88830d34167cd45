--- a/rtl/hsa_config.sv
+++ b/rtl/hsa_config.sv
@@ -8,13 +8,15 @@
   input  logic [STATIONS-1:0]                         packet_valid,
   input  logic [STATIONS-1:0][THRESHOLD_BITS-1:0] packet_threshold,
   input  logic [STATIONS-1:0]                         packet_enable,
+  input  logic [STATIONS-1:0]                         packet_mask,
 
   // candidates in the link input registers
   input  logic [STATIONS-1:0]                         word_cand_valid,
 
   // towards the partitions
   output logic [STATIONS-1:0]                         cand_valid,
-  output logic [STATIONS-1:0][THRESHOLD_BITS-1:0] threshold
+  output logic [STATIONS-1:0][THRESHOLD_BITS-1:0] threshold,
+  output logic [STATIONS-1:0]                         mask
 );
 
   logic [STATIONS-1:0] enable;
@@ -24,11 +26,13 @@
     if (!rst_n) begin
       threshold <= {STATIONS{CFG_THRESHOLD_RESET}};
       enable <= '1;
+      mask <= '0;
     end else begin
       for (int s = 0; s < STATIONS; s++) begin
         if (packet_valid[s]) begin
           threshold[s] <= packet_threshold[s];
           enable[s] <= packet_enable[s];
+          mask[s] <= packet_mask[s];
         end
       end
     end
--- a/rtl/hsa_frame.sv
+++ b/rtl/hsa_frame.sv
@@ -12,6 +12,9 @@
   input  logic [STATIONS-1:0]                  surv_valid,
   input  logic [STATIONS-1:0][RECORD_BITS-1:0] surv_data,
 
+  // masked stations
+  input  logic [STATIONS-1:0]                  mask,
+
   // east link
   output logic [EAST_BITS-1:0]                 east_data,
   output logic                                 east_frame
@@ -71,6 +74,12 @@
   assign pin_phase_sum = phase + (PHASE_BITS+1)'(PIN_PHASE_OFFSET);
   assign arrival_phase = pin_phase_sum >= (PHASE_BITS+1)'(CROSSING_CYCLES) ? PHASE_BITS'(pin_phase_sum - (PHASE_BITS+1)'(CROSSING_CYCLES)) : PHASE_BITS'(pin_phase_sum);
 
+  // The mask acts after the assertions on the partition pins, which see every
+  // survivor, and ahead of the input register and its clock gate.
+  logic [STATIONS-1:0] kept;
+
+  assign kept = surv_valid & ~mask;
+
   // survivor input registers
   logic [STATIONS-1:0] arrived;
   logic [STATIONS-1:0] arrived_before;
@@ -80,7 +89,7 @@
       arrived <= '0;
       arrived_before <= '0;
     end else begin
-      arrived <= surv_valid;
+      arrived <= kept;
       arrived_before <= arrived;
     end
   end
@@ -105,7 +114,7 @@
     // arrival phase 0 is still there when the first position is written.
     hsa_clock_gate u_gate_arrival (
       .clk         (clk),
-      .enable      (surv_valid[s]),
+      .enable      (kept[s]),
       .test_enable (scan_en),
       .reset_n     (rst_n),
       .gated_clk   (arrival_clk)
--- a/rtl/hsa_link_input.sv
+++ b/rtl/hsa_link_input.sv
@@ -16,7 +16,8 @@
   // configuration packet
   output logic                          packet_valid,
   output logic [THRESHOLD_BITS-1:0] packet_threshold,
-  output logic                          packet_enable
+  output logic                          packet_enable,
+  output logic                          packet_mask
 );
 
   logic                 word_valid;
@@ -55,5 +56,6 @@
   assign packet_valid = word_valid && word[CFG_PACKET_BIT];
   assign packet_threshold = word[CFG_THRESHOLD_LSB +: THRESHOLD_BITS];
   assign packet_enable = word[CFG_ENABLE_BIT];
+  assign packet_mask = word[CFG_MASK_BIT];
 
 endmodule
--- a/rtl/hsa_pkg.sv
+++ b/rtl/hsa_pkg.sv
@@ -22,6 +22,7 @@
   // configuration packet fields
   localparam int CFG_THRESHOLD_LSB = 12;
   localparam int CFG_ENABLE_BIT = 16;
+  localparam int CFG_MASK_BIT = 17;
   localparam logic [3:0] CFG_THRESHOLD_RESET = 4'd4;
 
   // banks
--- a/rtl/hsa_top.sv
+++ b/rtl/hsa_top.sv
@@ -55,6 +55,7 @@
   logic [STATIONS-1:0]                         packet_valid;
   logic [STATIONS-1:0][THRESHOLD_BITS-1:0] packet_threshold;
   logic [STATIONS-1:0]                         packet_enable;
+  logic [STATIONS-1:0]                         packet_mask;
 
   hsa_link_input u_link0 (
     .clk              (clk),
@@ -66,7 +67,8 @@
     .cand_data        (cand_data[0]),
     .packet_valid     (packet_valid[0]),
     .packet_threshold (packet_threshold[0]),
-    .packet_enable    (packet_enable[0])
+    .packet_enable    (packet_enable[0]),
+    .packet_mask      (packet_mask[0])
   );
 
   hsa_link_input u_link1 (
@@ -79,7 +81,8 @@
     .cand_data        (cand_data[1]),
     .packet_valid     (packet_valid[1]),
     .packet_threshold (packet_threshold[1]),
-    .packet_enable    (packet_enable[1])
+    .packet_enable    (packet_enable[1]),
+    .packet_mask      (packet_mask[1])
   );
 
   hsa_link_input u_link2 (
@@ -92,7 +95,8 @@
     .cand_data        (cand_data[2]),
     .packet_valid     (packet_valid[2]),
     .packet_threshold (packet_threshold[2]),
-    .packet_enable    (packet_enable[2])
+    .packet_enable    (packet_enable[2]),
+    .packet_mask      (packet_mask[2])
   );
 
   hsa_link_input u_link3 (
@@ -105,12 +109,14 @@
     .cand_data        (cand_data[3]),
     .packet_valid     (packet_valid[3]),
     .packet_threshold (packet_threshold[3]),
-    .packet_enable    (packet_enable[3])
+    .packet_enable    (packet_enable[3]),
+    .packet_mask      (packet_mask[3])
   );
 
   // configuration
   logic [STATIONS-1:0]                         cand_valid;
   logic [STATIONS-1:0][THRESHOLD_BITS-1:0] threshold;
+  logic [STATIONS-1:0]                         mask;
 
   hsa_config u_config (
     .clk              (clk),
@@ -118,9 +124,11 @@
     .packet_valid     (packet_valid),
     .packet_threshold (packet_threshold),
     .packet_enable    (packet_enable),
+    .packet_mask      (packet_mask),
     .word_cand_valid  (word_cand_valid),
     .cand_valid       (cand_valid),
-    .threshold        (threshold)
+    .threshold        (threshold),
+    .mask             (mask)
   );
 
   // memory self-test: start and results registered, all held at 0 in functional mode
@@ -225,6 +233,7 @@
     .test_mode  (test_mode),
     .surv_valid (surv_valid),
     .surv_data  (surv_data),
+    .mask       (mask),
     .east_data  (east_data),
     .east_frame (east_frame)
   );
