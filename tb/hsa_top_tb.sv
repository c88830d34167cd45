package hsa_stimulus_pkg;

  import hsa_pkg::*;
  import hsa_model_pkg::*;
  import bench_pkg::*;

  typedef bit [PARAM_BITS+1:0] key_t;

  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = END_TO_END_CYCLES + 12;

  // outcomes a directed case can demand of a candidate
  localparam int MUST_DROP = -1;
  localparam int MUST_SURVIVE = -2;

  class hsa_stimulus extends bench_random;

    // words keyed by bench cycle and link, the cycles with rst_n low and
    // those with test_mode high
    word_t schedule [longint];
    bit    reset_low [int];
    bit    test_high [int];
    int    end_cycle;
    int    base;

    int expected [key_t];

    // throughput window, in crossings of the workload
    int window_first;
    int window_last;
    int window_sent;

    int    serial;
    word_t recent [STATIONS][$];

    function new(int seed);
      super.new(32'h9e3779b9 ^ 32'(seed * 32'h85ebca6b));
      serial = 0;
      base = RESET_CYCLES + 1;
      end_cycle = 0;
      window_first = 0;
      window_last = 0;
      window_sent = 0;
      hold_reset(-base, RESET_CYCLES);
    endfunction

    function bit build(string test_name);
      case (test_name)
        "smoke":    test_smoke();
        "random":   test_random();
        "workload": test_workload();
        "hotspot":  test_hotspot();
        "window":   test_window();
        "abc":      test_abc();
        "reset":    test_reset();
        "config":   test_config();
        "rules":    test_rules();
        "order":    test_order();
        default:    return 0;
      endcase
      return 1;
    endfunction

    function word_t random_link_word();
      word_t word;
      for (int i = 0; i < LINK_BITS; i += 32)
        word = (word << 32) | word_t'(random_word());
      return word;
    endfunction

    function key_t key_of(int link, word_t word);
      return {2'(link), word[PARAM_LSB +: PARAM_BITS]};
    endfunction

    // word builders
    function word_t candidate(int quality);
      word_t word;
      serial++;
      for (int i = 0; i < HITS; i++)
        word[HIT_BITS*i +: HIT_BITS] = {1'b0, 11'(random_word())};
      word[0] = 1'b0;
      word[105:96] = 10'(serial >> 12);
      word[115:106] = 10'(random_word());
      word[119:116] = 4'(quality);
      word[131:120] = 12'(serial);
      return word;
    endfunction

    // the spare bit of field 0 marks a packet, the others are ignored
    function word_t with_hit(word_t word, int field, int layer, int tube);
      bit spare;
      spare = field != 0 && (field + layer + tube) % 2 == 1;
      word[HIT_BITS*field +: HIT_BITS] = {1'b1, 3'(layer), 7'(tube), spare};
      return word;
    endfunction

    function word_t without_hit(word_t word, int field);
      word[HIT_BITS*field + 11] = 1'b0;
      return word;
    endfunction

    function word_t empty_candidate(int quality);
      word_t word;
      word = candidate(quality);
      for (int field = 0; field < HITS; field++)
        word = without_hit(word, field);
      return word;
    endfunction

    function word_t packet(int threshold, bit enable);
      word_t word;
      word = random_link_word();
      word[0] = 1'b1;
      word[CFG_THRESHOLD_LSB +: 4] = 4'(threshold);
      word[CFG_ENABLE_BIT] = enable;
      return word;
    endfunction

    // schedule, with n counted from cycle 0 of the first reset
    function void put(int link, int n, word_t word);
      longint slot_key;
      slot_key = (longint'(base) + longint'(n)) * STATIONS + longint'(link);
      if (schedule.exists(slot_key))
        $fatal(1, "two words scheduled on link %0d in cycle %0d", link, n);
      schedule[slot_key] = word;
      if (base + n + DRAIN_CYCLES > end_cycle)
        end_cycle = base + n + DRAIN_CYCLES;
    endfunction

    function void expect_outcome(int link, word_t word, int outcome);
      expected[key_of(link, word)] = outcome;
    endfunction

    function void send(int link, int n, word_t word, int outcome);
      put(link, n, word);
      expect_outcome(link, word, outcome);
    endfunction

    function void hold_reset(int n, int cycles);
      for (int i = 0; i < cycles; i++)
        reset_low[base + n + i] = 1;
    endfunction

    function void hold_test_mode(int n, int cycles);
      for (int i = 0; i < cycles; i++)
        test_high[base + n + i] = 1;
    endfunction

    // random traffic with ghosts, one generator state for each link
    // Every draw is a statement of its own and never sits in a branch.
    // Simulators differ in whether they evaluate the calls of both arms of
    // a conditional assignment, and the traffic must be the same in all.
    function word_t random_candidate(int link, int wires);
      word_t word;
      bit ghosting;
      int pick;
      int quality;
      int choice;
      int few;
      int many;
      int changes;
      int field;
      int layer;
      int tube;
      int drop;

      pick = random_below(3);
      quality = random_below(16);
      if (pick == 0)
        quality = 6 + quality % 3;
      word = candidate(quality);

      // a ghost copies the hits of a recent candidate and changes up to two
      pick = random_below(100);
      choice = random_below(6);
      few = random_below(3);
      many = random_below(HITS + 1);
      ghosting = recent[link].size() > 0 && pick < 60;
      if (ghosting)
        word[HITS*HIT_BITS-1:0] = recent[link][choice % recent[link].size()][HITS*HIT_BITS-1:0];
      changes = ghosting ? few : many;

      for (int k = 0; k < changes; k++) begin
        field = random_below(HITS);
        layer = random_below(LAYERS);
        tube = random_below(wires);
        drop = random_below(4);
        if (ghosting && drop == 0)
          word = without_hit(word, field);
        else
          word = with_hit(word, field, layer, tube);
      end
      recent[link].push_back(word);
      if (recent[link].size() > 6)
        void'(recent[link].pop_front());
      return word;
    endfunction

    function void random_traffic(int first, int last, int wires, int rule_breakers);
      for (int link = 0; link < STATIONS; link++) begin
        int n;
        n = first + random_below(3);
        while (n <= last) begin
          int pick;
          pick = random_below(1000);
          if (pick < 8) begin
            int threshold;
            bit enable;
            pick = random_below(10);
            threshold = random_below(8);
            if (pick != 0)
              threshold = threshold % 7;
            else
              threshold = 8 + threshold;
            enable = random_below(8) != 0;
            put(link, n, packet(threshold, enable));
            n += 1 + random_below(2);
          end else if (pick < 480) begin
            put(link, n, random_candidate(link, wires));
            pick = random_below(100);
            n += pick < rule_breakers ? 1 : 2;
          end else begin
            n += 1;
          end
        end
      end
    endfunction

    // tests

    // a loser, a displaced owner, a winner and a later owner on every link
    function void test_smoke();
      for (int link = 0; link < STATIONS; link++) begin
        word_t first_owner, loser, winner, later;
        int offset;
        offset = link;
        first_owner = candidate(8);
        loser = candidate(6);
        winner = candidate(12);
        later = candidate(1);
        for (int layer = 0; layer < 6; layer++) begin
          first_owner = with_hit(first_owner, layer, layer, 5 + link);
          loser = with_hit(loser, layer, layer, 5 + link);
          later = with_hit(later, 7 - layer, layer, 5 + link);
        end
        for (int layer = 0; layer < 3; layer++)
          winner = with_hit(winner, layer, layer, 5 + link);
        for (int layer = 5; layer < 8; layer++)
          winner = with_hit(winner, layer, layer, 40 + link);
        for (int field = 3; field < 5; field++)
          winner = without_hit(winner, field);
        put(link, offset, first_owner);
        put(link, offset + 2, loser);
        put(link, offset + 7, winner);
        put(link, offset + 60, later);
        expect_outcome(link, first_owner, MUST_DROP);
        expect_outcome(link, loser, MUST_DROP);
        expect_outcome(link, winner, 6);
        expect_outcome(link, later, 6);
      end
    endfunction

    function void test_random();
      random_traffic(0, 2600, 24, 4);
    endfunction

    // every link at full rate, threshold 0, so every accepted candidate survives
    function void test_workload();
      int first;
      int last;
      for (int link = 0; link < STATIONS; link++)
        put(link, 0, packet(0, 1));
      first = 2;
      last = first + 1200;
      for (int link = 0; link < STATIONS; link++)
        for (int n = first + (link & 1); n < last; n += 2) begin
          word_t word;
          word = random_candidate(link, 48);
          put(link, n, word);
          if (2 * SLOTS >= WINDOW)
            expect_outcome(link, word, MUST_SURVIVE);
        end
      window_first = first / CROSSING_CYCLES + 12;
      window_last = last / CROSSING_CYCLES - 12;
      for (int link = 0; link < STATIONS; link++)
        for (int n = first + (link & 1); n < last; n += 2)
          if (n / CROSSING_CYCLES >= window_first && n / CROSSING_CYCLES < window_last)
            window_sent++;
    endfunction

    // one entry looked up by every candidate, by every other one, and at random gaps
    function void test_hotspot();
      int hot_layer [STATIONS] = '{0, 3, 4, 7};
      int bypass_layer [STATIONS] = '{2, 3, 6, 7};
      for (int link = 0; link < STATIONS; link++) begin
        int n;
        int layer;
        layer = hot_layer[link];
        put(link, 0, packet(0, 1));
        n = 2 + link;

        for (int k = 0; k < 64; k++) begin
          word_t word;
          int quality;
          quality = random_below(16);
          case (k / 16)
            0: quality = k % 16;
            1: quality = 7;
            2: quality = 15 - k % 16;
            default: ;
          endcase
          word = candidate(quality);
          word = with_hit(word, 0, layer, 9);
          word = with_hit(word, 1, layer ^ 1, 9);
          word = with_hit(word, 2, (layer + 2) % LAYERS, random_below(4));
          word = with_hit(word, 3, (layer + 5) % LAYERS, random_below(4));
          put(link, n, word);
          n += 2;
        end

        for (int k = 0; k < 48; k++) begin
          word_t word;
          word = candidate(random_below(16));
          if (k % 2 == 0) begin
            word = with_hit(word, 0, layer, 9);
          end else begin
            word = with_hit(word, 0, layer, 10);
            word = with_hit(word, 1, layer ^ 1, 9);
          end
          put(link, n, word);
          n += 2;
        end

        for (int k = 0; k < 64; k++) begin
          word_t word;
          word = candidate(random_below(16));
          word = with_hit(word, random_below(HITS), layer, 9);
          put(link, n, word);
          n += 2 + random_below(5);
        end

        // the one-bypass-register counterexample of the protocol models at
        // threshold 1, with B two and three cycles behind A
        put(link, n + 60, packet(1, 1));
        n = bypass_case(link, n + 62, bypass_layer[link], 2);
        n = bypass_case(link, n, bypass_layer[link], 3);
      end
    endfunction

    // X leaves a lower quality in the entry, A takes it, B ties with A and loses
    function int bypass_case(int link, int n, int layer, int distance);
      word_t x, a, b;
      x = with_hit(candidate(3), 0, layer, 40);
      a = with_hit(candidate(7), 1, layer, 40);
      b = with_hit(candidate(7), 2, layer, 40);
      send(link, n, x, 1);
      send(link, n + 100, a, 1);
      send(link, n + 100 + distance, b, MUST_DROP);
      return n + 100 + WINDOW + 60;
    endfunction

    // competitor of owner A at A+44 to A+48, stronger, equal or weaker, with
    // the link at full rate so that A's slot is handed on at A+48
    function int window_case(int link, int n, int distance, int strength, int layer, int fill);
      word_t owner, competitor;
      int owner_quality;
      int competitor_quality;
      owner_quality = 8;
      competitor_quality = strength > 0 ? 12 : (strength == 0 ? 8 : 3);
      owner = candidate(owner_quality);
      owner = with_hit(owner, 0, layer, 17);
      owner = with_hit(owner, 1, (layer + 1) % LAYERS, 90 + link);
      owner = with_hit(owner, 2, (layer + 4) % LAYERS, 91 + link);
      competitor = candidate(competitor_quality);
      competitor = with_hit(competitor, 5, layer, 17);
      put(link, n, owner);
      put(link, n + distance, competitor);

      for (int k = 2; k < distance + 10; k += 2) begin
        int at;
        int field;
        word_t filler;
        at = (k < distance - 1) ? k : k + (distance & 1);
        if (at == distance || at - distance == 1 || distance - at == 1)
          continue;
        filler = candidate(random_below(16));
        field = random_below(HITS);
        if (fill != 0)
          filler = with_hit(filler, field, k % LAYERS, 64 + (n / 2 + k) % 24);
        put(link, n + at, filler);
      end

      if (distance < WINDOW && strength > 0) begin
        expect_outcome(link, owner, 2);
        expect_outcome(link, competitor, 1);
      end else if (distance < WINDOW) begin
        expect_outcome(link, owner, 3);
        expect_outcome(link, competitor, 0);
      end else begin
        expect_outcome(link, owner, 3);
        expect_outcome(link, competitor, 1);
      end
      return n + distance + 60;
    endfunction

    // next occupant of a slot at A+48, with A's hits, with none, or with odd layers only
    function int handover_case(int link, int n, int variant);
      word_t owner, occupant;
      owner = candidate(9);
      for (int layer = 0; layer < LAYERS; layer++)
        owner = with_hit(owner, layer, layer, 20 + link);
      occupant = candidate(variant == 0 ? 2 : 14);
      case (variant)
        0, 1: for (int layer = 0; layer < LAYERS; layer++)
                occupant = with_hit(occupant, 7 - layer, layer, 20 + link);
        2: for (int field = 0; field < HITS; field++)
             occupant = without_hit(occupant, field);
        default: for (int layer = 1; layer < LAYERS; layer += 2)
                   occupant = with_hit(occupant, layer, layer, 30 + link);
      endcase
      put(link, n, owner);
      for (int k = 2; k < WINDOW; k += 2)
        put(link, n + k, candidate(random_below(16)));
      put(link, n + WINDOW, occupant);
      expect_outcome(link, owner, 8);
      expect_outcome(link, occupant, variant < 2 ? 8 : (variant == 2 ? 0 : 4));
      return n + WINDOW + 60;
    endfunction

    // a competitor at A+47 that displaces A on every layer, retractions in one cycle
    function int late_displacement_case(int link, int n, int layers_from, int layers_step);
      word_t owner, competitor;
      int taken;
      owner = candidate(5);
      competitor = candidate(6);
      taken = 0;
      for (int layer = 0; layer < LAYERS; layer++)
        owner = with_hit(owner, layer, layer, 50 + link);
      for (int layer = layers_from; layer < LAYERS; layer += layers_step) begin
        competitor = with_hit(competitor, layer, layer, 50 + link);
        taken++;
      end
      put(link, n, owner);
      for (int k = 2; k <= 44; k += 2)
        put(link, n + k, candidate(random_below(16)));
      put(link, n + 47, competitor);
      put(link, n + 49, candidate(random_below(16)));
      expect_outcome(link, owner, LAYERS - taken);
      expect_outcome(link, competitor, taken);
      return n + 110;
    endfunction

    function void test_window();
      int n [STATIONS];
      int layer [STATIONS] = '{0, 1, 6, 7};
      for (int link = 0; link < STATIONS; link++) begin
        put(link, 0, packet(0, 1));
        n[link] = 2;
      end
      for (int link = 0; link < STATIONS; link++) begin
        for (int distance = 44; distance <= 48; distance++)
          for (int strength = -1; strength <= 1; strength++)
            n[link] = window_case(link, n[link], distance, strength, layer[link], (distance + strength + link) % 2);
        for (int variant = 0; variant < 4; variant++)
          n[link] = handover_case(link, n[link], variant);
      end
      n[0] = late_displacement_case(0, n[0], 0, 2);
      n[1] = late_displacement_case(1, n[1], 1, 2);
      n[2] = late_displacement_case(2, n[2], 0, 1);
      n[3] = late_displacement_case(3, n[3], 3, 4);

      // the protocol models' counterexamples, at threshold 1
      for (int link = 0; link < STATIONS; link++) begin
        put(link, n[link], packet(1, 1));
        n[link] = early_reallocation_case(link, n[link] + 2, model_layer(link, 0));
        n[link] = pair_case(link, n[link], model_layer(link, 1), 5, 5, 9, WINDOW - 1);
        for (int distance = WINDOW - 4; distance < WINDOW; distance++)
          n[link] = pair_case(link, n[link], model_layer(link, 1), 17, 9, 9, distance);
        n[link] = decision_clear_case(link, n[link], model_layer(link, 0));
      end
    endfunction

    // Link 0 takes the layer of a counterexample as the models found it, link 1
    // the layer of the other parity in the same bank, links 2 and 3 the same
    // two in bank 2.
    function int model_layer(int link, int layer);
      return (layer ^ (link & 1)) + 4 * (link / 2);
    endfunction

    // empty candidates every other cycle, so that the candidate at the end
    // takes the slot of the candidate at the start
    function void fill_window(int link, int first, int last);
      for (int n = first; n < last; n += 2)
        put(link, n, candidate(random_below(16)));
    endfunction

    // A with no hit on the layer, B in A's slot at A+48 and D at A+60 on one
    // hit: A's close must not clear B's record, so D loses
    function int early_reallocation_case(int link, int n, int layer);
      word_t a, b, d;
      a = with_hit(candidate(5), 1, (layer + 2) % LAYERS, 17);
      b = with_hit(candidate(5), 0, layer, 17);
      d = with_hit(candidate(5), 3, layer, 17);
      send(link, n, a, 1);
      fill_window(link, n + 2, n + WINDOW);
      send(link, n + WINDOW, b, 1);
      send(link, n + WINDOW + 12, d, MUST_DROP);
      return n + WINDOW + 80;
    endfunction

    // A and C on one hit, C inside A's window. A stronger C takes the hit, and
    // its retraction must reach A's decision. Otherwise A's record is still
    // held and C loses.
    function int pair_case(int link, int n, int layer, int tube, int a_quality, int c_quality, int distance);
      word_t a, c;
      bit taken;
      taken = c_quality > a_quality;
      a = with_hit(candidate(a_quality), 0, layer, tube);
      c = with_hit(candidate(c_quality), 2, layer, tube);
      send(link, n, a, taken ? MUST_DROP : 1);
      send(link, n + distance, c, taken ? 1 : MUST_DROP);
      return n + WINDOW + 60;
    endfunction

    // B in A's slot at A+48 on A's hit and quality finds no live owner
    function int decision_clear_case(int link, int n, int layer);
      word_t a, b;
      a = with_hit(candidate(5), 0, layer, 17);
      b = with_hit(candidate(5), 7, layer, 17);
      send(link, n, a, 1);
      fill_window(link, n + 2, n + WINDOW);
      send(link, n + WINDOW, b, 1);
      return n + WINDOW + 80;
    endfunction

    // A (quality 9), B (30 cycles later, 7) and C (50 cycles later, 5) on one wire
    function void test_abc();
      int wires [STATIONS] = '{17, 100, 0, 127};
      int layer [STATIONS] = '{0, 3, 6, 7};
      for (int link = 0; link < STATIONS; link++) begin
        word_t a, b, c, d;
        int n;
        put(link, 0, packet(1, 1));
        n = 3 + link;
        a = with_hit(candidate(9), link, layer[link], wires[link]);
        b = with_hit(candidate(7), 7 - link, layer[link], wires[link]);
        c = with_hit(candidate(5), 0, layer[link], wires[link]);
        d = with_hit(candidate(3), 4, layer[link], wires[link]);
        put(link, n, a);
        put(link, n + 30, b);
        put(link, n + 50, c);
        put(link, n + 60, d);
        expect_outcome(link, a, 1);
        expect_outcome(link, b, MUST_DROP);
        expect_outcome(link, c, 1);
        expect_outcome(link, d, MUST_DROP);

        // the same with the link at full rate around them
        if (link >= 2)
          for (int k = 2; k < 90; k += 2)
            if (k != 30 && k != 50 && k != 60)
              put(link, n + k, with_hit(candidate(random_below(16)), 1, (layer[link] + 1) % LAYERS, 40 + k / 2));
      end
    endfunction

    // reset in mid-traffic, with words in the cycle rst_n first reads high and the one after
    function void after_reset(int r);
      word_t word;

      // a packet in r is ignored, so the threshold is still 4
      put(0, r, packet(0, 1));
      word = candidate(3);
      word = with_hit(word, 0, 1, 111);
      word = with_hit(word, 1, 2, 111);
      send(0, r + 1, word, MUST_DROP);

      // a candidate in r is ignored, so the one in r+1 takes the hits
      word = candidate(15);
      for (int layer = 0; layer < 4; layer++)
        word = with_hit(word, layer, layer, 112);
      send(1, r, word, MUST_DROP);
      word = candidate(1);
      for (int layer = 0; layer < 4; layer++)
        word = with_hit(word, layer, layer, 112);
      send(1, r + 1, word, 4);

      // a packet in r+1 applies from r+2
      put(2, r + 1, packet(0, 1));
      send(2, r + 2, empty_candidate(7), 0);

      // enable is back to 1 after reset, and the two-cycle rule holds at once
      put(3, r, packet(4, 0));
      word = candidate(6);
      for (int layer = 0; layer < 4; layer++)
        word = with_hit(word, layer, 7 - layer, 113);
      send(3, r + 1, word, 4);
      word = candidate(9);
      for (int layer = 0; layer < 4; layer++)
        word = with_hit(word, layer, 7 - layer, 113);
      send(3, r + 2, word, MUST_DROP);
    endfunction

    function void test_reset();
      int t;

      // words in the cycle before cycle 0 of the first reset are ignored
      after_reset(-1);
      random_traffic(8, 400, 16, 3);
      for (int link = 0; link < STATIONS; link++)
        put(link, 401 + link, packet(7 + link, link != 3));

      // one cycle low, with frames on the east link
      t = 430;
      random_traffic(405, t, 16, 3);
      hold_reset(t, 1);
      after_reset(t + 1);
      random_traffic(t + 4, t + 300, 16, 3);

      // several cycles low, with words offered throughout
      t = t + 320;
      random_traffic(t - 19, t + 5, 16, 3);
      hold_reset(t, 6);
      after_reset(t + 6);
      random_traffic(t + 9, t + 260, 16, 3);

      test_mode_pulse(t + 290);
    endfunction

    // rst_n pulsed low with test_mode high, in mid-traffic and with frames on
    // the east link: the block must not reset
    function void test_mode_pulse(int t);
      int pulse;
      int directed [3];
      pulse = t + 100;
      directed = '{t + 70, pulse, pulse + 3};
      for (int link = 0; link < STATIONS; link++) begin
        word_t owner, challenger, late;
        owner = candidate(5);
        challenger = candidate(9);
        late = candidate(2);
        for (int layer = 0; layer < 4; layer++)
          owner = with_hit(owner, layer, layer, 120 + link);
        for (int layer = 0; layer < 2; layer++)
          challenger = with_hit(challenger, layer, layer, 120 + link);
        for (int layer = 4; layer < 6; layer++)
          late = with_hit(late, layer, layer, 120 + link);

        put(link, t, packet(1, 1));
        send(link, directed[0], owner, 2);
        send(link, directed[1], challenger, 2);
        send(link, directed[2], late, 2);
        for (int n = t + 2 + link; n < t + 180; n += 2 + random_below(2)) begin
          bit near;
          near = 0;
          foreach (directed[i])
            near |= n - directed[i] <= 1 && directed[i] - n <= 1;
          if (!near)
            put(link, n, random_candidate(link, 16));
        end
      end

      // the reset register is released in pulse + 3, ahead of test_mode
      hold_test_mode(pulse - 4, 12);
      hold_reset(pulse, 3);
    endfunction

    // packets next to candidates, threshold in effect at arrival, enable
    function void test_config();
      word_t word, owner;
      int n;

      // link 0: packets between candidates two cycles apart
      n = 100;
      word = candidate(4);
      for (int field = 0; field < 3; field++)
        word = with_hit(word, field, field, 60);
      send(0, n, word, MUST_DROP);
      put(0, n + 1, packet(0, 1));
      word = candidate(4);
      for (int field = 0; field < 3; field++)
        word = with_hit(word, field, field + 3, 60);
      send(0, n + 2, word, 3);
      put(0, n + 3, packet(8, 1));
      word = candidate(4);
      for (int field = 0; field < HITS; field++)
        word = with_hit(word, field, field, 61);
      send(0, n + 4, word, 8);
      word = candidate(4);
      for (int field = 0; field < 7; field++)
        word = with_hit(word, field, field, 62);
      word = without_hit(word, 7);
      send(0, n + 6, word, MUST_DROP);
      put(0, n + 7, packet(9, 1));
      word = candidate(4);
      for (int field = 0; field < HITS; field++)
        word = with_hit(word, field, field, 63);
      send(0, n + 8, word, MUST_DROP);
      put(0, n + 9, packet(15, 1));
      put(0, n + 10, packet(0, 1));
      send(0, n + 11, empty_candidate(4), 0);

      // link 1: a disabled station's candidates take no hit
      owner = candidate(5);
      for (int field = 0; field < 4; field++)
        owner = with_hit(owner, field, field, 70);
      send(1, 90, owner, 4);
      put(1, 100, packet(4, 0));
      word = candidate(15);
      for (int field = 0; field < 4; field++)
        word = with_hit(word, field, field, 70);
      send(1, 101, word, MUST_DROP);
      send(1, 103, word ^ (word_t'(1) << 120), MUST_DROP);
      put(1, 104, packet(1, 1));
      word = candidate(1);
      word = with_hit(word, 0, 0, 70);
      word = with_hit(word, 1, 5, 70);
      send(1, 105, word, 1);
      put(1, 118, packet(1, 0));
      put(1, 120, packet(2, 1));
      word = with_hit(with_hit(candidate(3), 0, 6, 71), 1, 7, 71);
      send(1, 121, word, 2);
      put(1, 122, packet(0, 0));
      send(1, 123, with_hit(candidate(3), 0, 6, 72), MUST_DROP);
      put(1, 125, packet(0, 1));
      send(1, 126, with_hit(candidate(3), 0, 6, 73), 1);

      // link 2: a threshold change right after every candidate
      for (int k = 0; k < 12; k++) begin
        int hits;
        hits = k % 5;
        word = candidate(random_below(16));
        for (int field = 0; field < HITS; field++)
          word = field < hits ? with_hit(word, field, field, 80 + k) : without_hit(word, field);
        put(2, 200 + 2 * k, word);
        put(2, 201 + 2 * k, packet((k * 3) % 7, 1));
        expect_outcome(2, word, hits >= (k == 0 ? 4 : ((k - 1) * 3) % 7) ? hits : MUST_DROP);
      end

      // link 3: packets whose other bits look like strong hits, packets every cycle
      owner = candidate(2);
      for (int field = 0; field < 4; field++)
        owner = with_hit(owner, field, field + 4, 74);
      send(3, 300, owner, 4);
      for (int k = 1; k < 12; k++) begin
        word = packet(k % 5, 1);
        word[119:116] = 4'hf;
        for (int field = 1; field < HITS; field++)
          word[HIT_BITS*field +: HIT_BITS] = {1'b1, 3'(4 + field % 4), 7'd74, 1'b0};
        put(3, 300 + k, word);
      end
      word = empty_candidate(0);
      send(3, 312, word, MUST_DROP);
      put(3, 313, packet(0, 1));
      send(3, 314, word ^ (word_t'(1) << 121), 0);

      // threshold of one station leaves the others alone
      word = with_hit(with_hit(with_hit(candidate(8), 0, 0, 75), 1, 1, 75), 2, 2, 75);
      send(3, 290, word, MUST_DROP);

      random_traffic(400, 900, 20, 2);
    endfunction

    // duplicate layers, no valid hit, candidates that break the two-cycle rule
    function void test_rules();
      word_t x, y, z, word;

      for (int link = 0; link < STATIONS; link++)
        put(link, 0, packet(0, 1));

      // link 0: only the lowest field of a layer is looked up
      x = candidate(5);
      x = with_hit(x, 1, 2, 10);
      x = with_hit(x, 3, 2, 20);
      x = with_hit(x, 5, 2, 30);
      x = with_hit(x, 0, 5, 40);
      x = with_hit(x, 6, 5, 41);
      x = without_hit(without_hit(without_hit(x, 2), 4), 7);
      send(0, 10, x, 1);
      y = candidate(9);
      y = with_hit(y, 0, 2, 20);
      y = with_hit(y, 1, 5, 41);
      put(0, 14, y);
      z = candidate(11);
      z = with_hit(z, 4, 2, 10);
      put(0, 18, z);
      expect_outcome(0, y, 2);
      expect_outcome(0, z, 1);

      // an invalid field ahead of a valid one on the same layer
      word = candidate(6);
      for (int field = 0; field < HITS; field++)
        word = with_hit(word, field, 3, 100 + field);
      word = without_hit(word, 0);
      word = without_hit(word, 1);
      send(0, 30, word, 0);
      send(0, 34, with_hit(candidate(7), 0, 3, 102), 1);
      send(0, 36, with_hit(candidate(8), 0, 3, 103), 1);

      // one hit named twice
      word = candidate(6);
      word = with_hit(word, 2, 4, 33);
      word = with_hit(word, 6, 4, 33);
      send(0, 40, word, 1);

      // link 1: no valid hit, at threshold 0 and 1
      send(1, 10, empty_candidate(15), 0);
      put(1, 11, packet(1, 1));
      send(1, 12, empty_candidate(14), MUST_DROP);
      put(1, 13, packet(0, 1));

      // link 2: a candidate in every cycle, strongest on the odd ones
      for (int k = 0; k < 9; k++) begin
        word = candidate(k % 2 == 1 ? 15 : k);
        word = with_hit(word, 0, 1, 5);
        send(2, 10 + k, word, k % 2 == 1 ? MUST_DROP : (k == 8 ? 1 : 0));
      end

      // link 3: accepted, broken, then one two cycles after the broken one
      send(3, 10, with_hit(candidate(3), 0, 2, 6), 0);
      send(3, 11, with_hit(candidate(9), 0, 2, 6), MUST_DROP);
      send(3, 13, with_hit(candidate(8), 0, 2, 6), 1);
      send(3, 14, with_hit(candidate(12), 0, 2, 6), MUST_DROP);
      send(3, 16, with_hit(candidate(12), 0, 2, 7), 1);

      // edges of the fields
      word = candidate(0);
      word = with_hit(word, 7, 7, 127);
      word = with_hit(word, 6, 0, 0);
      send(3, 20, word, 1);
      word = candidate(15);
      word = with_hit(word, 1, 7, 127);
      send(3, 22, word, 1);

      // both layers of every bank on their own wires, challenged layer by layer
      for (int link = 0; link < STATIONS; link++) begin
        word_t owner, weaker, equal, even, odd, late;
        owner = candidate(8);
        weaker = candidate(5);
        equal = candidate(8);
        even = candidate(9);
        odd = candidate(10);
        late = candidate(3);
        for (int layer = 0; layer < LAYERS; layer++) begin
          owner = with_hit(owner, layer, layer, 20 + 8 * link + layer);
          weaker = with_hit(weaker, 7 - layer, layer, 20 + 8 * link + layer);
          equal = with_hit(equal, layer, layer, 20 + 8 * link + layer);
          late = with_hit(late, layer, layer, 20 + 8 * link + layer);
          even = layer % 2 == 0 ? with_hit(even, layer, layer, 20 + 8 * link + layer) : without_hit(even, layer);
          odd = layer % 2 == 1 ? with_hit(odd, layer, layer, 20 + 8 * link + layer) : without_hit(odd, layer);
        end
        send(link, 50, owner, 0);
        send(link, 54, weaker, 0);
        send(link, 58, equal, 0);
        send(link, 62, even, 4);
        send(link, 66, odd, 4);
        send(link, 70, late, 0);
      end

      random_traffic(100, 740, 12, 25);

      for (int link = 0; link < STATIONS; link++) begin
        put(link, 798, packet(0, 1));
        slot_reuse_stream(link, 800 + link);
      end

      // one layer of a bank displaced, the other still live, threshold 1
      for (int link = 0; link < STATIONS; link++) begin
        put(link, 1300 + link, packet(1, 1));
        other_layer_stream(link, 1302 + link);
      end
    endfunction

    // A (owner of both layers of a bank), B (stronger, one of the layers),
    // C (weaker or equal, the other layer) and D (the same hit as C), each
    // spacing cycles after the one before. C must lose, because a displaced
    // owner loses only its record of the layer taken, and D takes the hit from
    // A when stronger and loses it when equal.
    function void other_layer_case(int link, int n, int bank, bit odd_taken, bit stronger_later, int spacing, int tube);
      word_t a, b, c, d;
      int a_quality;
      int b_quality;
      int c_quality;
      int d_quality;
      int taken;
      int kept;
      int taken_tube;
      int kept_tube;
      a_quality = 4 + random_below(8);
      b_quality = a_quality + 1 + random_below(15 - a_quality);
      c_quality = random_below(a_quality + 1);
      d_quality = a_quality + 1 + random_below(15 - a_quality);
      if (!stronger_later)
        d_quality = a_quality;
      taken = 2 * bank + odd_taken;
      kept = 2 * bank + !odd_taken;
      taken_tube = odd_taken ? 127 - tube : tube;
      kept_tube = odd_taken ? tube : 127 - tube;

      a = candidate(a_quality);
      a = with_hit(a, bank, 2 * bank, tube);
      a = with_hit(a, 7 - bank, 2 * bank + 1, 127 - tube);
      b = with_hit(candidate(b_quality), 2 * bank + 1 - odd_taken, taken, taken_tube);
      c = with_hit(candidate(c_quality), 6 - bank, kept, kept_tube);
      d = with_hit(candidate(d_quality), bank + 1, kept, kept_tube);
      send(link, n, a, stronger_later ? MUST_DROP : 1);
      send(link, n + spacing, b, 1);
      send(link, n + 2 * spacing, c, MUST_DROP);
      send(link, n + 3 * spacing, d, stronger_later ? 1 : MUST_DROP);
    endfunction

    // A stream at full rate, in which candidate p takes slot p mod SLOTS. A
    // round holds the four roles of one case in each bank, in the order A of
    // every bank, then B, C and D, and ends with an empty candidate, so that
    // A moves to another slot in the next round. Over the rounds every slot
    // is A's in every bank with either layer taken.
    function void other_layer_stream(int link, int n);
      int round_length;
      round_length = 4 * BANKS + 1;
      for (int round = 0; round < 2 * SLOTS; round++) begin
        int first;
        first = n + 2 * round_length * round;
        for (int bank = 0; bank < BANKS; bank++)
          other_layer_case(link, first + 2 * bank, bank, round / SLOTS, round % 2, 2 * BANKS, BANKS * round + bank);
        send(link, first + 2 * (round_length - 1), empty_candidate(random_below(16)), MUST_DROP);
      end
    endfunction

    // layer of slot reuse case k, or the other layer of its bank
    function int reuse_layer(int k, bit other);
      int bank;
      bit parity;
      bank = (k + k / SLOTS) % BANKS;
      parity = (k / (BANKS * SLOTS)) % 2;
      return 2 * bank + (parity ^ other);
    endfunction

    // A stream at full rate, in which candidate k+SLOTS always takes the slot
    // of candidate k. In case k, A = k owns a layer of a bank, B = k+SLOTS
    // claims only the bank's other layer on the same wire, and C = k+SLOTS+1
    // claims A's hit and must take it, whatever its quality, because A's
    // window has closed and B holds no record of A's layer. Over the cases
    // every slot meets every bank with either layer as A's. The three roles
    // of a candidate fall in three different banks.
    function void slot_reuse_stream(int link, int n);
      int cases;
      cases = 2 * BANKS * SLOTS;
      for (int j = 0; j < cases + SLOTS + 1; j++) begin
        word_t word;
        int owned;
        int k;
        word = candidate(random_below(16));
        owned = 0;
        if (j < cases) begin
          word = with_hit(word, 0, reuse_layer(j, 0), j % 2**WIRE_BITS);
          owned++;
        end
        k = j - SLOTS;
        if (k >= 0 && k < cases) begin
          word = with_hit(word, 1, reuse_layer(k, 1), k % 2**WIRE_BITS);
          owned++;
        end
        k = j - SLOTS - 1;
        if (k >= 0 && k < cases) begin
          word = with_hit(word, 2, reuse_layer(k, 0), k % 2**WIRE_BITS);
          owned++;
        end
        send(link, n + 2 * j, word, owned);
      end
    endfunction

    // equal quality across stations and arrival phases in one crossing
    function void test_order();
      int n [STATIONS];
      int qualities [3] = '{5, 5, 9};
      for (int link = 0; link < STATIONS; link++) begin
        put(link, 0, packet(0, 1));
        n[link] = 3;
      end

      // eight survivors in each of these crossings, all of one quality
      for (int crossing = 2; crossing < 40; crossing += 2)
        for (int link = 0; link < STATIONS; link++) begin
          put(link, 3 * crossing, with_hit(candidate(7), 0, link, crossing));
          put(link, 3 * crossing + 2, with_hit(candidate(7), 1, link, crossing));
        end

      // random phases with ties
      for (int link = 0; link < STATIONS; link++) begin
        n[link] = 130;
        while (n[link] < 500) begin
          int pick;
          pick = random_below(3);
          put(link, n[link], with_hit(candidate(qualities[pick]), 0, link, n[link] % 128));
          n[link] += 2 + random_below(3);
        end
      end
    endfunction

  endclass

endpackage

module hsa_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsa_pkg::*;
  import hsa_model_pkg::*;
  import hsa_stimulus_pkg::*;

  `include "bench_common.svh"

  logic                 test_mode = 1'b0;
  logic [STATIONS-1:0]  west_valid;
  logic [LINK_BITS-1:0] west_data [STATIONS];

  `include "hsa_top_dut.svh"

  hsa_model model;

  string test_name;
  int    seed;

  hsa_stimulus stimulus;
  bit          started = 1'b0;
  int          last_cycle;

  // bench cycle counter and the reset it drove
  int cycle;
  int epoch_start;
  int last_reset;
  bit in_reset;
  bit rst_n_before;

  // candidates entered and survivors seen
  int entry_cycle [key_t];
  int observed [key_t];
  int survivors_seen;
  int end_to_end_min;
  int end_to_end_max;

  // frame collection
  int     frame_start;
  int     beats_seen;
  frame_t frame_bits;

  int window_seen;

  // checks
  function automatic string beat_text(bit frame_bit, logic [EAST_BITS-1:0] data);
    return $sformatf("east_frame %b east_data %h", frame_bit, data);
  endfunction

  task automatic check_frame();
    bit [7:0] rank;
    bit [7:0] previous_rank;
    bit empty_seen;
    empty_seen = 0;
    previous_rank = '0;
    for (int n = 0; n < FRAME_RECORDS; n++) begin
      record_t record;
      key_t key;
      int entered;
      int end_to_end;
      record = frame_bits[RECORD_BITS*n +: RECORD_BITS];
      if (!record[47]) begin
        if (record != '0)
          fail($sformatf("frame at cycle %0d: record %0d has bits without valid", frame_start, n));
        empty_seen = 1;
        continue;
      end
      if (empty_seen)
        fail($sformatf("frame at cycle %0d: record %0d follows an empty one", frame_start, n));
      rank = {~record[QUALITY +: QUALITY_BITS], record[41:40], record[43:42]};
      if (n > 0 && rank <= previous_rank)
        fail($sformatf("frame at cycle %0d: record %0d out of order", frame_start, n));
      previous_rank = rank;

      key = {record[43:42], record[35:0]};
      if (!entry_cycle.exists(key)) begin
        fail($sformatf("frame at cycle %0d: record %0d (%h) matches no candidate sent", frame_start, n, record));
        return;
      end
      entered = entry_cycle[key];
      end_to_end = frame_start - (entered - (entered - epoch_start) % CROSSING_CYCLES);
      if (survivors_seen == 0 || end_to_end < end_to_end_min)
        end_to_end_min = end_to_end;
      if (survivors_seen == 0 || end_to_end > end_to_end_max)
        end_to_end_max = end_to_end;
      survivors_seen++;
      observed[key] = int'(record[39:36]);

      if ((entered - epoch_start) / CROSSING_CYCLES >= stimulus.window_first
          && (entered - epoch_start) / CROSSING_CYCLES < stimulus.window_last)
        window_seen++;
    end
  endtask

  task automatic check_cleared(int reset_cycle);
    #(period_ns / 4.0);
    if ({east_frame, east_data} !== '0)
      fail($sformatf("cycle %0d: in reset, %s a quarter cycle later", reset_cycle, beat_text(east_frame, east_data)));
  endtask

  // one cycle, seen at the falling edge: compare, then drive the next words
  task automatic step();
    bit [EAST_BITS:0] wanted;
    bit [STATIONS-1:0] valid;
    word_t data [STATIONS];
    bit reset_now;
    bit test_now;
    bit held;

    if (failed)
      return;
    wanted = model.east();
    if (model.known && {east_frame, east_data} !== wanted)
      fail($sformatf("cycle %0d (%0d after reset): expected %s, seen %s", cycle, cycle - epoch_start,
                     beat_text(wanted[EAST_BITS], wanted[EAST_BITS-1:0]), beat_text(east_frame, east_data)));
    if (model.fault != "")
      fail($sformatf("cycle %0d: reference model: %s", cycle, model.fault));

    // frame beats
    if (east_frame === 1'b1 && !in_reset) begin
      frame_start = cycle;
      beats_seen = 0;
    end
    if (beats_seen < FRAME_BEATS && frame_start >= 0 && last_reset < frame_start) begin
      frame_bits[EAST_BITS*beats_seen +: EAST_BITS] = east_data;
      beats_seen++;
      if (beats_seen == FRAME_BEATS)
        check_frame();
    end

    // words of this cycle
    // test_mode holds the internal reset inactive, and the reset register
    // also holds it in the first cycle with rst_n high
    reset_now = stimulus.reset_low.exists(cycle);
    test_now = stimulus.test_high.exists(cycle);
    held = !test_now && (reset_now || !rst_n_before);
    rst_n_before = !reset_now;
    for (int link = 0; link < STATIONS; link++) begin
      longint slot_key;
      slot_key = longint'(cycle) * STATIONS + longint'(link);
      valid[link] = stimulus.schedule.exists(slot_key);
      data[link] = stimulus.random_link_word();
      if (valid[link])
        data[link] = stimulus.schedule[slot_key];
      west_valid[link] = valid[link];
      west_data[link] = data[link];
      if (valid[link] && !held && !data[link][0])
        entry_cycle[stimulus.key_of(link, data[link])] = cycle;
    end
    rst_n = !reset_now;
    test_mode = test_now;

    // the reset clears the east link before the end of its own cycle
    if (held) begin
      in_reset = 1;
      last_reset = cycle;
      entry_cycle.delete();
      fork
        check_cleared(cycle);
      join_none
    end else if (in_reset) begin
      in_reset = 0;
      epoch_start = cycle;
    end

    model.cycle(!reset_now, test_now, valid, data);
    cycle++;
  endtask

  task automatic finish_run();
    int misses;
    misses = 0;
    foreach (stimulus.expected[key]) begin
      int outcome;
      outcome = stimulus.expected[key];
      if (outcome == MUST_DROP && observed.exists(key)) begin
        $display("candidate %h of station %0d survived with %0d hits, expected to be dropped",
                 key[35:0], key[37:36], observed[key]);
        misses++;
      end else if (outcome != MUST_DROP && !observed.exists(key)) begin
        $display("candidate %h of station %0d did not survive", key[35:0], key[37:36]);
        misses++;
      end else if (outcome >= 0 && observed.exists(key)) begin
        if (observed[key] != outcome) begin
          $display("candidate %h of station %0d survived with %0d hits, expected %0d",
                   key[35:0], key[37:36], observed[key], outcome);
          misses++;
        end
      end
    end

    $display("run %s seed %0d: %0d cycles, %0d candidates accepted by the model, %0d survivors seen, %0d outcomes checked",
             test_name, seed, cycle, model.accepted, survivors_seen, stimulus.expected.num());
    if (survivors_seen > 0)
      $display("FIGURE end_to_end_cycles %0d", end_to_end_min);
    if (test_name == "workload") begin
      real seconds;
      seconds = (stimulus.window_last - stimulus.window_first) * CROSSING_CYCLES * period_ns * 1.0e-9;
      $display("FIGURE throughput_mcps %.2f", window_seen / seconds / 1.0e6);
      $display("FIGURE slots %0d", SLOTS);
      if (2 * SLOTS >= WINDOW && window_seen != stimulus.window_sent)
        fail($sformatf("workload: %0d of %0d candidates of the window seen on the east link",
                       window_seen, stimulus.window_sent));
    end

    if (misses > 0)
      fail($sformatf("%0d directed outcomes missed", misses));
    if (survivors_seen == 0)
      fail("no survivor seen, so the run checked nothing");
    if (end_to_end_min != END_TO_END_CYCLES || end_to_end_max != END_TO_END_CYCLES)
      fail($sformatf("end-to-end latency %0d to %0d cycles, expected %0d", end_to_end_min, end_to_end_max, END_TO_END_CYCLES));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    west_valid = '0;
    for (int link = 0; link < STATIONS; link++)
      west_data[link] = '0;
    cycle = 0;
    last_cycle = 0;
    epoch_start = 0;
    last_reset = -1;
    in_reset = 1;
    rst_n_before = 1;
    survivors_seen = 0;
    end_to_end_min = 0;
    end_to_end_max = 0;
    frame_start = -1;
    beats_seen = FRAME_BEATS;
    frame_bits = '0;
    window_seen = 0;

    test_name = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    model = new();
    stimulus = new(seed);
    if (!stimulus.build(test_name))
      fail($sformatf("unknown test %s", test_name));
    $display("run %s seed %0d: %0d words over %0d cycles, clock %.3f ns",
             test_name, seed, stimulus.schedule.num(), stimulus.end_cycle, period_ns);

    last_cycle = stimulus.end_cycle;
    start_clock(last_cycle + 200);
    started = 1;

    wait (cycle >= last_cycle);
    finish_run();
  end

  always @(negedge clk)
    if (started)
      step();

endmodule
