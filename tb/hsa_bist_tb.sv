package hsa_bist_bench_pkg;

  import hsa_pkg::*;
  import hsa_model_pkg::*;
  import bench_pkg::*;

  // test sequence and port timing of the memory self-test
  localparam int ACCESSES = 11264;
  localparam int BACKGROUND_ACCESSES = 5632;
  localparam int MARCH_ACCESSES = 2560;
  localparam int BOTH_PORTS_OFFSET = 5120;
  localparam int FINAL_READ_OFFSET = 5376;
  localparam int DONE_CYCLES = 11270;
  localparam int FAIL_CYCLES = 7;
  localparam int QUIET_CYCLES = 262;
  localparam int CLEAR_CYCLES = 3;
  localparam int ADDRESSES = 256;
  localparam int LOAD_CYCLES = 1024;

  typedef struct {
    bit         valid;
    int         background;
    string      port;
    string      element;
    int         address;
    bit         read;
    bit [15:0]  expected;
  } access_t;

  function automatic bit [15:0] background_word(int background, int address);
    if (background == 0)
      return 16'h0000;
    return address % 2 == 0 ? 16'h5555 : 16'haaaa;
  endfunction

  // access k of a run, from the test sequence table
  function automatic access_t access_of(int k);
    access_t access;
    int offset;
    int index;
    string march [6] = '{"up: write D(a)", "up: read D(a), write ~D(a)", "up: read ~D(a), write D(a)",
                         "down: read D(a), write ~D(a)", "down: read ~D(a), write D(a)", "up: read D(a)"};
    access.valid = k >= 0 && k < ACCESSES;
    if (!access.valid)
      return access;
    access.background = k / BACKGROUND_ACCESSES;
    offset = k % BACKGROUND_ACCESSES;

    if (offset < BOTH_PORTS_OFFSET) begin
      int element;
      bit inverted;
      access.port = "A";
      if (offset >= MARCH_ACCESSES)
        access.port = "B";
      index = offset % MARCH_ACCESSES;
      if (index < ADDRESSES) begin
        element = 0;
        access.address = index;
        access.read = 0;
      end else if (index < 2304) begin
        element = 1 + (index - ADDRESSES) / 512;
        access.address = (index - ADDRESSES) % 512 / 2;
        if (element >= 3)
          access.address = ADDRESSES - 1 - access.address;
        access.read = (index - ADDRESSES) % 2 == 0;
      end else begin
        element = 5;
        access.address = index - 2304;
        access.read = 1;
      end
      inverted = element == 2 || element == 4;
      access.element = march[element];
      access.expected = background_word(access.background, access.address) ^ {16{inverted}};
    end else if (offset < FINAL_READ_OFFSET) begin
      // port A reads j while port B writes ~D to j-1
      access.port = "A";
      access.address = offset - BOTH_PORTS_OFFSET;
      access.read = 1;
      access.element = "port A reads a while port B writes ~D(a-1)";
      access.expected = background_word(access.background, access.address)
                        ^ {16{access.address == ADDRESSES - 1}};
    end else begin
      access.port = "A";
      access.address = offset - FINAL_READ_OFFSET;
      access.read = 1;
      access.element = "up: read ~D(a)";
      access.expected = ~background_word(access.background, access.address);
    end
    return access;
  endfunction

  function automatic string access_text(int k);
    access_t access;
    string background;
    access = access_of(k);
    background = "solid";
    if (access.background == 1)
      background = "checkerboard";
    if (!access.valid)
      return $sformatf("access %0d, outside the run's 11,264 accesses", k);
    if (!access.read)
      return $sformatf("access %0d, a write on port %s (%s) at address %0d of the %s background, where nothing is compared",
                       k, access.port, access.element, access.address, background);
    return $sformatf("access %0d: %s background, port %s, element '%s', address %0d (0x%02h), expected 0x%04h",
                     k, background, access.port, access.element,
                     access.address, access.address, access.expected);
  endfunction

  // functional traffic on twelve wires a layer, so that lookups meet live owners
  class bist_traffic extends bench_random;

    int wires;
    bit configure;

    function new(int seed);
      super.new(32'h27d4eb2f ^ 32'(seed * 32'h165667b1));
      wires = 12;
      configure = 0;
    endfunction

    function word_t noise();
      word_t word;
      for (int i = 0; i < LINK_BITS; i += 32)
        word = (word << 32) | word_t'(random_word());
      return word;
    endfunction

    function word_t packet(int threshold, bit enable);
      word_t word;
      word = noise();
      word[0] = 1'b1;
      word[CFG_THRESHOLD_LSB +: 4] = 4'(threshold);
      word[CFG_ENABLE_BIT] = enable;
      return word;
    endfunction

    function word_t candidate();
      word_t word;
      word = noise();
      for (int field = 0; field < HITS; field++) begin
        int present;
        int layer;
        int tube;
        present = random_below(2);
        layer = random_below(LAYERS);
        tube = random_below(wires);
        word[HIT_BITS*field +: HIT_BITS] = {1'(present), 3'(layer), 7'(tube), word[HIT_BITS*field]};
      end
      word[0] = 1'b0;
      return word;
    endfunction

    // words of one cycle; a stretch starts with threshold 1 on every link
    function void words(output bit [STATIONS-1:0] valid, output word_t data [STATIONS]);
      for (int link = 0; link < STATIONS; link++) begin
        int pick;
        int threshold;
        int enable;
        pick = random_below(100);
        threshold = random_below(3);
        enable = random_below(16);
        data[link] = candidate();
        valid[link] = pick < 45;
        if (configure) begin
          data[link] = packet(1, 1);
          valid[link] = 1;
        end else if (pick < 2) begin
          data[link] = packet(threshold, enable != 0);
        end else if (!valid[link]) begin
          data[link] = noise();
        end
      end
      configure = 0;
    endfunction

  endclass

endpackage

module hsa_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsa_pkg::*;
  import hsa_model_pkg::*;
  import hsa_bist_bench_pkg::*;

  `include "bench_common.svh"

  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic                   bist_start = 1'b0;
  logic [STATIONS-1:0]    west_valid = '0;
  logic [LINK_BITS-1:0]   west_data [STATIONS] = '{default: '0};

  logic [EAST_BITS-1:0]   east_data;
  logic                   east_frame;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   bist_done;
  logic [STATIONS-1:0]    bist_fail;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  hsa_model    model;
  bist_traffic traffic;
  string       test_name = "bist";
  int          seed = 1;

  // inputs of the next cycle, set by the scenario before each step
  logic next_rst_n = 1'b0;
  logic next_mode = 1'b0;
  logic next_scan = 1'b0;
  logic next_start = 1'b0;
  bit   traffic_on = 1'b0;

  int cycle = 0;
  int checks_from = 2;

  // self-test state as the interface's cycles table gives it
  bit            run_on = 1'b0;
  int            run_start = -1;
  bit            undefined = 1'b0;
  int            loose_until = 0;
  bit            loose_any = 1'b0;
  bit            loose_done = 1'b0;
  logic [3:0]    loose_fail = '0;
  bit            start_before = 1'b0;
  bit            mode_before = 1'b0;
  bit            scan_before = 1'b0;
  int            low_cycles = 0;
  int            fail_rise [STATIONS] = '{default: -1};
  logic [3:0]    fail_held = '0;
  int            runs_completed = 0;
  int            done_cycles_seen = 0;

  // what the controller holds while test_mode is 0, shown once when it rises
  bit            frozen_known = 1'b0;
  bit            frozen_done = 1'b0;
  logic [3:0]    frozen_fail = '0;
  int            reentry_cycle = -1;

  // Scan chains as a shift of ones shows them at scan_out. The RTL and the
  // synthesised netlist have none, and scan_en then has no effect in test mode.
  typedef enum {CHAINS_UNKNOWN, CHAINS_NONE, CHAINS_ALL, CHAINS_SOME} chains_t;
  typedef enum {FILL_RANDOM, FILL_ONES, FILL_ZEROS} fill_t;
  chains_t       chains = CHAINS_UNKNOWN;
  fill_t         scan_fill = FILL_RANDOM;
  int            zero_shift = 0;
  realtime       start_time = 0.0;
  realtime       done_time = 0.0;

  // expected memory fault, for runs on a faulty memory model
  int    expect_station = -1;
  string expect_port = "";
  int    expect_address = -1;
  bit    run_flagged = 1'b0;
  int    faults_seen = 0;

  // the memory model's rotating fault (+memory_faults=rotate): every station flags at once
  bit         rotating = 1'b0;
  string      session_port = "";
  logic [3:0] session_flags = '0;

  // east link; on a netlist a scan shift replaces the functional state, which
  // then has no defined value until the next reset
  int records_seen = 0;
  int compared_beats = 0;
  bit shifted = 1'b0;

  task automatic expect_zero(string reason);
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail($sformatf("cycle %0d: bist_done %b bist_fail %b, expected 0 (%s)", cycle, bist_done, bist_fail, reason));
  endtask

  // the first failing read names station, access, background, port, element and address
  task automatic memory_fault(int station);
    int k;
    access_t access;
    string text;
    k = cycle - run_start - FAIL_CYCLES;
    access = access_of(k);
    text = $sformatf("bist_fail[%0d] first 1 in cycle t+%0d: station %0d, %s; the bank is not visible at the ports in RTL (scan flops fail_a and fail_b of each bank name it)",
                     station, cycle - run_start, station, access_text(k));
    if (rotating) begin
      if (!access.valid || !access.read || access.port != session_port || access.address != 17)
        fail($sformatf("flag not at the read of address 17 on port %s: %s", session_port, text));
      session_flags[station] = 1'b1;
      $display("MBIST FAULT %s", text);
      faults_seen++;
      return;
    end
    if (expect_station < 0)
      fail($sformatf("memory fault: %s", text));
    if (run_flagged) begin
      fail($sformatf("a second station flagged: %s", text));
    end else if (station != expect_station) begin
      fail($sformatf("station %0d flagged, expected station %0d: %s", station, expect_station, text));
    end else if (!access.valid || !access.read || access.port != expect_port) begin
      fail($sformatf("flag not at a read of port %s: %s", expect_port, text));
    end else if (expect_address >= 0 && access.address != expect_address) begin
      fail($sformatf("flag at address %0d, expected %0d: %s", access.address, expect_address, text));
    end
    $display("MBIST FAULT %s", text);
    run_flagged = 1;
    faults_seen++;
  endtask

  // outputs in a cycle that may still show what the outputs showed before
  task automatic expect_loose(string reason);
    if (loose_any)
      return;
    if (bist_done === 1'bx || $isunknown(bist_fail))
      fail($sformatf("cycle %0d: bist_done %b bist_fail %b unknown (%s)", cycle, bist_done, bist_fail, reason));
    if (bist_done && !loose_done)
      fail($sformatf("cycle %0d: bist_done 1, expected 0 (%s)", cycle, reason));
    if ((bist_fail & ~loose_fail) != '0)
      fail($sformatf("cycle %0d: bist_fail %b, expected 0 or %b (%s)", cycle, bist_fail, loose_fail, reason));
  endtask

  task automatic check_run();
    int n;
    n = cycle - run_start;
    if (n < 2) begin
      if (cycle < loose_until)
        expect_loose($sformatf("t+%0d, after bist_start was 0 for %0d cycles", n, low_cycles));
      else
        expect_zero($sformatf("t+%0d", n));
      return;
    end

    if ($isunknown({bist_done, bist_fail}))
      fail($sformatf("cycle t+%0d: bist_done %b bist_fail %b unknown", n, bist_done, bist_fail));
    for (int s = 0; s < STATIONS; s++) begin
      if (fail_rise[s] >= 0 && !bist_fail[s])
        fail($sformatf("cycle t+%0d: bist_fail[%0d] fell while bist_start is 1", n, s));
      if (fail_rise[s] < 0 && bist_fail[s]) begin
        if (n <= QUIET_CYCLES || n > DONE_CYCLES)
          fail($sformatf("cycle t+%0d: bist_fail[%0d] rose, where no read can have failed", n, s));
        fail_rise[s] = cycle;
      end
    end
    for (int s = 0; s < STATIONS; s++)
      if (fail_rise[s] == cycle)
        memory_fault(s);

    if (n < DONE_CYCLES) begin
      if (bist_done)
        fail($sformatf("cycle t+%0d: bist_done 1, expected first at t+%0d", n, DONE_CYCLES));
    end else begin
      if (!bist_done)
        fail($sformatf("cycle t+%0d: bist_done 0, expected 1 from t+%0d while bist_start is 1", n, DONE_CYCLES));
      if (n == DONE_CYCLES) begin
        runs_completed++;
        done_cycles_seen = n;
        done_time = $realtime;
        fail_held = bist_fail;
        $display("cycle %0d: run from cycle %0d done at t+%0d, bist_fail %b", cycle, run_start, n, bist_fail);
        if (expect_station >= 0 && bist_fail != 4'(1 << expect_station))
          fail($sformatf("run done with bist_fail %b, expected only station %0d", bist_fail, expect_station));
      end else if (bist_fail != fail_held) begin
        fail($sformatf("cycle t+%0d: bist_fail %b changed from the result %b", n, bist_fail, fail_held));
      end
    end
  endtask

  // the first cycle after test_mode rose shows what the stopped controller held
  task automatic check_reentry();
    if (!frozen_known) begin
      if ($isunknown({bist_done, bist_fail}))
        fail($sformatf("cycle %0d: bist_done %b bist_fail %b unknown after test_mode rose", cycle, bist_done, bist_fail));
    end else if (bist_done !== frozen_done || bist_fail !== frozen_fail) begin
      fail($sformatf("cycle %0d: bist_done %b bist_fail %b, expected %b %b as held when test_mode fell",
                     cycle, bist_done, bist_fail, frozen_done, frozen_fail));
    end
  endtask

  // outputs of this cycle, from the inputs of the cycles before
  task automatic check_bist();
    if (cycle < checks_from)
      return;
    if (!mode_before)
      expect_zero("test_mode 0 in the cycle before");
    else if (undefined)
      return;
    else if (cycle == reentry_cycle)
      check_reentry();
    else if (run_on)
      check_run();
    else if (cycle < loose_until)
      expect_loose("bist_start fell less than three cycles before");
    else
      expect_zero("no run since bist_start fell");
  endtask

  // the inputs of this cycle change the self-test state; a start needs
  // bist_start 0 with test_mode 1 in the cycle before
  task automatic track_bist(logic start, logic mode, logic shift, logic reset_n);
    bit rising;
    bit shifting;
    shifting = shift && chains != CHAINS_NONE;
    rising = start === 1'b1 && !start_before && mode_before;
    if (!mode) begin
      // the run stops with its clock, and the outputs are 0 from the next cycle
      if (mode_before) begin
        frozen_known = run_on || (!undefined && cycle >= loose_until);
        frozen_done = run_on && cycle + 1 >= run_start + DONE_CYCLES;
        for (int s = 0; s < STATIONS; s++)
          frozen_fail[s] = run_on && fail_rise[s] >= 0;
        run_on = 0;
      end
      if (!reset_n) begin
        frozen_known = 1;
        frozen_done = 0;
        frozen_fail = '0;
      end
    end else if (shifting) begin
      undefined = 1;
      run_on = 0;
    end else begin
      if (!mode_before) begin
        reentry_cycle = cycle + 1;
        loose_until = cycle + 1;
      end
      // chains loaded with zeros hold no run and no result
      if (scan_before && chains == CHAINS_ALL && zero_shift >= LOAD_CYCLES) begin
        undefined = 0;
        loose_until = cycle;
      end
      if (start !== 1'b1) begin
        if (undefined) begin
          undefined = 0;
          loose_any = 1;
          loose_until = cycle + CLEAR_CYCLES;
        end else if (run_on) begin
          run_on = 0;
          loose_any = 0;
          loose_until = cycle + CLEAR_CYCLES;
          loose_done = cycle + 2 >= run_start + DONE_CYCLES;
          for (int s = 0; s < STATIONS; s++)
            loose_fail[s] = fail_rise[s] >= 0;
        end
      end else if (rising) begin
        if (loose_until <= cycle)
          loose_any = 0;
        run_on = 1;
        run_start = cycle;
        start_time = $realtime;
        fail_rise = '{default: -1};
        fail_held = '0;
        run_flagged = 0;
        if (shift)
          $display("cycle %0d: bist_start rises after %0d cycles at 0, with scan_en 1", cycle, low_cycles);
        else
          $display("cycle %0d: bist_start rises after %0d cycles at 0", cycle, low_cycles);
      end
    end
    start_before = start === 1'b1;
    low_cycles = start === 1'b1 ? 0 : low_cycles + 1;
    mode_before = mode;
    scan_before = shift && mode;
    zero_shift = scan_before && scan_in == '0 ? zero_shift + 1 : 0;
  endtask

  // east link against the model, outside test mode
  task automatic check_east();
    bit [EAST_BITS:0] wanted;
    wanted = model.east();
    if (!model.known || mode_before || next_mode || shifted)
      return;
    if ({east_frame, east_data} !== wanted)
      fail($sformatf("cycle %0d: expected east_frame %b east_data %h, seen east_frame %b east_data %h",
                     cycle, wanted[EAST_BITS], wanted[EAST_BITS-1:0], east_frame, east_data));
    if (model.fault != "")
      fail($sformatf("cycle %0d: reference model: %s", cycle, model.fault));
    compared_beats++;
    if (east_data != '0)
      records_seen++;
  endtask

  // one cycle: outputs checked at the falling edge, then this cycle's inputs driven
  task automatic drive_cycle();
    bit [STATIONS-1:0] valid;
    word_t data [STATIONS];
    check_bist();
    check_east();

    valid = '0;
    for (int link = 0; link < STATIONS; link++)
      data[link] = traffic.noise();
    if (traffic_on)
      traffic.words(valid, data);
    for (int link = 0; link < STATIONS; link++) begin
      west_valid[link] = valid[link];
      west_data[link] = data[link];
    end
    rst_n = next_rst_n;
    test_mode = next_mode;
    scan_en = next_scan;
    scan_in = '0;
    if (next_scan && scan_fill == FILL_ONES)
      scan_in = '1;
    else if (next_scan && scan_fill == FILL_RANDOM)
      scan_in = SCAN_CHAINS'(traffic.random_word());
    bist_start = next_start;

    if (next_scan)
      shifted = 1;
    if (!next_rst_n && !next_mode)
      shifted = 0;
    track_bist(next_start, next_mode, next_scan, next_rst_n);
    model.cycle(next_rst_n, next_mode, valid, data);
    cycle++;
  endtask

  bit   started = 1'b0;
  event driven;

  always @(negedge clk)
    if (started) begin
      drive_cycle();
      ->driven;
    end

  // the scenario sets the next_ inputs, then waits for the cycle that takes them
  task automatic step();
    @(driven);
  endtask

  task automatic cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic functional_reset(int count);
    next_mode = 0;
    next_rst_n = 0;
    cycles(count);
    next_rst_n = 1;
  endtask

  // checked traffic, then idle until the last frame has left
  task automatic send_traffic(int count);
    int records;
    records = records_seen;
    traffic.configure = 1;
    traffic_on = 1;
    cycles(count);
    traffic_on = 0;
    cycles(END_TO_END_CYCLES + WINDOW + 30);
    if (records_seen - records < count / 20)
      fail($sformatf("cycle %0d: only %0d survivor beats in %0d cycles of traffic", cycle, records_seen - records, count));
  endtask

  task automatic enter_test_mode();
    next_mode = 1;
    next_start = 0;
    cycles(CLEAR_CYCLES);
  endtask

  // bist_start rises in the next cycle, t, which is returned
  task automatic rise(output int t);
    next_start = 1;
    step();
    t = cycle - 1;
  endtask

  task automatic run_until(int t, int n);
    while (cycle < t + n)
      step();
  endtask

  task automatic fall(int count);
    next_start = 0;
    cycles(count);
  endtask

  // traffic, then a run up to cycle t+n
  task automatic run_after_traffic(int traffic_cycles, int n, output int t);
    send_traffic(traffic_cycles);
    enter_test_mode();
    rise(t);
    run_until(t, n);
  endtask

  // a whole run, its result held, then bist_start low until the outputs clear
  task automatic full_run(int hold);
    int t;
    int completed;
    completed = runs_completed;
    rise(t);
    run_until(t, DONE_CYCLES + hold);
    fall(CLEAR_CYCLES + 2);
    if (runs_completed != completed + 1)
      fail($sformatf("cycle %0d: the run from cycle %0d did not complete", cycle, t));
  endtask

  // scenarios

  // a clean run with its result held, then a second run after one cycle at 0
  task automatic test_bist();
    int t;
    enter_test_mode();
    rise(t);
    run_until(t, DONE_CYCLES + 30);
    $display("FIGURE bist_cycles %0d", done_cycles_seen);
    $display("FIGURE bist_start_ns %.1f", start_time);
    $display("FIGURE bist_done_ns %.1f", done_time);
    fall(1);
    full_run(20);
    next_mode = 0;
    cycles(4);
  endtask

  // bist_start toggled, undriven and held 1 for longer than a run, all with
  // traffic; test_mode then rises for 24 cycles with bist_start still 1 and
  // traffic resumes without a reset, so a run started there would overwrite
  // live entries
  task automatic test_functional();
    traffic.configure = 1;
    traffic_on = 1;
    for (int i = 0; i < 60; i++) begin
      int length;
      length = 1 + traffic.random_below(7);
      next_start = ~next_start;
      cycles(length);
    end
    next_start = 1'bx;
    cycles(100);
    next_start = 1;
    cycles(DONE_CYCLES + 300);
    traffic_on = 0;
    next_mode = 1;
    cycles(24);
    next_mode = 0;
    traffic_on = 1;
    cycles(300);
    next_start = 0;
    send_traffic(200);
  endtask

  // test_mode falls while both ports run the two-port element and traffic
  // follows at once without a reset; then test mode again, one cycle with
  // bist_start 0 and the start of a new run
  task automatic test_mode_fall();
    int t;
    run_after_traffic(300, 2 + BOTH_PORTS_OFFSET + 100, t);
    next_mode = 0;
    send_traffic(900);
    next_start = 0;
    cycles(5);
    next_mode = 1;
    step();
    rise(t);
    run_until(t, 600);
    fall(CLEAR_CYCLES + 2);
    next_mode = 0;
    cycles(4);
  endtask

  // test_mode falls in the port-B march and a reset follows before traffic
  task automatic test_mode_reset();
    int t;
    run_after_traffic(200, 2 + MARCH_ACCESSES + 300, t);
    next_mode = 0;
    next_start = 0;
    step();
    functional_reset(3);
    send_traffic(800);
  endtask

  // A two-cycle pulse, scan_en 1 in mid-run and one cycle at 0, a restart
  // after one cycle at 0 in the checkerboard background, one after four
  // cycles at 0, and a run to its end with rst_n low at its start, in its
  // quiet cycles, in mid-run and around its done. test_mode then falls with
  // the result held, and reset and traffic follow.
  task automatic test_restart();
    int t;
    enter_test_mode();
    rise(t);
    step();
    fall(2);
    rise(t);
    run_until(t, 2000);
    next_scan = 1;
    cycles(40);
    next_scan = 0;
    cycles(2);
    fall(1);
    rise(t);
    run_until(t, 2 + BACKGROUND_ACCESSES + 70);
    fall(1);
    rise(t);
    run_until(t, 700);
    fall(4);

    next_rst_n = 0;
    rise(t);
    step();
    next_rst_n = 1;
    run_until(t, 300);
    next_rst_n = 0;
    step();
    next_rst_n = 1;
    run_until(t, 5500);
    next_rst_n = 0;
    cycles(6);
    next_rst_n = 1;
    run_until(t, DONE_CYCLES - 2);
    next_rst_n = 0;
    cycles(5);
    next_rst_n = 1;
    run_until(t, DONE_CYCLES + 20);
    // after the scan shift the state is arbitrary, so rst_n is low before test_mode falls
    next_rst_n = 0;
    step();
    next_mode = 0;
    cycles(2);
    next_start = 0;
    cycles(4);
    functional_reset(4);
    send_traffic(400);
  endtask

  // bist_start rises while scan_en is 1. A shift of ones first tells whether
  // the chains exist. Then zeros are shifted for a whole chain's length with
  // the rise in its middle, and bist_start stays 1 for a run's length after
  // scan_en falls. Without chains the rise starts a run as with scan_en 0,
  // with every chain loaded with zeros nothing starts and both outputs stay
  // 0, and with chains in some units alone nothing is checked. A start after
  // one cycle at 0 must then run to its end.
  task automatic test_scan_start();
    int t;
    int low;
    logic [SCAN_CHAINS-1:0] seen;
    enter_test_mode();

    // chains
    seen = '0;
    scan_fill = FILL_ONES;
    next_scan = 1;
    repeat (LOAD_CYCLES) begin
      step();
      for (int i = 0; i < SCAN_CHAINS; i++)
        seen[i] = seen[i] | (scan_out[i] === 1'b1);
    end
    next_scan = 0;
    step();
    if (seen == '0)
      chains = CHAINS_NONE;
    else if (seen == '1)
      chains = CHAINS_ALL;
    else
      chains = CHAINS_SOME;
    $display("scan_out after a shift of ones: %b", seen);
    fall(CLEAR_CYCLES + 1);

    // the rise in a shift of zeros
    scan_fill = FILL_ZEROS;
    next_scan = 1;
    cycles(LOAD_CYCLES / 2);
    rise(t);
    cycles(LOAD_CYCLES / 2 - 1);
    next_scan = 0;
    low = cycle;
    run_until(low, DONE_CYCLES + 30);

    fall(1);
    full_run(20);
    scan_fill = FILL_RANDOM;

    // after the shifts the state is arbitrary, so rst_n is low before test_mode falls
    next_rst_n = 0;
    step();
    next_mode = 0;
    cycles(2);
    functional_reset(4);
    send_traffic(400);
  endtask

  // test_mode rises while bist_start is 1: after a reset, after a run that
  // stopped with test_mode one cycle before its bist_done would show, and
  // after one that stopped a cycle earlier. Each time no run may start for a
  // run's length; a start after one cycle at 0 follows, and the last runs to
  // its end.
  task automatic test_mode_rise();
    int t;
    next_start = 1;
    cycles(5);
    next_mode = 1;
    cycles(DONE_CYCLES + 30);

    for (int early = 1; early <= 2; early++) begin
      fall(1);
      rise(t);
      run_until(t, DONE_CYCLES - early);
      next_mode = 0;
      cycles(30);
      next_mode = 1;
      cycles(DONE_CYCLES + 30);
    end

    fall(1);
    full_run(20);
    next_mode = 0;
    cycles(4);
  endtask

  // The memory model plants a read fault of address 17 in bank n mod 4 of every station, on port A
  // in runs 0 to 3 and on port B in runs 4 to 7. Each run must flag every station at the first
  // read of that address on that port, and is stopped there.
  task automatic test_faults();
    int t;
    int first;
    enter_test_mode();
    for (int n = 0; n < 8; n++) begin
      session_port = n < 4 ? "A" : "B";
      session_flags = '0;
      first = (n < 4 ? 0 : MARCH_ACCESSES) + ADDRESSES + 2 * 17;
      rise(t);
      run_until(t, FAIL_CYCLES + first + 3);
      for (int s = 0; s < STATIONS; s++)
        if (fail_rise[s] != t + FAIL_CYCLES + first)
          fail($sformatf("run %0d, fault in bank %0d port %s: bist_fail[%0d] rose in cycle %0d, expected t+%0d",
                         n, n % 4, session_port, s, fail_rise[s] < 0 ? -1 : fail_rise[s] - t, FAIL_CYCLES + first));
      if (session_flags != '1)
        fail($sformatf("run %0d: stations flagged %b, expected all", n, session_flags));
      fall(CLEAR_CYCLES + 2);
    end
    next_mode = 0;
    cycles(4);
  endtask

  function automatic int planned_runs(string name);
    case (name)
      "bist": return 2;
      "restart": return 1;
      "scan_start": return chains == CHAINS_NONE ? 2 : 1;
      "mode_rise": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("expect_station=%d", expect_station));
    void'($value$plusargs("expect_port=%s", expect_port));
    void'($value$plusargs("expect_address=%d", expect_address));
    begin
      string faults;
      if ($value$plusargs("memory_faults=%s", faults))
        rotating = faults == "rotate";
    end

    model = new();
    traffic = new(seed);
    $display("run %s seed %0d, clock %.3f ns", test_name, seed, period_ns);
    start_clock(test_name == "mode_rise" ? 7 * DONE_CYCLES : 3 * DONE_CYCLES);
    started = 1;

    functional_reset(4);
    cycles(10);
    case (test_name)
      "bist":       test_bist();
      "functional": test_functional();
      "mode_fall":  test_mode_fall();
      "mode_reset": test_mode_reset();
      "restart":    test_restart();
      "scan_start": test_scan_start();
      "mode_rise":  test_mode_rise();
      "faults":     if (rotating) test_faults(); else fail("the faults run needs +memory_faults=rotate");
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (runs_completed != planned_runs(test_name))
      fail($sformatf("%0d runs completed, %0d planned", runs_completed, planned_runs(test_name)));
    if (expect_station >= 0 && faults_seen == 0)
      fail($sformatf("no bist_fail seen, expected station %0d to flag", expect_station));
    $display("run %s: %0d cycles, %0d self-test runs completed, %0d beats compared, %0d with survivors",
             test_name, cycle, runs_completed, compared_beats, records_seen);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
