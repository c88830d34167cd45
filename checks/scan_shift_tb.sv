`timescale 1ns/1ps

// Built with TOP_LEVEL for hsa_top, else for hsa_station. Every chain's length comes from a
// plusarg (+length0=959 ...).
`ifdef TOP_LEVEL
  `define DESIGN hsa_top
  `define CHAINS hsa_pkg::SCAN_CHAINS
`else
  `define DESIGN hsa_station
  `define CHAINS hsa_pkg::STATION_CHAINS
`endif

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so that an unknown that leaks into a chain in shift shows.
  `DESIGN dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int cycles;
  logic pattern [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = 0;
    if ($test$plusargs($sformatf("length%0d=", CHAINS)))
      $fatal(1, "scan: lengths given for more than the design's %0d chains", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length given for chain %0d", chain);
      if (length[chain] < 1)
        $fatal(1, "scan: chain %0d has length %0d", chain, length[chain]);
      cycles = cycles > 2 * length[chain] + 8 ? cycles : 2 * length[chain] + 8;
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end

    // one fresh pattern bit per chain ahead of every rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);

      // after the edge of cycle, the last flop holds the bit sent length - 1 cycles before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain] + 1;
        if (sent < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][sent]) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d compared %0d errors %0d first error at cycle %0d",
               chain, length[chain], compared[chain], errors[chain], first_error[chain]);
      if (errors[chain] > 0 || compared[chain] < length[chain]) failed++;
    end
    if (failed > 0)
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan: %0d chains shifted %0d cycles at %.1f ns without error", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
