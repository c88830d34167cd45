`timescale 1ns/1ps

module diagnosis_tb;

  import hsa_pkg::*;

  localparam int CHAINS = STATION_CHAINS;
  localparam real PERIOD_NS = 8.32;

  // bist_done at the partition's pins, counted from the first cycle of bist_start there
  localparam int DONE_CYCLES = 11268;
  localparam int DONE_LIMIT = 12000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_start = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               bist_done;
  wire               bist_fail;
  wire               surv_valid;
  wire  [RECORD_BITS-1:0] surv_data;

  // the west side is idle in test mode
  hsa_station dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cand_valid    (1'b0),
    .cand_data     ({LINK_BITS{1'b0}}),
    .cfg_threshold (4'd0),
    .surv_valid    (surv_valid),
    .surv_data     (surv_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int flag_chain [BANKS][2];
  int flag_position [BANKS][2];
  logic flag_value [BANKS][2];
  logic unloaded [CHAINS][$];

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      $fatal(1, "diagnosis: no +%s given", name);
    return value;
  endfunction

  initial begin
    int fault_bank;
    int fault_port;
    string fault_port_name;
    int longest;
    int done_cycle;
    int wrong;

    // fault and chain order
    fault_bank = plusarg("fault_bank");
    if (!$value$plusargs("fault_port=%s", fault_port_name) || !(fault_port_name inside {"A", "B"}))
      $fatal(1, "diagnosis: +fault_port must be A or B");
    fault_port = fault_port_name == "A" ? 0 : 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = plusarg($sformatf("length%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < 2; port++) begin
        flag_chain[bank][port] = plusarg($sformatf("fail_%s%0d_chain", port == 0 ? "a" : "b", bank));
        flag_position[bank][port] = plusarg($sformatf("fail_%s%0d_position", port == 0 ? "a" : "b", bank));
        if (flag_chain[bank][port] >= CHAINS || flag_position[bank][port] >= length[flag_chain[bank][port]])
          $fatal(1, "diagnosis: flag of bank %0d port %s lies outside the chains", bank, port_name(port));
      end

    // power-up reset, then test mode with bist_start low
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);

    // run until bist_done, with bist_start left high
    bist_start = 1'b1;
    done_cycle = -1;
    for (int cycle = 1; cycle <= DONE_LIMIT && done_cycle < 0; cycle++) begin
      @(negedge clk);
      if (bist_done === 1'b1) done_cycle = cycle;
    end
    if (done_cycle < 0)
      $fatal(1, "bist: no bist_done within %0d cycles", DONE_LIMIT);
    $display("bist: done in cycle s+%0d, bist_fail %b", done_cycle, bist_fail);
    if (done_cycle != DONE_CYCLES)
      $error("bist: done in cycle s+%0d, not s+%0d", done_cycle, DONE_CYCLES);
    if (bist_fail !== 1'b1)
      $error("bist: bist_fail is %b at bist_done", bist_fail);

    // unload: the flop at position p reaches scan_out after length - 1 - p shifts
    scan_en = 1'b1;
    for (int shift = 0; shift < longest; shift++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain].push_front(scan_out[chain]);
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      while (unloaded[chain].size() > length[chain])
        void'(unloaded[chain].pop_front());

    // exactly the planted port's flag set
    wrong = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < 2; port++) begin
        logic expected;
        expected = bank == fault_bank && port == fault_port;
        flag_value[bank][port] = unloaded[flag_chain[bank][port]][flag_position[bank][port]];
        $display("flag: fail_%s of bank %0d at chain %0d position %0d reads %b",
                 port == 0 ? "a" : "b", bank, flag_chain[bank][port], flag_position[bank][port],
                 flag_value[bank][port]);
        if (flag_value[bank][port] !== expected) begin
          wrong++;
          $display("diagnosis: bank %0d port %s: fail_%s of bank %0d at chain %0d position %0d reads %b, not %b",
                   fault_bank, port_name(fault_port), port == 0 ? "a" : "b", bank,
                   flag_chain[bank][port], flag_position[bank][port], flag_value[bank][port], expected);
        end
      end

    if (wrong == 0)
      $display("diagnosis: bank %0d port %s: fail_%s at chain %0d position %0d reads 1, the other 7 flags 0",
               fault_bank, port_name(fault_port), fault_port == 0 ? "a" : "b",
               flag_chain[fault_bank][fault_port], flag_position[fault_bank][fault_port]);
    else
      $error("diagnosis: bank %0d port %s: %0d of 8 flags read wrong", fault_bank, port_name(fault_port), wrong);
    $finish;
  end

endmodule
