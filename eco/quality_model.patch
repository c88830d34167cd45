--- a/model/hsa_model.sv
+++ b/model/hsa_model.sv
@@ -197,7 +197,8 @@
         busy[candidate.station]--;
         if (candidate.count < 0 || candidate.count > HITS)
           fault = $sformatf("owned-hit count %0d out of range", candidate.count);
-        if (candidate.count >= candidate.threshold) begin
+        // quality 0 never survives (release 1.4)
+        if (candidate.quality != 0 && candidate.count >= candidate.threshold) begin
           survivor.station = candidate.station;
           survivor.arrival = candidate.arrival;
           survivor.crossing = candidate.arrival / CROSSING_CYCLES;
