--- a/tb/hsa_top_tb.sv
+++ b/tb/hsa_top_tb.sv
@@ -13,6 +13,9 @@
   localparam int MUST_DROP = -1;
   localparam int MUST_SURVIVE = -2;
 
+  // station mask of a packet, from release 1.2
+  localparam int PACKET_MASK = 17;
+
   class hsa_stimulus extends bench_random;
 
     // words keyed by bench cycle and link, the cycles with rst_n low and
@@ -23,9 +26,25 @@
     int    end_cycle;
     int    base;
 
+    // scenarios of the run, each with the cycle in which its first reset
+    // starts and the number of outcomes it states
+    string scenario_name [$];
+    int    scenario_first [$];
+    int    scenario_stated [$];
+    bit [31:0] start_state;
+
     int expected [key_t];
 
-    // throughput window, in crossings of the workload
+    // candidates that must survive with their expected outcome but stay out
+    // of the frames, the mask bit of every packet put, and the cycles in
+    // which the east link must carry no record
+    bit left_out [key_t];
+    bit mask_sent [STATIONS][int];
+    bit quiet [int];
+
+    // throughput window, in crossings of the workload from its cycle 0
+    bit throughput;
+    int window_base;
     int window_first;
     int window_last;
     int window_sent;
@@ -35,16 +54,57 @@
 
     function new(int seed);
       super.new(32'h9e3779b9 ^ 32'(seed * 32'h85ebca6b));
+      start_state = random_state;
       serial = 0;
-      base = RESET_CYCLES + 1;
+      base = 0;
       end_cycle = 0;
+      throughput = 0;
+      window_base = 0;
       window_first = 0;
       window_last = 0;
       window_sent = 0;
-      hold_reset(-base, RESET_CYCLES);
     endfunction
 
-    function bit build(string test_name);
+    // scenarios separated by ':', one after the other
+    function bit build(string test_list);
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_list.len(); i++)
+        if (i == test_list.len() || test_list[i] == ":") begin
+          if (i == first || !build_scenario(test_list.substr(first, i - 1)))
+            return 0;
+          first = i + 1;
+        end
+      return 1;
+    endfunction
+
+    // Every scenario starts with a reset of its own and from the generator's
+    // start value, so it draws the same traffic as in a run of its own.
+    // Serial numbers go on, so that no two candidates of a run share a key.
+    function void start_scenario(string name);
+      scenario_name.push_back(name);
+      scenario_first.push_back(end_cycle);
+      base = end_cycle + RESET_CYCLES + 1;
+      end_cycle = base;
+      random_state = start_state;
+      foreach (recent[link])
+        recent[link].delete();
+      hold_reset(-RESET_CYCLES - 1, RESET_CYCLES);
+    endfunction
+
+    function int scenario_of(int cycle);
+      int index;
+      index = 0;
+      foreach (scenario_first[i])
+        if (scenario_first[i] <= cycle)
+          index = i;
+      return index;
+    endfunction
+
+    function bit build_scenario(string test_name);
+      int stated;
+      stated = expected.num();
+      start_scenario(test_name);
       case (test_name)
         "smoke":    test_smoke();
         "random":   test_random();
@@ -56,8 +116,18 @@
         "config":   test_config();
         "rules":    test_rules();
         "order":    test_order();
+        "mask_reset":    test_mask_reset();
+        "mask_stations": test_mask_stations();
+        "mask_boundary": test_mask_boundary();
+        "mask_pair":     test_mask_pair();
+        "mask_config":   test_mask_config();
+        "mask_all":      test_mask_all();
+        "mask_hold":     test_mask_hold();
+        "mask_sender":   test_mask_sender();
+        "mask_toggle":   test_mask_toggle();
         default:    return 0;
       endcase
+      scenario_stated.push_back(expected.num() - stated);
       return 1;
     endfunction
 
@@ -76,6 +146,8 @@
     function word_t candidate(int quality);
       word_t word;
       serial++;
+      if (serial >= 2**22)
+        $fatal(1, "serial numbers of candidates wrap, so their keys would repeat");
       for (int i = 0; i < HITS; i++)
         word[HIT_BITS*i +: HIT_BITS] = {1'b0, 11'(random_word())};
       word[0] = 1'b0;
@@ -107,27 +179,61 @@
       return word;
     endfunction
 
+    // The other bits of a packet are random, except the mask, which must
+    // stay clear in the runs written before release 1.2.
     function word_t packet(int threshold, bit enable);
       word_t word;
       word = random_link_word();
       word[0] = 1'b1;
       word[CFG_THRESHOLD_LSB +: 4] = 4'(threshold);
       word[CFG_ENABLE_BIT] = enable;
+      word[PACKET_MASK] = 1'b0;
+      return word;
+    endfunction
+
+    function word_t mask_packet(int threshold, bit enable, bit mask);
+      word_t word;
+      word = packet(threshold, enable);
+      word[PACKET_MASK] = mask;
+      return word;
+    endfunction
+
+    // a sender that sets every bit outside the fields it knows
+    function word_t ones_packet(int threshold, bit enable);
+      word_t word;
+      word = '1;
+      word[CFG_THRESHOLD_LSB +: 4] = 4'(threshold);
+      word[CFG_ENABLE_BIT] = enable;
       return word;
     endfunction
 
-    // schedule, with n counted from cycle 0 of the first reset
+    // a candidate with hits on layers 0 upwards, all on one wire
+    function word_t hits_candidate(int quality, int hits, int tube);
+      word_t word;
+      word = empty_candidate(quality);
+      for (int layer = 0; layer < hits; layer++)
+        word = with_hit(word, layer, layer, tube);
+      return word;
+    endfunction
+
+    // schedule, with n counted from cycle 0 of the scenario's first reset
     function void put(int link, int n, word_t word);
       longint slot_key;
       slot_key = (longint'(base) + longint'(n)) * STATIONS + longint'(link);
+      if (base + n < scenario_first[$])
+        $fatal(1, "a word on link %0d in cycle %0d, before the scenario's reset", link, n);
       if (schedule.exists(slot_key))
         $fatal(1, "two words scheduled on link %0d in cycle %0d", link, n);
       schedule[slot_key] = word;
+      if (word[0])
+        mask_sent[link][base + n] = word[PACKET_MASK];
       if (base + n + DRAIN_CYCLES > end_cycle)
         end_cycle = base + n + DRAIN_CYCLES;
     endfunction
 
     function void expect_outcome(int link, word_t word, int outcome);
+      if (expected.exists(key_of(link, word)))
+        $fatal(1, "outcome of candidate %h of link %0d stated twice", word[PARAM_LSB +: PARAM_BITS], link);
       expected[key_of(link, word)] = outcome;
     endfunction
 
@@ -136,6 +242,38 @@
       expect_outcome(link, word, outcome);
     endfunction
 
+    // a survivor with the given outcome, kept in its frame or left out
+    function void send_survivor(int link, int n, word_t word, int outcome, bit hidden);
+      if (outcome == MUST_DROP)
+        $fatal(1, "a candidate left out by the mask must survive");
+      send(link, n, word, outcome);
+      if (hidden)
+        left_out[key_of(link, word)] = 1;
+    endfunction
+
+    function bit taken(int link, int n);
+      return schedule.exists((longint'(base) + longint'(n)) * STATIONS + longint'(link));
+    endfunction
+
+    // mask of a link after the scenario's packets up to cycle n, for
+    // scenarios without a reset after their first
+    function bit mask_in_effect(int link, int n);
+      bit mask;
+      foreach (reset_low[c])
+        if (c >= base && c <= base + n)
+          $fatal(1, "mask of link %0d asked for across a reset", link);
+      mask = 1'b0;
+      foreach (mask_sent[link][c])
+        if (c >= base && c <= base + n)
+          mask = mask_sent[link][c];
+      return mask;
+    endfunction
+
+    // a survivor of cycle n, left out when the mask after cycle n+54 is set
+    function void send_checked(int link, int n, word_t word, int outcome);
+      send_survivor(link, n, word, outcome, mask_in_effect(link, n + 54));
+    endfunction
+
     function void hold_reset(int n, int cycles);
       for (int i = 0; i < cycles; i++)
         reset_low[base + n + i] = 1;
@@ -280,6 +418,10 @@
           if (2 * SLOTS >= WINDOW)
             expect_outcome(link, word, MUST_SURVIVE);
         end
+      if (throughput)
+        $fatal(1, "a second workload in one run, which has a single throughput window");
+      throughput = 1;
+      window_base = base;
       window_first = first / CROSSING_CYCLES + 12;
       window_last = last / CROSSING_CYCLES - 12;
       for (int link = 0; link < STATIONS; link++)
@@ -996,6 +1138,282 @@
       end
     endfunction
 
+    // station mask
+
+    // Packets in the first reset and in the cycle rst_n is first high are
+    // ignored. Links 0, 1 and 3 are masked later and link 2 in the cycle
+    // before a second reset, and every mask must be 0 after it. Candidates
+    // whose frame would end after the reset starts are discarded.
+    function void test_mask_reset();
+      int set_at [STATIONS] = '{121, 122, 299, 124};
+      int epoch;
+
+      put(0, -2, mask_packet(4, 1, 1));
+      put(1, -1, mask_packet(4, 1, 1));
+      for (int link = 0; link < STATIONS; link++)
+        put(link, set_at[link], mask_packet(4, 1, 1));
+      for (int link = 0; link < STATIONS; link++)
+        for (int n = link; n < 290; n += 5) begin
+          word_t word;
+          word = hits_candidate(random_below(16), 4, n / 5);
+          if (n - n % CROSSING_CYCLES + END_TO_END_CYCLES + FRAME_BEATS > 300)
+            send(link, n, word, MUST_DROP);
+          else
+            send_survivor(link, n, word, 4, n + 54 >= set_at[link]);
+        end
+
+      hold_reset(300, 3);
+      put(3, 303, mask_packet(4, 1, 1));
+      epoch = 304;
+      put(0, epoch + 101, mask_packet(4, 1, 1));
+      for (int link = 0; link < STATIONS; link++)
+        for (int a = link; a < 250; a += 5)
+          send_survivor(link, epoch + a, hits_candidate(random_below(16), 4, a / 5), 4, link == 0 && a + 54 >= 101);
+    endfunction
+
+    // each station masked alone for 100 cycles, then stations 0 and 2 and
+    // stations 1 and 3 with overlapping masks
+    function void test_mask_stations();
+      for (int link = 0; link < STATIONS; link++) begin
+        put(link, 0, mask_packet(0, 1, 0));
+        put(link, 100 + 150 * link, mask_packet(0, 1, 1));
+        put(link, 200 + 150 * link, mask_packet(0, 1, 0));
+        put(link, 760 + 40 * (link % 2), mask_packet(0, 1, 1));
+        put(link, 840 + 40 * (link % 2), mask_packet(0, 1, 0));
+      end
+      for (int link = 0; link < STATIONS; link++)
+        for (int j = 0; 3 + 2 * link + 7 * j < 900; j++) begin
+          int n;
+          int hits;
+          n = 3 + 2 * link + 7 * j;
+          hits = 1 + j % 4;
+          if (!taken(link, n))
+            send_checked(link, n, hits_candidate(random_below(16), hits, j % 128), hits);
+        end
+    endfunction
+
+    // A packet 50 to 58 cycles after a candidate of each arrival phase, with
+    // the mask set and cleared in turn, so that every offset and phase meets
+    // both. Candidates at least 6 cycles apart keep the packets in the order
+    // of their candidates, so the survivor of case k is decided by the packet
+    // of case k-1 unless its own came at a+54 or earlier.
+    function void test_mask_boundary();
+      for (int link = 0; link < STATIONS; link++) begin
+        int n;
+        int last_packet;
+        int k;
+        put(link, 0, mask_packet(0, 1, 0));
+        n = link - 4;
+        last_packet = 0;
+        k = 0;
+        for (int round = 0; round < 2; round++)
+          for (int phase = 0; phase < 3; phase++)
+            for (int step = 0; step < 9; step++) begin
+              int offset;
+              int hits;
+              bit mask;
+              offset = 50 + (step + 2 * link) % 9;
+              mask = k % 2 == 0;
+              hits = 1 + k % HITS;
+              n += 6;
+              while (n % CROSSING_CYCLES != phase || taken(link, n) || taken(link, n + offset) || n + offset <= last_packet)
+                n++;
+              put(link, n + offset, mask_packet(0, 1, mask));
+              send_survivor(link, n, hits_candidate(random_below(16), hits, k), hits, offset <= 54 ? mask : !mask);
+              last_packet = n + offset;
+              k++;
+            end
+      end
+    endfunction
+
+    // Two survivors of one station in one crossing (phases 0 and 2) and a
+    // packet 53 to 57 cycles after the first, so that at 55 and 56 it acts on
+    // the second only. All links use the same crossings and quality 7, so the
+    // records left in a frame must close up by phase and station.
+    function void test_mask_pair();
+      for (int link = 0; link < STATIONS; link++) begin
+        bit previous;
+        previous = 0;
+        put(link, 0, mask_packet(0, 1, 0));
+        for (int k = 0; k < 20; k++) begin
+          word_t second;
+          int index;
+          int offset;
+          int first;
+          bit mask;
+          index = (k + 3 * link) % 10;
+          offset = 53 + index % 5;
+          mask = index % 2 == 0;
+          first = 12 + 12 * k;
+          second = empty_candidate(7);
+          for (int layer = 2; layer < 5; layer++)
+            second = with_hit(second, layer, layer, k);
+          put(link, first + offset, mask_packet(0, 1, mask));
+          send_survivor(link, first, hits_candidate(7, 2, k), 2, offset <= 54 ? mask : previous);
+          send_survivor(link, first + 2, second, 3, offset <= 56 ? mask : previous);
+          previous = mask;
+        end
+      end
+    endfunction
+
+    // mask with threshold and enable in one packet, and packets in consecutive cycles
+    function void test_mask_config();
+      word_t word;
+      for (int link = 0; link < STATIONS; link++)
+        put(link, 0, mask_packet(0, 1, 0));
+
+      // link 0: threshold 3 with mask 1, later threshold 1 with mask 0
+      send_survivor(0, 2, hits_candidate(5, 2, 1), 2, 0);
+      send_survivor(0, 20, hits_candidate(5, 2, 2), 2, 1);
+      send_survivor(0, 40, hits_candidate(5, 2, 3), 2, 1);
+      put(0, 60, mask_packet(3, 1, 1));
+      send(0, 61, hits_candidate(5, 2, 4), MUST_DROP);
+      send_survivor(0, 63, hits_candidate(5, 3, 5), 3, 1);
+      send(0, 80, hits_candidate(5, 1, 6), MUST_DROP);
+      send_survivor(0, 90, hits_candidate(5, 3, 7), 3, 0);
+      send(0, 128, hits_candidate(5, 2, 8), MUST_DROP);
+      put(0, 130, mask_packet(1, 1, 0));
+      send_survivor(0, 131, hits_candidate(5, 1, 9), 1, 0);
+
+      // link 1: mask 1 with enable 0, then enable 1 still masked. The refused
+      // candidate takes no hit, and the masked one keeps it against a later one.
+      send_survivor(1, 10, hits_candidate(8, 3, 70), 3, 1);
+      put(1, 50, mask_packet(0, 0, 1));
+      send(1, 51, with_hit(empty_candidate(12), 3, 3, 70), MUST_DROP);
+      put(1, 70, mask_packet(0, 1, 1));
+      word = with_hit(with_hit(empty_candidate(9), 3, 3, 70), 4, 4, 70);
+      send_survivor(1, 71, word, 2, 1);
+      word = with_hit(with_hit(empty_candidate(4), 3, 3, 70), 5, 5, 70);
+      send_survivor(1, 100, word, 1, 0);
+      put(1, 150, mask_packet(0, 1, 0));
+
+      // link 1: mask 1, then enable 0 with mask 0 at a+54 of a candidate
+      put(1, 180, mask_packet(0, 1, 1));
+      send_survivor(1, 130, hits_candidate(6, 1, 71), 1, 1);
+      send_survivor(1, 144, hits_candidate(6, 1, 72), 1, 1);
+      send_survivor(1, 146, hits_candidate(6, 1, 73), 1, 0);
+      put(1, 200, mask_packet(0, 0, 0));
+      send(1, 201, hits_candidate(6, 1, 74), MUST_DROP);
+      put(1, 230, mask_packet(0, 1, 0));
+      send_survivor(1, 231, hits_candidate(6, 1, 75), 1, 0);
+
+      // link 2: a threshold change that keeps the mask, then the same
+      // threshold with the mask cleared
+      put(2, 40, mask_packet(0, 1, 1));
+      send_survivor(2, 10, hits_candidate(5, 2, 80), 2, 1);
+      send_survivor(2, 60, hits_candidate(5, 2, 81), 2, 1);
+      put(2, 80, mask_packet(2, 1, 1));
+      send_survivor(2, 82, hits_candidate(5, 2, 82), 2, 1);
+      send(2, 84, hits_candidate(5, 1, 83), MUST_DROP);
+      send_survivor(2, 86, hits_candidate(5, 2, 84), 2, 0);
+      send(2, 88, hits_candidate(5, 1, 85), MUST_DROP);
+      put(2, 140, mask_packet(2, 1, 0));
+      send_survivor(2, 141, hits_candidate(5, 2, 86), 2, 0);
+
+      // link 3: packets in four consecutive cycles, the last one decides
+      send_survivor(3, 44, hits_candidate(5, 1, 90), 1, 0);
+      send_survivor(3, 46, hits_candidate(5, 1, 91), 1, 1);
+      send_survivor(3, 48, hits_candidate(5, 1, 92), 1, 1);
+      send_survivor(3, 50, hits_candidate(5, 1, 93), 1, 0);
+      for (int k = 0; k < 4; k++)
+        put(3, 100 + k, mask_packet(0, 1, k % 2 == 0));
+      send_survivor(3, 145, hits_candidate(5, 1, 94), 1, 0);
+      send_survivor(3, 147, hits_candidate(5, 1, 95), 1, 1);
+      send_survivor(3, 149, hits_candidate(5, 1, 96), 1, 1);
+      send_survivor(3, 151, hits_candidate(5, 1, 97), 1, 1);
+      for (int k = 0; k < 4; k++)
+        put(3, 200 + k, mask_packet(0, 1, k % 2 == 1));
+      put(3, 260, mask_packet(0, 1, 0));
+      send_survivor(3, 207, hits_candidate(5, 1, 98), 1, 0);
+    endfunction
+
+    // every station masked from cycle 150 to 450 with every link at full rate
+    function void test_mask_all();
+      int hidden_first;
+      int hidden_last;
+      int quiet_first;
+      int quiet_last;
+      for (int link = 0; link < STATIONS; link++) begin
+        put(link, 0, mask_packet(0, 1, 0));
+        put(link, 151 - (link & 1), mask_packet(0, 1, 1));
+        put(link, 451 - (link & 1), mask_packet(0, 1, 0));
+      end
+      for (int link = 0; link < STATIONS; link++)
+        for (int n = 2 + (link & 1); n < 700; n += 2)
+          send_checked(link, n, random_candidate(link, 48), MUST_SURVIVE);
+
+      // candidates of cycles 97 to 395 are left out on every link, so the
+      // frames of crossings 33 to 131 are empty
+      hidden_first = 151 - 54;
+      hidden_last = 450 - 54 - 1;
+      quiet_first = base + CROSSING_CYCLES * ((hidden_first + CROSSING_CYCLES - 1) / CROSSING_CYCLES) + END_TO_END_CYCLES;
+      quiet_last = base + CROSSING_CYCLES * ((hidden_last + 1) / CROSSING_CYCLES - 1) + END_TO_END_CYCLES + FRAME_BEATS - 1;
+      for (int c = quiet_first; c <= quiet_last; c++)
+        quiet[c] = 1;
+    endfunction
+
+    // A station masked and unmasked within the window of X, which is left
+    // out. X (quality 9) takes h1 from W and holds h4 against Y, and Z takes
+    // h4 from X. Early, the mask is set before X arrives. Otherwise it is
+    // set at x+40 and W is kept.
+    function void hold_case(int link, int x, bit early, int tube);
+      word_t w, owner, y, z;
+      w = with_hit(with_hit(with_hit(empty_candidate(5), 0, 0, tube), 1, 1, tube), 2, 2, tube);
+      owner = with_hit(with_hit(empty_candidate(9), 0, 0, tube), 3, 3, tube);
+      y = with_hit(with_hit(empty_candidate(3), 3, 3, tube), 4, 4, tube);
+      z = with_hit(with_hit(empty_candidate(12), 3, 3, tube), 5, 5, tube);
+      if (early) begin
+        put(link, x - 20, mask_packet(1, 1, 1));
+        put(link, x + 55, mask_packet(1, 1, 0));
+        send_survivor(link, x - 15, w, 2, 1);
+      end else begin
+        put(link, x + 40, mask_packet(1, 1, 1));
+        put(link, x + 56, mask_packet(1, 1, 0));
+        send_survivor(link, x - 20, w, 2, 0);
+      end
+      send_survivor(link, x, owner, 1, 1);
+      send_survivor(link, x + 10, y, 1, 0);
+      send_survivor(link, x + 30, z, 2, 0);
+    endfunction
+
+    function void test_mask_hold();
+      for (int link = 0; link < STATIONS; link++) begin
+        put(link, 0, mask_packet(1, 1, 0));
+        for (int i = 0; i < 6; i++)
+          hold_case(link, 30 + 150 * i + i % 3 + link, i % 2, 20 + i);
+      end
+    endfunction
+
+    // links 1 and 3 send packets with every bit set outside threshold and
+    // enable, until a packet with the mask clear
+    function void test_mask_sender();
+      for (int link = 0; link < STATIONS; link++)
+        put(link, 0, mask_packet(0, 1, 0));
+      put(1, 200, ones_packet(0, 1));
+      put(1, 450, mask_packet(0, 1, 0));
+      put(3, 300, ones_packet(2, 1));
+      put(3, 500, mask_packet(2, 1, 0));
+      for (int link = 0; link < STATIONS; link++)
+        for (int n = 2 + link; n < 700; n += 5)
+          if (!taken(link, n))
+            send_checked(link, n, hits_candidate(random_below(16), 3, n % 128), 3);
+    endfunction
+
+    // every link at full rate, with the mask set or cleared at random in the
+    // cycles between candidates, so that kept and left-out survivors of a
+    // station follow each other two cycles apart in every arrival phase
+    function void test_mask_toggle();
+      for (int link = 0; link < STATIONS; link++) begin
+        put(link, 0, mask_packet(0, 1, 0));
+        for (int n = 3 + (link & 1); n < 900; n += 2)
+          if (random_below(3) == 0)
+            put(link, n, mask_packet(0, 1, random_below(2)));
+      end
+      for (int link = 0; link < STATIONS; link++)
+        for (int n = 2 + (link & 1); n < 900; n += 2)
+          send_checked(link, n, random_candidate(link, 48), MUST_SURVIVE);
+    endfunction
+
   endclass
 
 endpackage
@@ -1033,10 +1451,12 @@
   bit in_reset;
   bit rst_n_before;
 
-  // candidates entered and survivors seen
+  // candidates entered and survivors seen, in the run and in each scenario
   int entry_cycle [key_t];
+  bit entered_before [key_t];
   int observed [key_t];
   int survivors_seen;
+  int scenario_seen [int];
   int end_to_end_min;
   int end_to_end_max;
 
@@ -1089,10 +1509,11 @@
       if (survivors_seen == 0 || end_to_end > end_to_end_max)
         end_to_end_max = end_to_end;
       survivors_seen++;
+      scenario_seen[stimulus.scenario_of(entered)]++;
       observed[key] = int'(record[39:36]);
 
-      if ((entered - epoch_start) / CROSSING_CYCLES >= stimulus.window_first
-          && (entered - epoch_start) / CROSSING_CYCLES < stimulus.window_last)
+      if ((entered - stimulus.window_base) / CROSSING_CYCLES >= stimulus.window_first
+          && (entered - stimulus.window_base) / CROSSING_CYCLES < stimulus.window_last)
         window_seen++;
     end
   endtask
@@ -1111,6 +1532,7 @@
     bit reset_now;
     bit test_now;
     bit held;
+    key_t key;
 
     if (failed)
       return;
@@ -1120,6 +1542,8 @@
                      beat_text(wanted[EAST_BITS], wanted[EAST_BITS-1:0]), beat_text(east_frame, east_data)));
     if (model.fault != "")
       fail($sformatf("cycle %0d: reference model: %s", cycle, model.fault));
+    if (stimulus.quiet.exists(cycle) && east_data !== '0)
+      fail($sformatf("cycle %0d: a record on the east link while every station is masked", cycle));
 
     // frame beats
     if (east_frame === 1'b1 && !in_reset) begin
@@ -1149,8 +1573,13 @@
         data[link] = stimulus.schedule[slot_key];
       west_valid[link] = valid[link];
       west_data[link] = data[link];
-      if (valid[link] && !held && !data[link][0])
-        entry_cycle[stimulus.key_of(link, data[link])] = cycle;
+      if (valid[link] && !held && !data[link][0]) begin
+        key = stimulus.key_of(link, data[link]);
+        if (entered_before.exists(key))
+          fail($sformatf("cycle %0d: candidate %h of station %0d sent a second time in the run", cycle, key[35:0], link));
+        entered_before[key] = 1;
+        entry_cycle[key] = cycle;
+      end
     end
     rst_n = !reset_now;
     test_mode = test_now;
@@ -1174,10 +1603,43 @@
 
   task automatic finish_run();
     int misses;
+    int model_left_out [key_t];
+    int kept;
     misses = 0;
+    kept = 0;
+
+    // survivors that the model kept out of their frames, with their counts
+    foreach (model.left_out[i]) begin
+      record_t record;
+      record = model.left_out[i];
+      model_left_out[{record[43:42], record[35:0]}] = int'(record[39:36]);
+    end
+    foreach (model_left_out[key])
+      if (!stimulus.left_out.exists(key)) begin
+        $display("candidate %h of station %0d left out of its frame by the model, expected in it", key[35:0], key[37:36]);
+        misses++;
+      end
+
     foreach (stimulus.expected[key]) begin
       int outcome;
       outcome = stimulus.expected[key];
+      if (stimulus.left_out.exists(key)) begin
+        if (observed.exists(key)) begin
+          $display("candidate %h of station %0d seen with %0d hits, expected to be left out by the mask",
+                   key[35:0], key[37:36], observed[key]);
+          misses++;
+        end else if (!model_left_out.exists(key)) begin
+          $display("candidate %h of station %0d is no survivor left out by the model", key[35:0], key[37:36]);
+          misses++;
+        end else if (outcome >= 0 && model_left_out[key] != outcome) begin
+          $display("candidate %h of station %0d left out with %0d hits, expected %0d",
+                   key[35:0], key[37:36], model_left_out[key], outcome);
+          misses++;
+        end
+        continue;
+      end
+      if (outcome != MUST_DROP)
+        kept++;
       if (outcome == MUST_DROP && observed.exists(key)) begin
         $display("candidate %h of station %0d survived with %0d hits, expected to be dropped",
                  key[35:0], key[37:36], observed[key]);
@@ -1196,9 +1658,16 @@
 
     $display("run %s seed %0d: %0d cycles, %0d candidates accepted by the model, %0d survivors seen, %0d outcomes checked",
              test_name, seed, cycle, model.accepted, survivors_seen, stimulus.expected.num());
+    foreach (stimulus.scenario_name[i])
+      $display("scenario %s: cycles %0d to %0d, %0d outcomes stated, %0d survivors seen", stimulus.scenario_name[i],
+               stimulus.scenario_first[i], i + 1 < stimulus.scenario_first.size() ? stimulus.scenario_first[i + 1] - 1 : cycle - 1,
+               stimulus.scenario_stated[i], scenario_seen.exists(i) ? scenario_seen[i] : 0);
+    if (stimulus.left_out.num() > 0)
+      $display("run %s: %0d survivors stated as left out by the mask, %0d left out by the model, %0d stated as kept",
+               test_name, stimulus.left_out.num(), model_left_out.num(), kept);
     if (survivors_seen > 0)
       $display("FIGURE end_to_end_cycles %0d", end_to_end_min);
-    if (test_name == "workload") begin
+    if (stimulus.throughput) begin
       real seconds;
       seconds = (stimulus.window_last - stimulus.window_first) * CROSSING_CYCLES * period_ns * 1.0e-9;
       $display("FIGURE throughput_mcps %.2f", window_seen / seconds / 1.0e6);
@@ -1210,8 +1679,9 @@
 
     if (misses > 0)
       fail($sformatf("%0d directed outcomes missed", misses));
-    if (survivors_seen == 0)
-      fail("no survivor seen, so the run checked nothing");
+    foreach (stimulus.scenario_name[i])
+      if (!scenario_seen.exists(i))
+        fail($sformatf("no survivor seen in %s, so it checked nothing", stimulus.scenario_name[i]));
     if (end_to_end_min != END_TO_END_CYCLES || end_to_end_max != END_TO_END_CYCLES)
       fail($sformatf("end-to-end latency %0d to %0d cycles, expected %0d", end_to_end_min, end_to_end_max, END_TO_END_CYCLES));
     if (!failed)
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -66,13 +66,54 @@
 
 # Each fault is planted in a copy of the reference model, the latency testbench
 # or an RTL file under build/, and at least one run must fail on it.
-TB_MODEL_FAULTS := tie window two_cycle order threshold
+TB_MODEL_FAULTS := tie window two_cycle order threshold mask_early mask_late mask_ignored mask_acceptance mask_reset mask_station
 TB_RTL_FAULTS := test_mode reuse clear_even clear_odd close_early close_late bypass_prior write_late
 TB_FAULT.tie := s/holder.quality >= challenger.quality/holder.quality > challenger.quality/
 TB_FAULT.window := s/now - holder.arrival < WINDOW/now - holder.arrival < WINDOW - 1/
 TB_FAULT.two_cycle := s/last_accepted\[s\] == now - 1/last_accepted[s] == now - 2/
 TB_FAULT.order := s/return a\[41:40\] < b\[41:40\]/return a[41:40] > b[41:40]/
 TB_FAULT.threshold := s/candidate.count >= candidate.threshold/candidate.count > candidate.threshold/
+TB_FAULT.mask_early := s/MASK_DELAY = 54/MASK_DELAY = 53/
+TB_FAULT.mask_late := s/MASK_DELAY = 54/MASK_DELAY = 55/
+TB_FAULT.mask_ignored := s/mask\[s\] = word\[MASK_BIT\];/mask[s] = 0;/
+TB_FAULT.mask_acceptance := s/survivor.arrival + MASK_DELAY/survivor.arrival - 1/
+TB_FAULT.mask_reset := s/mask\[s\] = 0;//
+TB_FAULT.mask_station := s/masked(survivor.station,/masked(survivor.station ^ 1,/
+
+# Faults in the bench's own statements, where the model and the design still
+# agree, show that the stated outcomes and the empty frames are checked.
+TB_BENCH_FAULTS := stated_boundary stated_left_out quiet_early scenario_seen scenario_reset mask_relative key_repeat \
+  serial_wrap word_early mask_across_reset
+TB_FAULT.stated_boundary := s/offset <= 54 ? mask : !mask/offset <= 53 ? mask : !mask/
+TB_FAULT_FILE.stated_boundary := tb/hsa_top_tb.sv
+TB_FAULT.stated_left_out := s/if (hidden)$$/if (hidden \&\& link == 3)/
+TB_FAULT_FILE.stated_left_out := tb/hsa_top_tb.sv
+TB_FAULT.quiet_early := s/hidden_first = 151 - 54;/hidden_first = 151 - 57;/
+TB_FAULT_FILE.quiet_early := tb/hsa_top_tb.sv
+
+# Faults in the bookkeeping of several scenarios in one run: survivors counted
+# for the first scenario only, no reset between scenarios, masks keyed by the
+# scenario's own cycle as in a run of one scenario, keys of candidates that
+# repeat, and the guards on serial numbers, words ahead of a scenario's reset
+# and a mask asked for across a reset.
+TB_FAULT.scenario_seen := s/          index = i;/          index = 0;/
+TB_FAULT_FILE.scenario_seen := tb/hsa_top_tb.sv
+TB_FAULT.scenario_reset := s/      hold_reset(-RESET_CYCLES - 1, RESET_CYCLES);/      if (scenario_first.size() == 1) hold_reset(-RESET_CYCLES - 1, RESET_CYCLES);/
+TB_FAULT_FILE.scenario_reset := tb/hsa_top_tb.sv
+TB_FAULT.mask_relative := s/mask_sent\[link\]\[base + n\] = /mask_sent[link][n] = /;/foreach (mask_sent/,+1s/c >= base \&\& c <= base + n/c <= n/
+TB_FAULT_FILE.mask_relative := tb/hsa_top_tb.sv
+TB_FAULT.key_repeat := s/      serial++;/      serial = 1;/
+TB_FAULT_FILE.key_repeat := tb/hsa_top_tb.sv
+TB_FAULT.serial_wrap := s/serial >= 2\*\*22/serial >= 2**10/
+TB_FAULT_FILE.serial_wrap := tb/hsa_top_tb.sv
+TB_FAULT.word_early := s/put(0, -2, mask_packet(4, 1, 1));/put(0, -6, mask_packet(4, 1, 1));/
+TB_FAULT_FILE.word_early := tb/hsa_top_tb.sv
+TB_FAULT.mask_across_reset := s/      put(1, 450, mask_packet(0, 1, 0));/      put(1, 450, mask_packet(0, 1, 0));\n      hold_reset(600, 2);/
+TB_FAULT_FILE.mask_across_reset := tb/hsa_top_tb.sv
+
+# lists of scenarios that the bench must refuse
+TB_BAD_LISTS := +test=workload:workload +test=abc::order +test=abc:none
+
 TB_FAULT.latency := s/EVEN_LATENCY = 5/EVEN_LATENCY = 4/
 TB_FAULT.test_mode := s/assign reset_n = reset_sampled_n | test_mode;/assign reset_n = reset_sampled_n;/
 TB_FAULT_FILE.test_mode := rtl/hsa_top.sv
@@ -100,7 +141,7 @@
 	@! cmp -s $(call tb_planted,$(1),$(2)) $(2) || { echo "fault $(1): nothing planted"; exit 1; }
 endef
 
-# RTL faults build without the RTL's assertions, as the mutation check runs them
+# faults in the RTL or the bench build without the RTL's assertions, as the mutation check runs them
 $(TB)/fault/%/V$(TB_TOP): $(TB_RTL) $(TB_BENCH) $(TB_SHARED)
 	$(call tb_plant,$*,$(call tb_fault_file,$*))
 	$(call tb_build,$(@D),$(TB_TOP),$(if $(TB_FAULT_FILE.$*),--no-assert) $(patsubst $(call tb_fault_file,$*),$(call tb_planted,$*,$(call tb_fault_file,$*)),$(TB_RTL) $(TB_BENCH)))
@@ -120,9 +161,22 @@
 	  fi; \
 	done;
 
-bench-fault: $(foreach fault,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS),$(TB)/fault/$(fault)/V$(TB_TOP)) $(TB)/fault/latency/Vhsa_latency_tb
+# the same for each bad list of scenarios on the bench as it is
+tb_refuse = mkdir -p $(TB)/fault/lists; \
+	for list in $(1); do \
+	  if tb/runs.sh $(TB)/fault/lists $(TB_PERIOD) "$$list" $(TB)/verilator/V$(TB_TOP) > $(TB)/fault/lists/runs.txt; then \
+	    missed=$$((missed + 1)); echo "missed  $$list: the run passed"; \
+	  else \
+	    caught=$$((caught + 1)); \
+	    echo "caught  $$list: $$(grep -m 1 '^FAIL' $(TB)/fault/lists/runs.txt | cut -c 7-)"; \
+	  fi; \
+	done;
+
+bench-fault: $(foreach fault,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS) $(TB_BENCH_FAULTS),$(TB)/fault/$(fault)/V$(TB_TOP)) \
+  $(TB)/fault/latency/Vhsa_latency_tb $(TB)/verilator/V$(TB_TOP)
 	@caught=0; missed=0; \
-	$(call tb_catch,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS),V$(TB_TOP),$(TB_RUNS)) \
+	$(call tb_catch,$(TB_MODEL_FAULTS) $(TB_RTL_FAULTS) $(TB_BENCH_FAULTS),V$(TB_TOP),$(TB_RUNS)) \
+	$(call tb_refuse,$(TB_BAD_LISTS)) \
 	$(call tb_catch,latency,Vhsa_latency_tb,+test=latency) \
 	echo "$$caught caught, $$missed missed"; \
 	[ $$missed -eq 0 ]
