module hsa_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsa_pkg::*;

  localparam int EVEN_LATENCY = 5;
  localparam int ODD_LATENCY = 6;
  localparam int LATENCY_LIMIT = 8;
  localparam int P0_DELAY = 2;
  localparam int RESET_CYCLES = 3;
  localparam int ROUND_CYCLES = END_TO_END_CYCLES + 20;

  `include "bench_common.svh"

  logic                 test_mode = 1'b0;
  logic [STATIONS-1:0]  west_valid;
  logic [LINK_BITS-1:0] west_data [STATIONS];

  `include "hsa_top_dut.svh"

  // probes in the station partitions
  logic                 p0_valid [STATIONS];
  logic [SLOT_BITS-1:0] p0_slot [STATIONS];

  assign p0_valid[0] = dut.u_station0.u_input.p0_valid;
  assign p0_valid[1] = dut.u_station1.u_input.p0_valid;
  assign p0_valid[2] = dut.u_station2.u_input.p0_valid;
  assign p0_valid[3] = dut.u_station3.u_input.p0_valid;
  assign p0_slot[0] = dut.u_station0.u_input.p0_slot;
  assign p0_slot[1] = dut.u_station1.u_input.p0_slot;
  assign p0_slot[2] = dut.u_station2.u_input.p0_slot;
  assign p0_slot[3] = dut.u_station3.u_input.p0_slot;

  function automatic logic [COUNT_BITS-1:0] count_of(int station, int slot);
    case (station)
      0: return dut.u_station0.u_slots.count[slot];
      1: return dut.u_station1.u_slots.count[slot];
      2: return dut.u_station2.u_slots.count[slot];
      default: return dut.u_station3.u_slots.count[slot];
    endcase
  endfunction

  int cycle;
  int round_start;
  int layer;

  // per station in the current round
  int entered [STATIONS];
  int p0_cycle [STATIONS];
  int slot [STATIONS];
  int counted [STATIONS];

  // results by station and layer
  int latency [STATIONS][LAYERS];
  int end_to_end_min;
  int end_to_end_max;
  int survivors;

  int     frame_start;
  int     beats;
  bit [FRAME_BEATS*EAST_BITS-1:0] frame_bits;

  function automatic logic [LINK_BITS-1:0] packet(int threshold);
    logic [LINK_BITS-1:0] word;
    word = '0;
    word[0] = 1'b1;
    word[CFG_THRESHOLD_LSB +: 4] = 4'(threshold);
    word[CFG_ENABLE_BIT] = 1'b1;
    return word;
  endfunction

  // one hit, tagged with layer and station in the bunch-crossing field
  function automatic logic [LINK_BITS-1:0] candidate(int station);
    logic [LINK_BITS-1:0] word;
    word = '0;
    word[11:0] = {1'b1, 3'(layer), 7'(10 + station), 1'b0};
    word[119:116] = 4'd5;
    word[131:120] = 12'(layer * STATIONS + station);
    return word;
  endfunction

  task automatic check_frame();
    for (int n = 0; n < FRAME_RECORDS; n++) begin
      bit [RECORD_BITS-1:0] record;
      int station;
      int tag;
      int end_to_end;
      record = frame_bits[RECORD_BITS*n +: RECORD_BITS];
      if (!record[47])
        continue;
      station = int'(record[43:42]);
      tag = int'(record[35:24]);
      if (tag != layer * STATIONS + station || entered[station] < 0) begin
        fail($sformatf("cycle %0d: record %h is not this round's", cycle, record));
        continue;
      end
      end_to_end = frame_start - (entered[station] - (entered[station] - round_start) % CROSSING_CYCLES);
      if (survivors == 0 || end_to_end < end_to_end_min)
        end_to_end_min = end_to_end;
      if (survivors == 0 || end_to_end > end_to_end_max)
        end_to_end_max = end_to_end;
      survivors++;
    end
  endtask

  // at the falling edge: observe this cycle, then drive the next words
  task automatic step(int n);
    for (int s = 0; s < STATIONS; s++) begin
      if (p0_valid[s] === 1'b1 && entered[s] >= 0 && p0_cycle[s] < 0) begin
        p0_cycle[s] = cycle;
        slot[s] = int'(p0_slot[s]);
        if (cycle != entered[s] + P0_DELAY)
          fail($sformatf("station %0d layer %0d: P0 in cycle %0d, %0d after entry", s, layer, cycle, cycle - entered[s]));
      end
      if (p0_cycle[s] >= 0 && counted[s] < 0) begin
        logic [COUNT_BITS-1:0] count;
        count = count_of(s, slot[s]);
        if (count !== '0) begin
          counted[s] = cycle;
          latency[s][layer] = cycle - p0_cycle[s];
          if (count !== 1)
            fail($sformatf("station %0d layer %0d: count %b", s, layer, count));
        end
      end
    end

    if (east_frame === 1'b1) begin
      frame_start = cycle;
      beats = 0;
    end
    if (beats < FRAME_BEATS) begin
      frame_bits[EAST_BITS*beats +: EAST_BITS] = east_data;
      beats++;
      if (beats == FRAME_BEATS)
        check_frame();
    end

    rst_n = n >= -1;
    west_valid = '0;
    for (int s = 0; s < STATIONS; s++) begin
      west_data[s] = '0;
      if (n == 0) begin
        west_valid[s] = 1'b1;
        west_data[s] = packet(1);
      end
      if (n == 2 + s) begin
        west_valid[s] = 1'b1;
        west_data[s] = candidate(s);
        entered[s] = cycle;
      end
    end
    cycle++;
  endtask

  initial begin
    west_valid = '0;
    for (int s = 0; s < STATIONS; s++)
      west_data[s] = '0;
    cycle = 0;
    survivors = 0;
    end_to_end_min = 0;
    end_to_end_max = 0;
    beats = FRAME_BEATS;
    frame_start = -1;
    frame_bits = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    start_clock(LAYERS * (RESET_CYCLES + 2 + ROUND_CYCLES) + 200);

    // one round for each layer, every station at once, from a fresh reset
    for (layer = 0; layer < LAYERS; layer++) begin
      for (int s = 0; s < STATIONS; s++) begin
        entered[s] = -1;
        p0_cycle[s] = -1;
        counted[s] = -1;
        latency[s][layer] = -1;
      end
      beats = FRAME_BEATS;
      round_start = cycle + RESET_CYCLES + 2;
      for (int n = -RESET_CYCLES - 2; n < ROUND_CYCLES; n++) begin
        @(negedge clk);
        step(n);
      end
      for (int s = 0; s < STATIONS; s++)
        if (latency[s][layer] < 0)
          fail($sformatf("station %0d layer %0d: the count never showed the hit", s, layer));
    end

    // every bank alike in every station, within the limit and as specified
    for (int bank = 0; bank < BANKS; bank++) begin
      int even;
      int odd;
      even = latency[0][2*bank];
      odd = latency[0][2*bank+1];
      for (int s = 1; s < STATIONS; s++)
        if (latency[s][2*bank] != even || latency[s][2*bank+1] != odd)
          fail($sformatf("bank %0d: station %0d has %0d and %0d, station 0 has %0d and %0d",
                         bank, s, latency[s][2*bank], latency[s][2*bank+1], even, odd));
      $display("LATENCY bank%0d even %0d odd %0d", bank, even, odd);
      if (even != latency[0][0] || odd != latency[0][1])
        fail($sformatf("bank %0d differs from bank 0", bank));
      if (even > LATENCY_LIMIT || odd > LATENCY_LIMIT)
        fail($sformatf("bank %0d: above %0d cycles", bank, LATENCY_LIMIT));
      if (even != EVEN_LATENCY || odd != ODD_LATENCY)
        fail($sformatf("bank %0d: expected %0d and %0d", bank, EVEN_LATENCY, ODD_LATENCY));
    end
    $display("LATENCY end_to_end %0d", end_to_end_min);
    if (survivors != STATIONS * LAYERS)
      fail($sformatf("%0d of %0d survivors seen", survivors, STATIONS * LAYERS));
    if (end_to_end_min != END_TO_END_CYCLES || end_to_end_max != END_TO_END_CYCLES)
      fail($sformatf("end-to-end latency %0d to %0d cycles", end_to_end_min, end_to_end_max));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
