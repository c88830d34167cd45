`timescale 1ns/1ps

`define PROBE(path) \
  if ($isunknown(path)) begin \
    unknown++; \
    if (unknown <= 20) $display("xcheck: cycle %0d: %s is %b", cycle, `"path`", path); \
  end

// Built with TOP_LEVEL for hsa_top, else for one hsa_station.
module xcheck_tb;
  import hsa_pkg::*;

  localparam real PERIOD_NS = 8.316;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 24;
  localparam int CANDIDATES = 8;
  localparam int DRAIN_CYCLES = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [STATIONS-1:0] west_valid = '0;
  // link data is unknown whenever valid is low
  logic [STATIONS-1:0][LINK_BITS-1:0] west_data = 'x;

  int cycle = 0;
  int unknown = 0;
  int survivors = 0;
  int data_cycles = 0;

`ifdef TOP_LEVEL
  `include "../tb/hsa_top_dut.svh"
`else
  logic surv_valid;
  logic [RECORD_BITS-1:0] surv_data;
  logic [STATION_CHAINS-1:0] scan_out;
  logic bist_done;
  logic bist_fail;

  // the partition sees the top's input register, which has already taken configuration out
  hsa_station dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cand_valid    (west_valid[0]),
    .cand_data     (west_data[0]),
    .cfg_threshold (CFG_THRESHOLD_RESET),
    .surv_valid    (surv_valid),
    .surv_data     (surv_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // Candidates 2k and 2k+1 of a station share their wires and every third one has the
  // better quality, so that hits are taken over and owners retracted. Every fourth has
  // three hits and stays under the threshold.
  function automatic logic [LINK_BITS-1:0] candidate(int station, int number);
    logic [LINK_BITS-1:0] word;
    word = '0;
    for (int hit = 0; hit < HITS; hit++) begin
      word[HIT_BITS*hit +: HIT_BITS] = {number % 4 != 3 || hit < 3, 3'(hit), 7'(16 * station + number / 2 + hit), 1'b0};
    end
    word[PARAM_LSB +: PARAM_BITS] = {12'(cycle / CROSSING_CYCLES), 4'(number % 3 == 1 ? 9 : 5), 10'(37 * number), 10'(11 * station)};
    return word;
  endfunction

  task automatic check_unknowns();
`ifdef TOP_LEVEL
    `PROBE(east_frame)
    `PROBE(east_data)
    // the bench leaves bist_start undriven, which test_mode must keep out
    `PROBE(dut.bist_done)
    `PROBE(dut.bist_fail)
    `PROBE(dut.bist_start_held)
    `PROBE(dut.u_station0.u_mbist.enable)
    `PROBE(dut.u_station3.u_mbist.enable)
    `include "xcheck_top_probes.svh"
`else
    `PROBE(surv_valid)
    `PROBE(surv_data)
    `PROBE(bist_done)
    `PROBE(bist_fail)
    `include "xcheck_probes.svh"
`endif
  endtask

  task automatic count_outputs();
`ifdef TOP_LEVEL
    survivors += $countones(dut.surv_valid);
    if (east_data != '0) data_cycles++;
`else
    if (surv_valid) survivors++;
    if (surv_data != '0) data_cycles++;
`endif
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;

    for (cycle = 0; cycle < IDLE_CYCLES + 2 * CANDIDATES + DRAIN_CYCLES; cycle++) begin
      @(negedge clk);
      check_unknowns();
      count_outputs();
      west_valid = '0;
      west_data = 'x;
      if (cycle >= IDLE_CYCLES && cycle < IDLE_CYCLES + 2 * CANDIDATES && (cycle - IDLE_CYCLES) % 2 == 0) begin
        for (int station = 0; station < STATIONS; station++) begin
          west_valid[station] = 1'b1;
          west_data[station] = candidate(station, (cycle - IDLE_CYCLES) / 2);
        end
      end
    end

    $display("xcheck: %0d cycles after reset, %0d survivors, %0d cycles with output data, %0d unknown values",
             cycle, survivors, data_cycles, unknown);
    if (unknown > 0)
      $error("xcheck: unknown control values after reset");
    else if (survivors == 0 || data_cycles == 0)
      $error("xcheck: no candidate reached the outputs, so the check saw no traffic");
    else
      $display("xcheck: no unknown control value after reset");
    $finish;
  end

endmodule
