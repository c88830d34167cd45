--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -67,7 +67,8 @@
 # Each fault is planted in a copy of the reference model, the latency testbench
 # or an RTL file under build/, and at least one run must fail on it.
 TB_MODEL_FAULTS := tie window two_cycle order threshold mask_early mask_late mask_ignored mask_acceptance mask_reset mask_station
-TB_RTL_FAULTS := test_mode reuse clear_even clear_odd close_early close_late bypass_prior write_late
+TB_RTL_FAULTS := test_mode reuse clear_even clear_odd close_early close_late bypass_prior write_late \
+  rtl_mask_reset rtl_mask_sticky rtl_mask_bit rtl_mask_ignored rtl_mask_gate rtl_mask_valid rtl_mask_late
 TB_FAULT.tie := s/holder.quality >= challenger.quality/holder.quality > challenger.quality/
 TB_FAULT.window := s/now - holder.arrival < WINDOW/now - holder.arrival < WINDOW - 1/
 TB_FAULT.two_cycle := s/last_accepted\[s\] == now - 1/last_accepted[s] == now - 2/
@@ -114,6 +115,29 @@
 # lists of scenarios that the bench must refuse
 TB_BAD_LISTS := +test=workload:workload +test=abc::order +test=abc:none
 
+# Mask faults in the RTL, each a mutant of a line that the ECO changed.
+# \x27 is a single quote, which the quoted sed expression cannot hold
+TB_FAULT.rtl_mask_reset := s/      mask <= \x270;/      mask <= \x271;/
+TB_FAULT_FILE.rtl_mask_reset := rtl/hsa_config.sv
+TB_FAULT.rtl_mask_sticky := s/mask\[s\] <= packet_mask\[s\];/mask[s] <= packet_mask[s] | mask[s];/
+TB_FAULT_FILE.rtl_mask_sticky := rtl/hsa_config.sv
+TB_FAULT.rtl_mask_bit := s/CFG_MASK_BIT = 17/CFG_MASK_BIT = 18/
+TB_FAULT_FILE.rtl_mask_bit := rtl/hsa_pkg.sv
+TB_FAULT.rtl_mask_ignored := s/assign kept = surv_valid & ~mask;/assign kept = surv_valid;/
+TB_FAULT_FILE.rtl_mask_ignored := rtl/hsa_frame.sv
+# rtl_mask_gate passes every run, the random toggling of mask_toggle included,
+# and stays listed as a miss. It changes only whether the survivor register
+# loads a record that the mask leaves out, while arrived still follows kept.
+# A port shows it only if that register is read before the station's next
+# survivor loads over it, at least two cycles later, and no run has found such
+# a read in any arrival phase.
+TB_FAULT.rtl_mask_gate := s/\.enable      (kept\[s\]),/.enable      (surv_valid[s]),/
+TB_FAULT_FILE.rtl_mask_gate := rtl/hsa_frame.sv
+TB_FAULT.rtl_mask_valid := s/arrived <= kept;/arrived <= surv_valid;/
+TB_FAULT_FILE.rtl_mask_valid := rtl/hsa_frame.sv
+TB_FAULT.rtl_mask_late := s/assign kept = surv_valid & ~mask;/logic [STATIONS-1:0] mask_late;\n  always_ff @(posedge clk) mask_late <= mask;\n  assign kept = surv_valid \& ~mask_late;/
+TB_FAULT_FILE.rtl_mask_late := rtl/hsa_frame.sv
+
 TB_FAULT.latency := s/EVEN_LATENCY = 5/EVEN_LATENCY = 4/
 TB_FAULT.test_mode := s/assign reset_n = reset_sampled_n | test_mode;/assign reset_n = reset_sampled_n;/
 TB_FAULT_FILE.test_mode := rtl/hsa_top.sv
