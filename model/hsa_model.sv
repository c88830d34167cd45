package hsa_model_pkg;

  import hsa_pkg::*;

  typedef bit [LINK_BITS-1:0] word_t;
  typedef bit [RECORD_BITS-1:0] record_t;
  typedef bit [FRAME_BEATS*EAST_BITS-1:0] frame_t;

  // quality within a survivor record
  localparam int QUALITY = QUALITY_LSB - PARAM_LSB;

  typedef struct {
    int       station;
    int       arrival;
    bit [3:0] quality;
    bit [3:0] threshold;
    bit [PARAM_BITS-1:0] params;
    int       count;
  } candidate_t;

  typedef struct {
    int      crossing;
    record_t data;
  } survivor_t;

  class hsa_model;

    // the block's state is unknown until the reset is first seen
    bit known;
    bit running;
    bit rst_n_before;
    int now;
    string fault;

    bit [3:0] threshold [STATIONS];
    bit       enable [STATIONS];
    int       last_accepted [STATIONS];
    int       busy [STATIONS];
    int       owner [STATIONS][LAYERS][2**WIRE_BITS];

    candidate_t candidates [int];
    int         next_id;
    survivor_t  survivors [$];

    int accepted;
    int refused;

    function new();
      known = 0;
      running = 0;
      rst_n_before = 1;
      fault = "";
      accepted = 0;
      refused = 0;
      clear();
    endfunction

    function void clear();
      now = 0;
      next_id = 0;
      candidates.delete();
      survivors.delete();
      for (int s = 0; s < STATIONS; s++) begin
        threshold[s] = CFG_THRESHOLD_RESET;
        enable[s] = 1;
        last_accepted[s] = -2;
        busy[s] = 0;
        for (int layer = 0; layer < LAYERS; layer++)
          for (int tube = 0; tube < 2**WIRE_BITS; tube++)
            owner[s][layer][tube] = -1;
      end
    endfunction

    // one clock cycle with the port values of that cycle
    // The block is held in reset in the cycles with rst_n low and in the first
    // cycle with rst_n high, unless test_mode is high in that cycle.
    function void cycle(bit rst_n, bit test_mode, bit [STATIONS-1:0] valid, word_t data [STATIONS]);
      bit held;
      held = !test_mode && (!rst_n || !rst_n_before);
      rst_n_before = rst_n;
      if (held) begin
        clear();
        known = 1;
        running = 1;
        return;
      end
      if (!running)
        return;

      decide();
      for (int s = 0; s < STATIONS; s++)
        if (valid[s])
          receive(s, data[s]);
      retire();
      now++;
    endfunction

    function void receive(int s, word_t word);
      candidate_t candidate;
      bit [LAYERS-1:0] layer_seen;
      int id;

      // configuration packet
      if (word[0]) begin
        threshold[s] = word[CFG_THRESHOLD_LSB +: 4];
        enable[s] = word[CFG_ENABLE_BIT];
        return;
      end

      // acceptance
      if (!enable[s] || last_accepted[s] == now - 1 || busy[s] >= SLOTS) begin
        refused++;
        return;
      end
      last_accepted[s] = now;
      busy[s]++;
      accepted++;

      candidate.station = s;
      candidate.arrival = now;
      candidate.quality = word[QUALITY_LSB +: QUALITY_BITS];
      candidate.threshold = threshold[s];
      candidate.params = word[PARAM_LSB +: PARAM_BITS];
      candidate.count = 0;
      id = next_id++;
      candidates[id] = candidate;

      // hits, lowest field first on a shared layer
      layer_seen = '0;
      for (int i = 0; i < HITS; i++) begin
        bit [HIT_BITS-1:0] field;
        int layer;
        field = word[HIT_BITS*i +: HIT_BITS];
        layer = int'(field[10:8]);
        if (field[11] && !layer_seen[layer]) begin
          layer_seen[layer] = 1;
          claim(s, id, layer, int'(field[7:1]));
        end
      end
    endfunction

    function void claim(int s, int id, int layer, int tube);
      candidate_t challenger;
      candidate_t holder;
      int current;

      challenger = candidates[id];
      current = owner[s][layer][tube];

      // a candidate is dropped at its decision, when its window closes
      if (candidates.exists(current)) begin
        holder = candidates[current];
        if (now - holder.arrival < WINDOW) begin
          if (holder.quality >= challenger.quality)
            return;
          holder.count--;
          candidates[current] = holder;
        end
      end
      owner[s][layer][tube] = id;
      challenger.count++;
      candidates[id] = challenger;
    endfunction

    function void decide();
      int closing [$];
      foreach (candidates[id])
        if (candidates[id].arrival + WINDOW == now)
          closing.push_back(id);

      foreach (closing[i]) begin
        candidate_t candidate;
        survivor_t survivor;
        candidate = candidates[closing[i]];
        candidates.delete(closing[i]);
        busy[candidate.station]--;
        if (candidate.count < 0 || candidate.count > HITS)
          fault = $sformatf("owned-hit count %0d out of range", candidate.count);
        if (candidate.count >= candidate.threshold) begin
          survivor.crossing = candidate.arrival / CROSSING_CYCLES;
          survivor.data = '0;
          survivor.data[47] = 1'b1;
          survivor.data[43:42] = candidate.station[1:0];
          survivor.data[41:40] = 2'(candidate.arrival % CROSSING_CYCLES);
          survivor.data[39:36] = 4'(candidate.count);
          survivor.data[35:0] = candidate.params;
          survivors.push_back(survivor);
        end
      end
    endfunction

    // drop the records of a frame after its last beat
    function void retire();
      int crossing;
      if (now < END_TO_END_CYCLES || (now - END_TO_END_CYCLES) % CROSSING_CYCLES != FRAME_BEATS - 1)
        return;
      crossing = (now - END_TO_END_CYCLES) / CROSSING_CYCLES;
      while (survivors.size() > 0 && survivors[0].crossing <= crossing)
        void'(survivors.pop_front());
    endfunction

    // quality descending, then arrival phase and station ascending
    static function bit ahead(record_t a, record_t b);
      if (a[QUALITY +: QUALITY_BITS] != b[QUALITY +: QUALITY_BITS])
        return a[QUALITY +: QUALITY_BITS] > b[QUALITY +: QUALITY_BITS];
      if (a[41:40] != b[41:40])
        return a[41:40] < b[41:40];
      return a[43:42] < b[43:42];
    endfunction

    function frame_t frame(int crossing);
      record_t sorted [$];
      frame = '0;
      foreach (survivors[i]) begin
        if (survivors[i].crossing == crossing) begin
          int position;
          position = sorted.size();
          while (position > 0 && ahead(survivors[i].data, sorted[position-1]))
            position--;
          sorted.insert(position, survivors[i].data);
        end
      end
      if (sorted.size() > FRAME_RECORDS)
        fault = $sformatf("%0d survivors in crossing %0d", sorted.size(), crossing);
      foreach (sorted[n])
        if (n < FRAME_RECORDS)
          frame[RECORD_BITS*n +: RECORD_BITS] = sorted[n];
    endfunction

    // east_frame and east_data expected in the current cycle
    function bit [EAST_BITS:0] east();
      int beat;
      int crossing;
      frame_t bits;
      if (!running || now < END_TO_END_CYCLES)
        return '0;
      crossing = (now - END_TO_END_CYCLES) / CROSSING_CYCLES;
      beat = (now - END_TO_END_CYCLES) % CROSSING_CYCLES;
      bits = frame(crossing);
      return {beat == 0, bits[EAST_BITS*beat +: EAST_BITS]};
    endfunction

  endclass

endpackage
