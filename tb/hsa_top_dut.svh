  // the including module declares clk, rst_n, test_mode, west_valid and west_data
  logic [EAST_BITS-1:0]   east_data;
  logic                   east_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  hsa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west0_valid (west_valid[0]),
    .west0_data  (west_data[0]),
    .west1_valid (west_valid[1]),
    .west1_data  (west_data[1]),
    .west2_valid (west_valid[2]),
    .west2_data  (west_data[2]),
    .west3_valid (west_valid[3]),
    .west3_data  (west_data[3]),
    .east_data   (east_data),
    .east_frame  (east_frame),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );
