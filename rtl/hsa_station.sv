module hsa_station
  import hsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // candidate from the top's input register
  input  logic                      cand_valid,
  input  logic [LINK_BITS-1:0]      cand_data,
  input  logic [3:0]                cfg_threshold,

  // survivors, east edge
  output logic                      surv_valid,
  output logic [RECORD_BITS-1:0]    surv_data,

  // scan
  input  logic                      scan_en,
  input  logic                      test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [STATION_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [STATION_CHAINS-1:0] scan_out,

  // memory self-test
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic                      bist_fail
);

  logic                       reset_n;

  logic                       p0_valid;
  logic [SLOT_BITS-1:0]       p0_slot;
  logic [PARAM_BITS-1:0]      p0_parameters;
  logic [THRESHOLD_BITS-1:0]  p0_threshold;
  logic [LAYERS-1:0]          layer_valid;
  logic [WIRE_BITS-1:0]       layer_wire [LAYERS];

  logic [BANKS-1:0]           access_valid;
  logic [BANKS-1:0]           access_parity;
  logic [WIRE_BITS-1:0]       access_wire [BANKS];
  logic [SLOT_BITS-1:0]       access_slot;
  logic [QUALITY_BITS-1:0]    access_quality;

  logic [BANKS-1:0]           bank_won;
  logic [SLOTS-1:0]           bank_displaced [BANKS];
  logic [BANK_COUNT_BITS-1:0] result_wins;
  logic [BANKS-1:0]           retract_request [SLOTS];
  logic [BANK_COUNT_BITS-1:0] retract_count [SLOTS];

  logic                       release_valid;
  logic [SLOT_BITS-1:0]       release_slot;
  logic                       even_close_valid;
  logic [SLOT_BITS-1:0]       even_close_slot;
  logic                       odd_close_valid;
  logic [SLOT_BITS-1:0]       odd_close_slot;

  logic                       test_clk;
  logic                       bist_enable;
  logic                       bist_clear;
  logic                       bist_a_memory;
  logic                       bist_a_write;
  logic                       bist_a_read;
  logic [ENTRY_ADDR_BITS-1:0] bist_a_address;
  logic [1:0]                 bist_a_data;
  logic                       bist_a_compare;
  logic [1:0]                 bist_a_expected;
  logic                       bist_b_memory;
  logic                       bist_b_write;
  logic                       bist_b_read;
  logic [ENTRY_ADDR_BITS-1:0] bist_b_address;
  logic [1:0]                 bist_b_data;
  logic                       bist_b_compare;
  logic [1:0]                 bist_b_expected;
  logic [BANKS-1:0]           bank_fail_a;
  logic [BANKS-1:0]           bank_fail_b;

  // test mode holds the internal reset inactive during shift
  assign reset_n = rst_n | test_mode;

  // chains are stitched in the layout
  assign scan_out = '0;

  hsa_station_input u_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cfg_threshold (cfg_threshold),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .p0_valid      (p0_valid),
    .p0_slot       (p0_slot),
    .p0_parameters (p0_parameters),
    .p0_threshold  (p0_threshold),
    .layer_valid   (layer_valid),
    .layer_wire    (layer_wire)
  );

  hsa_request_xbar u_request (
    .clk            (clk),
    .reset_n        (reset_n),
    .layer_valid    (layer_valid),
    .layer_wire     (layer_wire),
    .layer_slot     (p0_slot),
    .layer_quality  (p0_parameters[QUALITY_LSB-PARAM_LSB +: QUALITY_BITS]),
    .access_valid   (access_valid),
    .access_parity  (access_parity),
    .access_wire    (access_wire),
    .access_slot    (access_slot),
    .access_quality (access_quality)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hsa_bank u_bank (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .access_valid     (access_valid[bank]),
      .access_parity    (access_parity[bank]),
      .access_wire      (access_wire[bank]),
      .access_slot      (access_slot),
      .access_quality   (access_quality),
      .even_close_valid (even_close_valid),
      .even_close_slot  (even_close_slot),
      .odd_close_valid  (odd_close_valid),
      .odd_close_slot   (odd_close_slot),
      .result_won       (bank_won[bank]),
      .result_displaced (bank_displaced[bank]),
      .test_mode        (test_mode),
      .test_clk         (test_clk),
      .bist_enable      (bist_enable),
      .bist_clear       (bist_clear),
      .bist_a_memory    (bist_a_memory),
      .bist_a_write     (bist_a_write),
      .bist_a_read      (bist_a_read),
      .bist_a_address   (bist_a_address),
      .bist_a_data      (bist_a_data),
      .bist_a_compare   (bist_a_compare),
      .bist_a_expected  (bist_a_expected),
      .bist_b_memory    (bist_b_memory),
      .bist_b_write     (bist_b_write),
      .bist_b_read      (bist_b_read),
      .bist_b_address   (bist_b_address),
      .bist_b_data      (bist_b_data),
      .bist_b_compare   (bist_b_compare),
      .bist_b_expected  (bist_b_expected),
      .fail_a           (bank_fail_a[bank]),
      .fail_b           (bank_fail_b[bank])
    );
  end

  // memory self-test controller, central band
  hsa_mbist u_mbist (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .start      (bist_start),
    .done       (bist_done),
    .fail       (bist_fail),
    .test_clk   (test_clk),
    .enable     (bist_enable),
    .clear      (bist_clear),
    .a_memory   (bist_a_memory),
    .a_write    (bist_a_write),
    .a_read     (bist_a_read),
    .a_address  (bist_a_address),
    .a_data     (bist_a_data),
    .a_compare  (bist_a_compare),
    .a_expected (bist_a_expected),
    .b_memory   (bist_b_memory),
    .b_write    (bist_b_write),
    .b_read     (bist_b_read),
    .b_address  (bist_b_address),
    .b_data     (bist_b_data),
    .b_compare  (bist_b_compare),
    .b_expected (bist_b_expected),
    .fail_a     (bank_fail_a),
    .fail_b     (bank_fail_b)
  );

  hsa_response_xbar u_response (
    .bank_won        (bank_won),
    .bank_displaced  (bank_displaced),
    .result_wins     (result_wins),
    .retract_request (retract_request)
  );

  hsa_retract u_retract (
    .retract_request (retract_request),
    .retract_count   (retract_count)
  );

  hsa_slots u_slots (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .p0_valid         (p0_valid),
    .p0_slot          (p0_slot),
    .p0_parameters    (p0_parameters),
    .p0_threshold     (p0_threshold),
    .result_wins      (result_wins),
    .retract_count    (retract_count),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .even_close_valid (even_close_valid),
    .even_close_slot  (even_close_slot),
    .odd_close_valid  (odd_close_valid),
    .odd_close_slot   (odd_close_slot),
    .surv_valid       (surv_valid),
    .surv_data        (surv_data)
  );

endmodule
