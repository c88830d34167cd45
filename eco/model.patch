--- a/model/hsa_model.sv
+++ b/model/hsa_model.sv
@@ -9,6 +9,11 @@
   // quality within a survivor record
   localparam int QUALITY = QUALITY_LSB - PARAM_LSB;
 
+  // A survivor of a candidate of cycle a is left out of its frame when the
+  // last packet of its station at or before cycle a+54 had the mask set.
+  localparam int MASK_BIT = 17;
+  localparam int MASK_DELAY = 54;
+
   typedef struct {
     int       station;
     int       arrival;
@@ -19,6 +24,8 @@
   } candidate_t;
 
   typedef struct {
+    int      station;
+    int      arrival;
     int      crossing;
     record_t data;
   } survivor_t;
@@ -34,6 +41,8 @@
 
     bit [3:0] threshold [STATIONS];
     bit       enable [STATIONS];
+    bit       mask [STATIONS];
+    bit       mask_after [STATIONS][int];
     int       last_accepted [STATIONS];
     int       busy [STATIONS];
     int       owner [STATIONS][LAYERS][2**WIRE_BITS];
@@ -45,6 +54,9 @@
     int accepted;
     int refused;
 
+    // records of survivors that the mask kept out of their frames
+    record_t left_out [$];
+
     function new();
       known = 0;
       running = 0;
@@ -63,6 +75,8 @@
       for (int s = 0; s < STATIONS; s++) begin
         threshold[s] = CFG_THRESHOLD_RESET;
         enable[s] = 1;
+        mask[s] = 0;
+        mask_after[s].delete();
         last_accepted[s] = -2;
         busy[s] = 0;
         for (int layer = 0; layer < LAYERS; layer++)
@@ -91,6 +105,12 @@
       for (int s = 0; s < STATIONS; s++)
         if (valid[s])
           receive(s, data[s]);
+
+      // mask in effect after this cycle's packets
+      for (int s = 0; s < STATIONS; s++) begin
+        mask_after[s][now] = mask[s];
+        mask_after[s].delete(now - 2 * END_TO_END_CYCLES);
+      end
       retire();
       now++;
     endfunction
@@ -104,6 +124,7 @@
       if (word[0]) begin
         threshold[s] = word[CFG_THRESHOLD_LSB +: 4];
         enable[s] = word[CFG_ENABLE_BIT];
+        mask[s] = word[MASK_BIT];
         return;
       end
 
@@ -177,6 +198,8 @@
         if (candidate.count < 0 || candidate.count > HITS)
           fault = $sformatf("owned-hit count %0d out of range", candidate.count);
         if (candidate.count >= candidate.threshold) begin
+          survivor.station = candidate.station;
+          survivor.arrival = candidate.arrival;
           survivor.crossing = candidate.arrival / CROSSING_CYCLES;
           survivor.data = '0;
           survivor.data[47] = 1'b1;
@@ -189,14 +212,28 @@
       end
     endfunction
 
+    // mask of station s after the packets of cycle n, 0 from reset to the first packet
+    function bit masked(int s, int n);
+      if (!mask_after[s].exists(n))
+        return 1'b0;
+      return mask_after[s][n];
+    endfunction
+
+    function bit hidden(survivor_t survivor);
+      return masked(survivor.station, survivor.arrival + MASK_DELAY);
+    endfunction
+
     // drop the records of a frame after its last beat
     function void retire();
       int crossing;
       if (now < END_TO_END_CYCLES || (now - END_TO_END_CYCLES) % CROSSING_CYCLES != FRAME_BEATS - 1)
         return;
       crossing = (now - END_TO_END_CYCLES) / CROSSING_CYCLES;
-      while (survivors.size() > 0 && survivors[0].crossing <= crossing)
+      while (survivors.size() > 0 && survivors[0].crossing <= crossing) begin
+        if (hidden(survivors[0]))
+          left_out.push_back(survivors[0].data);
         void'(survivors.pop_front());
+      end
     endfunction
 
     // quality descending, then arrival phase and station ascending
@@ -212,7 +249,7 @@
       record_t sorted [$];
       frame = '0;
       foreach (survivors[i]) begin
-        if (survivors[i].crossing == crossing) begin
+        if (survivors[i].crossing == crossing && !hidden(survivors[i])) begin
           int position;
           position = sorted.size();
           while (position > 0 && ahead(survivors[i].data, sorted[position-1]))
