--- a/tb/hsa_top_tb.sv
+++ b/tb/hsa_top_tb.sv
@@ -42,6 +42,9 @@
     bit mask_sent [STATIONS][int];
     bit quiet [int];
 
+    // frames stated in full, keyed by the bench cycle of their first beat
+    frame_t frame_wanted [int];
+
     // throughput window, in crossings of the workload from its cycle 0
     bit throughput;
     int window_base;
@@ -125,6 +128,9 @@
         "mask_hold":     test_mask_hold();
         "mask_sender":   test_mask_sender();
         "mask_toggle":   test_mask_toggle();
+        "quality_owner": test_quality_owner();
+        "quality_share": test_quality_share();
+        "quality_mask":  test_quality_mask();
         default:    return 0;
       endcase
       scenario_stated.push_back(expected.num() - stated);
@@ -242,10 +248,24 @@
       expect_outcome(link, word, outcome);
     endfunction
 
-    // a survivor with the given outcome, kept in its frame or left out
+    function int quality_of(word_t word);
+      return int'(word[QUALITY_LSB +: QUALITY_BITS]);
+    endfunction
+
+    // the outcome of a candidate that would survive, dropped for quality 0
+    function int unless_zero(word_t word, int outcome);
+      return quality_of(word) == 0 ? MUST_DROP : outcome;
+    endfunction
+
+    // A survivor with the given outcome, kept in its frame or left out. A
+    // candidate of quality 0 is stated as dropped instead, masked or not.
     function void send_survivor(int link, int n, word_t word, int outcome, bit hidden);
       if (outcome == MUST_DROP)
         $fatal(1, "a candidate left out by the mask must survive");
+      if (quality_of(word) == 0) begin
+        send(link, n, word, MUST_DROP);
+        return;
+      end
       send(link, n, word, outcome);
       if (hidden)
         left_out[key_of(link, word)] = 1;
@@ -288,7 +308,7 @@
     // Every draw is a statement of its own and never sits in a branch.
     // Simulators differ in whether they evaluate the calls of both arms of
     // a conditional assignment, and the traffic must be the same in all.
-    function word_t random_candidate(int link, int wires);
+    function word_t random_candidate(int link, int wires, int lowest_quality = 0);
       word_t word;
       bit ghosting;
       int pick;
@@ -303,7 +323,7 @@
       int drop;
 
       pick = random_below(3);
-      quality = random_below(16);
+      quality = lowest_quality + random_below(16 - lowest_quality);
       if (pick == 0)
         quality = 6 + quality % 3;
       word = candidate(quality);
@@ -402,7 +422,8 @@
       random_traffic(0, 2600, 24, 4);
     endfunction
 
-    // every link at full rate, threshold 0, so every accepted candidate survives
+    // Every link at full rate, threshold 0 and qualities 1 to 15, so every
+    // accepted candidate survives.
     function void test_workload();
       int first;
       int last;
@@ -413,7 +434,7 @@
       for (int link = 0; link < STATIONS; link++)
         for (int n = first + (link & 1); n < last; n += 2) begin
           word_t word;
-          word = random_candidate(link, 48);
+          word = random_candidate(link, 48, 1);
           put(link, n, word);
           if (2 * SLOTS >= WINDOW)
             expect_outcome(link, word, MUST_SURVIVE);
@@ -875,7 +896,7 @@
           word = field < hits ? with_hit(word, field, field, 80 + k) : without_hit(word, field);
         put(2, 200 + 2 * k, word);
         put(2, 201 + 2 * k, packet((k * 3) % 7, 1));
-        expect_outcome(2, word, hits >= (k == 0 ? 4 : ((k - 1) * 3) % 7) ? hits : MUST_DROP);
+        expect_outcome(2, word, hits >= (k == 0 ? 4 : ((k - 1) * 3) % 7) ? unless_zero(word, hits) : MUST_DROP);
       end
 
       // link 3: packets whose other bits look like strong hits, packets every cycle
@@ -893,7 +914,7 @@
       word = empty_candidate(0);
       send(3, 312, word, MUST_DROP);
       put(3, 313, packet(0, 1));
-      send(3, 314, word ^ (word_t'(1) << 121), 0);
+      send(3, 314, word ^ (word_t'(1) << 121) ^ (word_t'(1) << QUALITY_LSB), 0);
 
       // threshold of one station leaves the others alone
       word = with_hit(with_hit(with_hit(candidate(8), 0, 0, 75), 1, 1, 75), 2, 2, 75);
@@ -954,7 +975,7 @@
       for (int k = 0; k < 9; k++) begin
         word = candidate(k % 2 == 1 ? 15 : k);
         word = with_hit(word, 0, 1, 5);
-        send(2, 10 + k, word, k % 2 == 1 ? MUST_DROP : (k == 8 ? 1 : 0));
+        send(2, 10 + k, word, k % 2 == 1 ? MUST_DROP : unless_zero(word, k == 8 ? 1 : 0));
       end
 
       // link 3: accepted, broken, then one two cycles after the broken one
@@ -968,7 +989,7 @@
       word = candidate(0);
       word = with_hit(word, 7, 7, 127);
       word = with_hit(word, 6, 0, 0);
-      send(3, 20, word, 1);
+      send(3, 20, word, MUST_DROP);
       word = candidate(15);
       word = with_hit(word, 1, 7, 127);
       send(3, 22, word, 1);
@@ -1106,7 +1127,7 @@
           word = with_hit(word, 2, reuse_layer(k, 0), k % 2**WIRE_BITS);
           owned++;
         end
-        send(link, n + 2 * j, word, owned);
+        send(link, n + 2 * j, word, unless_zero(word, owned));
       end
     endfunction
 
@@ -1414,6 +1435,215 @@
           send_checked(link, n, random_candidate(link, 48), MUST_SURVIVE);
     endfunction
 
+    // quality 0 (release 1.4)
+
+    function record_t record_of(int link, int n, word_t word, int count);
+      record_t record;
+      record = '0;
+      record[47] = 1'b1;
+      record[43:42] = 2'(link);
+      record[41:40] = 2'(n % CROSSING_CYCLES);
+      record[39:36] = 4'(count);
+      record[35:0] = word[PARAM_LSB +: PARAM_BITS];
+      return record;
+    endfunction
+
+    // quality descending, then arrival phase and station ascending
+    function void add_record(ref record_t records [$], input record_t record);
+      int position;
+      position = records.size();
+      while (position > 0 && {~record[QUALITY +: QUALITY_BITS], record[41:40], record[43:42]}
+                             < {~records[position-1][QUALITY +: QUALITY_BITS], records[position-1][41:40], records[position-1][43:42]})
+        position--;
+      records.insert(position, record);
+    endfunction
+
+    // the frame of a crossing of the scenario, records in order, then zeros
+    function void expect_frame(int crossing, record_t records [$]);
+      frame_t bits;
+      if (records.size() > FRAME_RECORDS)
+        $fatal(1, "%0d records stated for one frame", records.size());
+      bits = '0;
+      foreach (records[i])
+        bits[RECORD_BITS*i +: RECORD_BITS] = records[i];
+      frame_wanted[base + CROSSING_CYCLES * crossing + END_TO_END_CYCLES] = bits;
+    endfunction
+
+    // At every threshold from 0 to 8, each link sends a quality-0 candidate
+    // with exactly the hits the threshold asks (links 0 and 2) or all eight,
+    // and two cycles later one of quality 1, 2, 4 or 8 with the threshold's
+    // hits. Then crossings of eight quality-0 candidates with all their hits,
+    // one of which at a time is raised to quality 1.
+    function void test_quality_owner();
+      int n;
+      for (int threshold = 0; threshold <= HITS; threshold++) begin
+        record_t records [$];
+        records.delete();
+        n = 12 + 12 * threshold;
+        for (int link = 0; link < STATIONS; link++) begin
+          word_t zero, live;
+          int quality;
+          quality = 1 << ((link + threshold) % STATIONS);
+          zero = hits_candidate(0, link % 2 == 0 ? threshold : HITS, 2 * threshold);
+          live = hits_candidate(quality, threshold, 2 * threshold + 1);
+          put(link, n - 2, packet(threshold, 1));
+          send(link, n, zero, MUST_DROP);
+          send(link, n + 2, live, threshold);
+          add_record(records, record_of(link, n + 2, live, threshold));
+        end
+        expect_frame(n / CROSSING_CYCLES, records);
+      end
+
+      n = 12 + 12 * (HITS + 1);
+      for (int link = 0; link < STATIONS; link++)
+        put(link, n - 2, packet(0, 1));
+      for (int k = 0; k <= 2 * STATIONS; k++) begin
+        record_t records [$];
+        int crossing;
+        records.delete();
+        crossing = n / CROSSING_CYCLES + 4 * k;
+        for (int link = 0; link < STATIONS; link++)
+          for (int phase = 0; phase < CROSSING_CYCLES; phase += 2) begin
+            word_t word;
+            bit raised;
+            raised = k == 2 * link + phase / 2;
+            word = hits_candidate(raised ? 1 : 0, HITS, 40 + 2 * k + phase / 2);
+            send(link, CROSSING_CYCLES * crossing + phase, word, raised ? HITS : MUST_DROP);
+            if (raised)
+              add_record(records, record_of(link, CROSSING_CYCLES * crossing + phase, word, HITS));
+          end
+        expect_frame(crossing, records);
+      end
+    endfunction
+
+    // quality-0 candidates among better ones at threshold 2, each case on its own wires
+    function void test_quality_share();
+      for (int link = 0; link < STATIONS; link++) begin
+        int n;
+        put(link, 0, packet(2, 1));
+        n = 2 + link;
+        n = zero_owner_case(link, n, 10);
+        n = zero_challenger_case(link, n, 11);
+        n = zero_acceptance_case(link, n, 12);
+        n = zero_handover_case(link, n, 13, link);
+      end
+    endfunction
+
+    // A (quality 0) owns four hits. B (1) takes two of them, C (0) ties with
+    // A on the other two and loses, and D (2) takes those from A.
+    function int zero_owner_case(int link, int n, int tube);
+      word_t a, b, c, d;
+      a = hits_candidate(0, 4, tube);
+      b = with_hit(with_hit(empty_candidate(1), 0, 0, tube), 1, 1, tube);
+      c = with_hit(with_hit(empty_candidate(0), 2, 2, tube), 3, 3, tube);
+      d = with_hit(with_hit(empty_candidate(2), 4, 2, tube), 5, 3, tube);
+      send(link, n, a, MUST_DROP);
+      send(link, n + 6, b, 2);
+      send(link, n + 10, c, MUST_DROP);
+      send(link, n + 14, d, 2);
+      return n + WINDOW + 60;
+    endfunction
+
+    // O (quality 1) owns three hits, X and Y (0) claim them in O's window
+    // and lose, so O keeps all three. Z (1) comes after O's window, while X
+    // is still live, and takes two of them without a displacement.
+    function int zero_challenger_case(int link, int n, int tube);
+      word_t owner, x, y, z;
+      owner = hits_candidate(1, 3, tube);
+      x = hits_candidate(0, 3, tube);
+      y = with_hit(empty_candidate(0), 6, 1, tube);
+      z = with_hit(with_hit(empty_candidate(1), 3, 0, tube), 4, 1, tube);
+      send(link, n, owner, 3);
+      send(link, n + 4, x, MUST_DROP);
+      send(link, n + 8, y, MUST_DROP);
+      send(link, n + WINDOW + 2, z, 2);
+      return n + WINDOW + 60;
+    endfunction
+
+    // A quality-0 candidate is accepted, so a candidate one cycle after it is
+    // discarded. Candidates in cycles n+1 and n+3 would own three hits each.
+    function int zero_acceptance_case(int link, int n, int tube);
+      send(link, n, hits_candidate(0, 2, tube), MUST_DROP);
+      send(link, n + 1, hits_candidate(3, 3, tube + 32), MUST_DROP);
+      send(link, n + 2, hits_candidate(0, 1, tube + 32), MUST_DROP);
+      send(link, n + 3, hits_candidate(5, 3, tube + 32), MUST_DROP);
+      send(link, n + 4, hits_candidate(1, 3, tube + 32), 3);
+      return n + WINDOW + 60;
+    endfunction
+
+    // The owner (quality 0) of all eight layers is displaced at A+47 by a
+    // competitor of quality 1, on the layers of the link's pattern, while
+    // the link runs at full rate. Its slot is handed on at A+49 to an
+    // occupant that claims all eight layers, takes those the competitor left
+    // and loses the others to it.
+    function int zero_handover_case(int link, int n, int tube, int pattern);
+      int layers_from [STATIONS] = '{0, 1, 0, 3};
+      int layers_step [STATIONS] = '{2, 2, 1, 4};
+      word_t owner, competitor, occupant;
+      int taken;
+      owner = hits_candidate(0, HITS, tube);
+      competitor = empty_candidate(1);
+      taken = 0;
+      for (int layer = layers_from[pattern]; layer < LAYERS; layer += layers_step[pattern]) begin
+        competitor = with_hit(competitor, layer, layer, tube);
+        taken++;
+      end
+      occupant = empty_candidate(1);
+      for (int layer = 0; layer < LAYERS; layer++)
+        occupant = with_hit(occupant, 7 - layer, layer, tube);
+      send(link, n, owner, MUST_DROP);
+      for (int k = 2; k <= 44; k += 2)
+        send(link, n + k, empty_candidate(1 + random_below(15)), MUST_DROP);
+      send(link, n + 47, competitor, taken);
+      send(link, n + 49, occupant, HITS - taken >= 2 ? HITS - taken : MUST_DROP);
+      return n + 110;
+    endfunction
+
+    // Every fourth crossing, each link sends a quality-0 candidate with four
+    // hits in phase 0 and, in phase 2, one that takes two of them and two
+    // more hits, quality by a pattern that holds 0 and hits from 1 to 4.
+    // Stations 1 and 3 are masked from cycle 150 to 330, the threshold is 0
+    // and then 2 from cycle 246, and every sixth crossing has quality 0 alone.
+    function void test_quality_mask();
+      int qualities [6] = '{0, 1, 2, 4, 8, 15};
+      for (int link = 0; link < STATIONS; link++) begin
+        put(link, 0, mask_packet(0, 1, 0));
+        put(link, 246, mask_packet(2, 1, link % 2));
+        if (link % 2 == 1) begin
+          put(link, 150, mask_packet(0, 1, 1));
+          put(link, 330, mask_packet(2, 1, 0));
+        end
+      end
+      for (int j = 0; j < 36; j++) begin
+        record_t records [$];
+        int n;
+        records.delete();
+        n = 12 + 12 * j;
+        for (int link = 0; link < STATIONS; link++) begin
+          word_t zero, live;
+          int hits;
+          int threshold;
+          int quality;
+          hits = 1 + (j + link) % 4;
+          threshold = n + 2 > 246 ? 2 : 0;
+          quality = j % 6 == 5 ? 0 : qualities[(j + link) % 6];
+          zero = hits_candidate(0, 4, j);
+          live = empty_candidate(quality);
+          for (int layer = 2; layer < 2 + hits; layer++)
+            live = with_hit(live, layer, layer, j);
+          send(link, n, zero, MUST_DROP);
+          if (quality == 0 || hits < threshold) begin
+            send(link, n + 2, live, MUST_DROP);
+          end else begin
+            send_checked(link, n + 2, live, hits);
+            if (!mask_in_effect(link, n + 2 + 54))
+              add_record(records, record_of(link, n + 2, live, hits));
+          end
+        end
+        expect_frame(n / CROSSING_CYCLES, records);
+      end
+    endfunction
+
   endclass
 
 endpackage
@@ -1466,6 +1696,7 @@
   frame_t frame_bits;
 
   int window_seen;
+  int frames_stated;
 
   // checks
   function automatic string beat_text(bit frame_bit, logic [EAST_BITS-1:0] data);
@@ -1478,6 +1709,11 @@
     bit empty_seen;
     empty_seen = 0;
     previous_rank = '0;
+    if (stimulus.frame_wanted.exists(frame_start)) begin
+      frames_stated++;
+      if (frame_bits !== stimulus.frame_wanted[frame_start])
+        fail($sformatf("frame at cycle %0d: %h, stated %h", frame_start, frame_bits, stimulus.frame_wanted[frame_start]));
+    end
     for (int n = 0; n < FRAME_RECORDS; n++) begin
       record_t record;
       key_t key;
@@ -1662,6 +1898,8 @@
       $display("scenario %s: cycles %0d to %0d, %0d outcomes stated, %0d survivors seen", stimulus.scenario_name[i],
                stimulus.scenario_first[i], i + 1 < stimulus.scenario_first.size() ? stimulus.scenario_first[i + 1] - 1 : cycle - 1,
                stimulus.scenario_stated[i], scenario_seen.exists(i) ? scenario_seen[i] : 0);
+    if (stimulus.frame_wanted.num() > 0)
+      $display("run %s: %0d frames stated in full, %0d of them seen", test_name, stimulus.frame_wanted.num(), frames_stated);
     if (stimulus.left_out.num() > 0)
       $display("run %s: %0d survivors stated as left out by the mask, %0d left out by the model, %0d stated as kept",
                test_name, stimulus.left_out.num(), model_left_out.num(), kept);
@@ -1679,6 +1917,8 @@
 
     if (misses > 0)
       fail($sformatf("%0d directed outcomes missed", misses));
+    if (frames_stated != stimulus.frame_wanted.num())
+      fail($sformatf("%0d of %0d frames stated in full seen", frames_stated, stimulus.frame_wanted.num()));
     foreach (stimulus.scenario_name[i])
       if (!scenario_seen.exists(i))
         fail($sformatf("no survivor seen in %s, so it checked nothing", stimulus.scenario_name[i]));
@@ -1706,6 +1946,7 @@
     beats_seen = FRAME_BEATS;
     frame_bits = '0;
     window_seen = 0;
+    frames_stated = 0;
 
     test_name = "smoke";
     seed = 1;
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -138,6 +138,34 @@
 TB_FAULT.rtl_mask_late := s/assign kept = surv_valid & ~mask;/logic [STATIONS-1:0] mask_late;\n  always_ff @(posedge clk) mask_late <= mask;\n  assign kept = surv_valid \& ~mask_late;/
 TB_FAULT_FILE.rtl_mask_late := rtl/hsa_frame.sv
 
+# quality-0 faults of release 1.4: the model as in release 1.3 or with the
+# edge moved to quality 1, and in the partition the OR over three of the four
+# quality bits, the term inverted and the term left out
+TB_MODEL_FAULTS += quality_ignored quality_edge
+TB_RTL_FAULTS += rtl_quality_bit0 rtl_quality_bit1 rtl_quality_bit2 rtl_quality_bit3 rtl_quality_inverted rtl_quality_ignored
+TB_FAULT.quality_ignored := s/candidate.quality != 0 \&\& //
+TB_FAULT.quality_edge := s/candidate.quality != 0 \&\&/candidate.quality > 1 \&\&/
+tb_quality_live := s/assign quality_live = |final_parameters\[RECORD_QUALITY_LSB +: QUALITY_BITS\];/assign quality_live =
+TB_FAULT.rtl_quality_bit0 := $(tb_quality_live) |final_parameters[RECORD_QUALITY_LSB + 1 +: 3];/
+TB_FAULT.rtl_quality_bit1 := $(tb_quality_live) final_parameters[RECORD_QUALITY_LSB] | (|final_parameters[RECORD_QUALITY_LSB + 2 +: 2]);/
+TB_FAULT.rtl_quality_bit2 := $(tb_quality_live) (|final_parameters[RECORD_QUALITY_LSB +: 2]) | final_parameters[RECORD_QUALITY_LSB + 3];/
+TB_FAULT.rtl_quality_bit3 := $(tb_quality_live) |final_parameters[RECORD_QUALITY_LSB +: 3];/
+TB_FAULT.rtl_quality_inverted := $(tb_quality_live) ~|final_parameters[RECORD_QUALITY_LSB +: QUALITY_BITS];/
+TB_FAULT.rtl_quality_ignored := s/decision_valid \&\& quality_live \&\& /decision_valid \&\& /
+TB_FAULT_FILE.rtl_quality_bit0 := rtl/hsa_slots.sv
+TB_FAULT_FILE.rtl_quality_bit1 := rtl/hsa_slots.sv
+TB_FAULT_FILE.rtl_quality_bit2 := rtl/hsa_slots.sv
+TB_FAULT_FILE.rtl_quality_bit3 := rtl/hsa_slots.sv
+TB_FAULT_FILE.rtl_quality_inverted := rtl/hsa_slots.sv
+TB_FAULT_FILE.rtl_quality_ignored := rtl/hsa_slots.sv
+
+# frames stated in full: with the masked records in them, and keyed one cycle late
+TB_BENCH_FAULTS += stated_frame_mask stated_frame_cycle
+TB_FAULT.stated_frame_mask := s/if (!mask_in_effect(link, n + 2 + 54))/if (1)/
+TB_FAULT_FILE.stated_frame_mask := tb/hsa_top_tb.sv
+TB_FAULT.stated_frame_cycle := s/CROSSING_CYCLES \* crossing + END_TO_END_CYCLES\] = bits;/CROSSING_CYCLES * crossing + END_TO_END_CYCLES + 1] = bits;/
+TB_FAULT_FILE.stated_frame_cycle := tb/hsa_top_tb.sv
+
 TB_FAULT.latency := s/EVEN_LATENCY = 5/EVEN_LATENCY = 4/
 TB_FAULT.test_mode := s/assign reset_n = reset_sampled_n | test_mode;/assign reset_n = reset_sampled_n;/
 TB_FAULT_FILE.test_mode := rtl/hsa_top.sv
