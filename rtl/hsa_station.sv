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
  input  logic [STATION_CHAINS-1:0] scan_in,
  output logic [STATION_CHAINS-1:0] scan_out
);

endmodule
