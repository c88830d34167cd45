  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real  period_ns = 8.316;
  bit   failed = 1'b0;

  // the first failure ends the run, and nothing after it is reported
  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1;
    $finish;
  endtask

  // rst_n falls before the first rising edge, because a register that starts
  // at a random value is only cleared by an edge on its reset
  task automatic start_clock(int watchdog_cycles);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * watchdog_cycles);
        fail("watchdog: the run did not end");
      end
    join_none
  endtask
