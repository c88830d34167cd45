module hsa_top
  import hsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // station links, west edge
  input  logic                   west0_valid,
  input  logic [LINK_BITS-1:0]   west0_data,
  input  logic                   west1_valid,
  input  logic [LINK_BITS-1:0]   west1_data,
  input  logic                   west2_valid,
  input  logic [LINK_BITS-1:0]   west2_data,
  input  logic                   west3_valid,
  input  logic [LINK_BITS-1:0]   west3_data,

  // survivor frames, east edge
  output logic [EAST_BITS-1:0]   east_data,
  output logic                   east_frame,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // memory self-test
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [STATIONS-1:0]    bist_fail
);

  // reset register
  logic reset_sampled_n;
  // The assertions below the top disable on this reset as well.
  // verilator lint_off SYNCASYNCNET
  logic reset_n;
  // verilator lint_on SYNCASYNCNET

  // asserted at once, released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sampled_n <= 1'b0;
    end else begin
      reset_sampled_n <= 1'b1;
    end
  end

  // test mode holds the internal reset inactive so that scan shift is not cleared
  assign reset_n = reset_sampled_n | test_mode;

  // link input registers
  logic [STATIONS-1:0]                         word_cand_valid;
  logic [STATIONS-1:0][LINK_BITS-1:0]          cand_data;
  logic [STATIONS-1:0]                         packet_valid;
  logic [STATIONS-1:0][THRESHOLD_BITS-1:0] packet_threshold;
  logic [STATIONS-1:0]                         packet_enable;

  hsa_link_input u_link0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_valid       (west0_valid),
    .link_data        (west0_data),
    .cand_valid       (word_cand_valid[0]),
    .cand_data        (cand_data[0]),
    .packet_valid     (packet_valid[0]),
    .packet_threshold (packet_threshold[0]),
    .packet_enable    (packet_enable[0])
  );

  hsa_link_input u_link1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_valid       (west1_valid),
    .link_data        (west1_data),
    .cand_valid       (word_cand_valid[1]),
    .cand_data        (cand_data[1]),
    .packet_valid     (packet_valid[1]),
    .packet_threshold (packet_threshold[1]),
    .packet_enable    (packet_enable[1])
  );

  hsa_link_input u_link2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_valid       (west2_valid),
    .link_data        (west2_data),
    .cand_valid       (word_cand_valid[2]),
    .cand_data        (cand_data[2]),
    .packet_valid     (packet_valid[2]),
    .packet_threshold (packet_threshold[2]),
    .packet_enable    (packet_enable[2])
  );

  hsa_link_input u_link3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_valid       (west3_valid),
    .link_data        (west3_data),
    .cand_valid       (word_cand_valid[3]),
    .cand_data        (cand_data[3]),
    .packet_valid     (packet_valid[3]),
    .packet_threshold (packet_threshold[3]),
    .packet_enable    (packet_enable[3])
  );

  // configuration
  logic [STATIONS-1:0]                         cand_valid;
  logic [STATIONS-1:0][THRESHOLD_BITS-1:0] threshold;

  hsa_config u_config (
    .clk              (clk),
    .rst_n            (reset_n),
    .packet_valid     (packet_valid),
    .packet_threshold (packet_threshold),
    .packet_enable    (packet_enable),
    .word_cand_valid  (word_cand_valid),
    .cand_valid       (cand_valid),
    .threshold        (threshold)
  );

  // memory self-test: start and results registered, all held at 0 in functional mode
  logic                bist_armed;
  logic                bist_start_held;
  logic [STATIONS-1:0] station_bist_done;
  logic [STATIONS-1:0] station_bist_fail;

  // A start is a rise of bist_start in test mode. It is armed by bist_start low in test mode, so
  // that a bist_start left high does not start a run when test_mode rises.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_armed <= 1'b0;
      bist_start_held <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_armed <= test_mode && !bist_start;
      bist_start_held <= test_mode && bist_start && (bist_armed || bist_start_held);
      bist_done <= test_mode && station_bist_done == '1;
      bist_fail <= {STATIONS{test_mode}} & station_bist_fail;
    end
  end

  // station partitions, north to south
  logic [STATIONS-1:0]                  surv_valid;
  logic [STATIONS-1:0][RECORD_BITS-1:0] surv_data;

  hsa_station u_station0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .cand_valid    (cand_valid[0]),
    .cand_data     (cand_data[0]),
    .cfg_threshold (threshold[0]),
    .surv_valid    (surv_valid[0]),
    .surv_data     (surv_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS+STATION_CHAINS*0 +: STATION_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+STATION_CHAINS*0 +: STATION_CHAINS]),
    .bist_start    (bist_start_held),
    .bist_done     (station_bist_done[0]),
    .bist_fail     (station_bist_fail[0])
  );

  hsa_station u_station1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .cand_valid    (cand_valid[1]),
    .cand_data     (cand_data[1]),
    .cfg_threshold (threshold[1]),
    .surv_valid    (surv_valid[1]),
    .surv_data     (surv_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS+STATION_CHAINS*1 +: STATION_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+STATION_CHAINS*1 +: STATION_CHAINS]),
    .bist_start    (bist_start_held),
    .bist_done     (station_bist_done[1]),
    .bist_fail     (station_bist_fail[1])
  );

  hsa_station u_station2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .cand_valid    (cand_valid[2]),
    .cand_data     (cand_data[2]),
    .cfg_threshold (threshold[2]),
    .surv_valid    (surv_valid[2]),
    .surv_data     (surv_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS+STATION_CHAINS*2 +: STATION_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+STATION_CHAINS*2 +: STATION_CHAINS]),
    .bist_start    (bist_start_held),
    .bist_done     (station_bist_done[2]),
    .bist_fail     (station_bist_fail[2])
  );

  hsa_station u_station3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .cand_valid    (cand_valid[3]),
    .cand_data     (cand_data[3]),
    .cfg_threshold (threshold[3]),
    .surv_valid    (surv_valid[3]),
    .surv_data     (surv_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS+STATION_CHAINS*3 +: STATION_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS+STATION_CHAINS*3 +: STATION_CHAINS]),
    .bist_start    (bist_start_held),
    .bist_done     (station_bist_done[3]),
    .bist_fail     (station_bist_fail[3])
  );

  // frame builder, east strip
  hsa_frame u_frame (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .surv_valid (surv_valid),
    .surv_data  (surv_data),
    .east_data  (east_data),
    .east_frame (east_frame)
  );

  // The top's own chains are stitched in layout, so their pins are left
  // open here.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
