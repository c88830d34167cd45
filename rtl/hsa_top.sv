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
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
