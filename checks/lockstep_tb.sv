module lockstep_tb;
  import hsa_pkg::*;
  import bench_pkg::*;

  typedef logic [LINK_BITS-1:0] word_t;
  typedef logic [FRAME_BEATS*EAST_BITS-1:0] frame_t;

  localparam int HIT_VALID_BIT = 11;
  localparam int HIT_LAYER_LSB = 8;
  localparam int HIT_WIRE_LSB = 1;
  localparam int LAYER_BITS = $clog2(LAYERS);
  localparam int WIRES = 1 << WIRE_BITS;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic [STATIONS-1:0] west_valid = '0;
  word_t               west_data [STATIONS] = '{default: '0};

  // ports as both tops name them, functional mode
  logic                   west0_valid, west1_valid, west2_valid, west3_valid;
  word_t                  west0_data, west1_data, west2_data, west3_data;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  assign {west3_valid, west2_valid, west1_valid, west0_valid} = west_valid;
  assign west0_data = west_data[0];
  assign west1_data = west_data[1];
  assign west2_data = west_data[2];
  assign west3_data = west_data[3];

  // release 1.0 as index 0, the current RTL as index 1
  logic [EAST_BITS-1:0]   east_data [2];
  logic                   east_frame [2];
  logic [SCAN_CHAINS-1:0] scan_out [2];

  r10_hsa_top u_release (.*, .east_data(east_data[0]), .east_frame(east_frame[0]), .scan_out(scan_out[0]));
  // the memory self-test of release 1.3 stays idle in functional mode
  logic                bist_done;
  logic [STATIONS-1:0] bist_fail;

  hsa_top u_current (.*, .east_data(east_data[1]), .east_frame(east_frame[1]), .scan_out(scan_out[1]),
                     .bist_start(1'b0), .bist_done(bist_done), .bist_fail(bist_fail));

  // accepted candidates, seen in the partition input register
  logic [STATIONS-1:0] accepted;

  assign accepted = {u_current.u_station3.u_input.p0_valid, u_current.u_station2.u_input.p0_valid,
                     u_current.u_station1.u_input.p0_valid, u_current.u_station0.u_input.p0_valid};

  // Traffic is drawn in stretches of a few thousand cycles. Each stretch picks a
  // rate, a packet rate and a disable rate for every link, and one hit range,
  // density and quality range for all links, so that some stretches are dense
  // with ghosts and others nearly idle.
  class lockstep_traffic extends bench_random;

    int stretch_left;
    int rate [STATIONS];
    bit alternate [STATIONS];
    bit phase [STATIONS];
    int packet_odds [STATIONS];
    int disable_odds [STATIONS];
    int first_layer;
    int layer_span;
    int first_wire;
    int wire_span;
    int hit_density;
    int first_quality;
    int quality_span;
    int low_threshold_odds;

    function new(bit [31:0] seed);
      super.new(seed);
      stretch_left = 0;
    endfunction

    function int pick(int choices[]);
      return choices[random_below(choices.size())];
    endfunction

    function void new_stretch();
      stretch_left = 500 + random_below(8000);
      for (int link = 0; link < STATIONS; link++) begin
        rate[link] = pick('{0, 1, 4, 16, 32, 32, 48, 64, 64});
        alternate[link] = random_below(4) == 0;
        packet_odds[link] = pick('{0, 0, 4000, 400, 40, 8});
        disable_odds[link] = pick('{0, 16, 4, 2});
        phase[link] = random_below(2) == 0;
      end

      // all links alike, at times
      if (random_below(4) == 0) begin
        for (int link = 1; link < STATIONS; link++) begin
          rate[link] = rate[0];
          alternate[link] = alternate[0];
          phase[link] = phase[0];
        end
      end

      first_layer = random_below(LAYERS);
      layer_span = 1 + random_below(LAYERS);
      first_wire = random_below(WIRES);
      wire_span = pick('{1, 2, 3, 4, 6, 8, 16, 32, WIRES});
      hit_density = 1 + random_below(8);
      first_quality = random_below(16);
      quality_span = pick('{1, 2, 3, 16});
      low_threshold_odds = pick('{1, 2, 4});
    endfunction

    function word_t random_bits();
      word_t word = '0;
      for (int part = 0; part < (LINK_BITS + 31) / 32; part++) begin
        word = (word << 32) | word_t'(random_word());
      end
      return word;
    endfunction

    // hits from a small range of layers and wires, so that candidates collide
    function word_t candidate();
      word_t word = random_bits();
      for (int field = 0; field < HITS; field++) begin
        word[HIT_BITS*field + HIT_VALID_BIT] = random_below(8) < hit_density;
        word[HIT_BITS*field + HIT_LAYER_LSB +: LAYER_BITS] = LAYER_BITS'((first_layer + random_below(layer_span)) % LAYERS);
        word[HIT_BITS*field + HIT_WIRE_LSB +: WIRE_BITS] = WIRE_BITS'((first_wire + random_below(wire_span)) % WIRES);
      end
      word[QUALITY_LSB +: QUALITY_BITS] = QUALITY_BITS'((first_quality + random_below(quality_span)) % 16);
      word[CFG_PACKET_BIT] = 1'b0;
      return word;
    endfunction

    // every bit random, low thresholds favoured so that candidates survive
    function word_t packet(int link);
      word_t word = random_bits();
      word[CFG_PACKET_BIT] = 1'b1;
      if (random_below(low_threshold_odds + 1) != 0) begin
        word[CFG_THRESHOLD_LSB +: THRESHOLD_BITS] = THRESHOLD_BITS'(random_below(4));
      end
      word[CFG_ENABLE_BIT] = disable_odds[link] == 0 || random_below(disable_odds[link]) != 0;
      return word;
    endfunction

  endclass

  lockstep_traffic traffic;

  // figures of the run
  longint cycles;
  longint candidates;
  longint packets;
  longint accepted_count [STATIONS];
  longint resets;
  longint frames;
  longint full_frames;
  longint survivors [STATIONS];
  longint threshold_packets [16];
  longint disabling_packets;
  longint back_to_back;
  bit     sent_before [STATIONS];
  int     most_records;

  real    period_ns = 10.0;
  int     seed = 1;
  longint run_cycles = 100000;
  int     reset_odds = 20000;
  int     reset_left;
  longint since_reset;
  int     beat;
  frame_t frame;

  task automatic stimulus_missed(string what);
    $display("LOCKSTEP FAIL %s in %0d cycles", what, cycles);
    $fatal(1, "stimulus too weak");
  endtask

  task automatic compare(longint cycle);
    if (east_frame[0] !== east_frame[1] || east_data[0] !== east_data[1]) begin
      $display("LOCKSTEP FAIL cycle %0d (cycle %0d after reset): release 1.0 east_frame %b east_data %h, current east_frame %b east_data %h",
               cycle, since_reset, east_frame[0], east_data[0], east_frame[1], east_data[1]);
      $fatal(1, "lockstep difference");
    end
    if (bist_done !== 1'b0 || bist_fail !== '0) begin
      $display("LOCKSTEP FAIL cycle %0d: self-test outputs %b %b in functional mode", cycle, bist_done, bist_fail);
      $fatal(1, "self-test active");
    end
  endtask

  // frames of the current RTL, counted once all three beats are in
  task automatic collect();
    int records;
    if (east_frame[1]) begin
      beat = 0;
      frames++;
    end else if (beat >= 0) begin
      beat++;
    end
    if (beat >= 0) begin
      frame[EAST_BITS*beat +: EAST_BITS] = east_data[1];
    end
    if (beat == FRAME_BEATS - 1) begin
      records = 0;
      for (int n = 0; n < FRAME_RECORDS; n++) begin
        if (frame[RECORD_BITS*n + RECORD_VALID_BIT]) begin
          survivors[frame[RECORD_BITS*n + RECORD_STATION_LSB +: STATION_BITS]]++;
          records++;
        end
      end
      if (records != 0)
        full_frames++;
      if (records > most_records)
        most_records = records;
      beat = -1;
    end
  endtask

  task automatic drive();
    if (traffic.stretch_left == 0)
      traffic.new_stretch();
    traffic.stretch_left--;

    // resets of one to six cycles at random points
    if (reset_left == 0 && traffic.random_below(reset_odds) == 0) begin
      reset_left = 1 + traffic.random_below(6);
      resets++;
    end
    rst_n = reset_left == 0;
    if (reset_left != 0) begin
      reset_left--;
      since_reset = -1;
    end else begin
      since_reset++;
    end

    // Words keep coming during reset. The data of an idle link are random or zero.
    for (int link = 0; link < STATIONS; link++) begin
      bit send;
      if (traffic.alternate[link])
        send = traffic.rate[link] != 0 && cycles % 2 == longint'(traffic.phase[link]);
      else
        send = traffic.random_below(64) < traffic.rate[link];
      if (traffic.packet_odds[link] != 0 && traffic.random_below(traffic.packet_odds[link]) == 0) begin
        west_valid[link] = 1'b1;
        west_data[link] = traffic.packet(link);
        packets++;
        threshold_packets[west_data[link][CFG_THRESHOLD_LSB +: THRESHOLD_BITS]]++;
        disabling_packets += longint'(!west_data[link][CFG_ENABLE_BIT]);
        sent_before[link] = 0;
      end else if (send) begin
        west_valid[link] = 1'b1;
        west_data[link] = traffic.candidate();
        candidates++;
        back_to_back += longint'(sent_before[link]);
        sent_before[link] = 1;
      end else begin
        west_valid[link] = 1'b0;
        west_data[link] = traffic.random_below(2) == 0 ? '0 : traffic.random_bits();
        sent_before[link] = 0;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("reset_odds=%d", reset_odds));
    traffic = new(32'(seed) * 32'h9e3779b9);
    beat = -1;

    // rst_n falls before the first rising edge, so that registers starting at
    // random values see an edge on their reset
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_left = 3;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // inputs change and outputs are compared at the falling edge
    for (cycles = 0; cycles < run_cycles; cycles++) begin
      @(negedge clk);
      compare(cycles);
      collect();
      for (int s = 0; s < STATIONS; s++)
        accepted_count[s] += longint'(accepted[s]);
      drive();
    end

    $display("lockstep: seed %0d, %0d cycles, %0d resets", seed, cycles, resets);
    $display("lockstep: %0d candidates, %0d packets", candidates, packets);
    $display("lockstep: %0d candidates right behind another, %0d packets with enable 0", back_to_back, disabling_packets);
    $write("lockstep: packets by threshold");
    for (int t = 0; t < 16; t++)
      $write(" %0d", threshold_packets[t]);
    $display("");
    $display("lockstep: accepted %0d %0d %0d %0d", accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3]);
    $display("lockstep: survivors %0d %0d %0d %0d", survivors[0], survivors[1], survivors[2], survivors[3]);
    $display("lockstep: %0d frames compared, %0d with survivors, at most %0d records in one", frames, full_frames, most_records);

    // traffic that leaves a station without survivors proves nothing about it
    for (int s = 0; s < STATIONS; s++) begin
      if (survivors[s] == 0)
        stimulus_missed($sformatf("no survivor from station %0d", s));
    end
    for (int t = 0; t < 16; t++) begin
      if (threshold_packets[t] == 0)
        stimulus_missed($sformatf("no packet with threshold %0d", t));
    end
    if (disabling_packets == 0)
      stimulus_missed("no packet with enable 0");
    if (back_to_back == 0)
      stimulus_missed("no candidate right behind another");
    if (resets == 0)
      stimulus_missed("no reset after the first");
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
