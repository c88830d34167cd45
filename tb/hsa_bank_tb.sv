module hsa_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hsa_pkg::*;
  import bench_pkg::*;

  localparam int RESULT_DELAY = 4;
  localparam int COMPARE_DELAY = 3;
  localparam int CLOSE_DELAY = 2;
  localparam int ENTRIES = 2**ENTRY_ADDR_BITS;
  localparam int HOLD_CHOICES [3] = '{8, 23, 48};

  typedef struct packed {
    bit                    valid;
    bit                    parity;
    bit [WIRE_BITS-1:0]    wire_number;
    bit [SLOT_BITS-1:0]    slot;
    bit [QUALITY_BITS-1:0] quality;
  } access_t;

  typedef struct packed {
    bit                 valid;
    bit [SLOT_BITS-1:0] slot;
  } close_t;

  `include "bench_common.svh"

  logic                    access_valid = 1'b0;
  logic                    access_parity = 1'b0;
  logic [WIRE_BITS-1:0]    access_wire = '0;
  logic [SLOT_BITS-1:0]    access_slot = '0;
  logic [QUALITY_BITS-1:0] access_quality = '0;
  logic                    even_close_valid = 1'b0;
  logic [SLOT_BITS-1:0]    even_close_slot = '0;
  logic                    odd_close_valid = 1'b0;
  logic [SLOT_BITS-1:0]    odd_close_slot = '0;
  logic                    result_won;
  logic [SLOTS-1:0]        result_displaced;

  hsa_bank dut (
    .clk              (clk),
    .reset_n          (rst_n),
    .scan_en          (1'b0),
    .access_valid     (access_valid),
    .access_parity    (access_parity),
    .access_wire      (access_wire),
    .access_slot      (access_slot),
    .access_quality   (access_quality),
    .even_close_valid (even_close_valid),
    .even_close_slot  (even_close_slot),
    .odd_close_valid  (odd_close_valid),
    .odd_close_slot   (odd_close_slot),
    .result_won       (result_won),
    .result_displaced (result_displaced)
  );

  // schedule, by cycle
  access_t accesses [int];
  close_t  closes [2][int];
  bit      reset_low [int];
  int      end_cycle;

  bench_random generator;
  int          slot_free [SLOTS];
  int          hold_cycles;

  // reference: entries as written, and the claim records
  bit                    entry_written [ENTRIES];
  bit [SLOT_BITS-1:0]    entry_owner [ENTRIES];
  bit [QUALITY_BITS-1:0] entry_quality [ENTRIES];
  bit                    record_held [2][SLOTS];
  bit [WIRE_BITS-1:0]    record_wire [2][SLOTS];
  bit                    expected_won;
  bit [SLOTS-1:0]        expected_displaced;

  int cycle;
  int seed;
  bit started = 1'b0;

  // what the run exercised
  int results;
  int wins;
  int displacements;
  int ties;
  int one_ahead;
  int two_ahead;
  int set_and_close;

  function automatic bit [ENTRY_ADDR_BITS-1:0] address_of(access_t access);
    return {access.parity, access.wire_number};
  endfunction

  // stimulus

  // A slot that makes an access in cycle n is closed on that parity in cycle
  // n + hold_cycles + 2, as a window tap would, and is free again from
  // n + hold_cycles. Now and then it is taken a cycle early, so that the next
  // access's set meets the close.
  function automatic int free_slot(int n);
    int candidates [$];
    int early;
    early = generator.random_below(8) == 0 ? 1 : 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_free[slot] <= n + early)
        candidates.push_back(slot);
    if (candidates.size() == 0)
      return -1;
    return candidates[generator.random_below(candidates.size())];
  endfunction

  function automatic bit put_access(int n, bit parity, int wire_number, int quality);
    access_t access;
    int slot;
    slot = free_slot(n);
    if (slot < 0 || accesses.exists(n) || closes[parity].exists(n + hold_cycles + CLOSE_DELAY))
      return 0;
    access.valid = 1'b1;
    access.parity = parity;
    access.wire_number = WIRE_BITS'(wire_number);
    access.slot = SLOT_BITS'(slot);
    access.quality = QUALITY_BITS'(quality);
    accesses[n] = access;
    closes[parity][n + hold_cycles + CLOSE_DELAY] = '{1'b1, SLOT_BITS'(slot)};
    slot_free[slot] = n + hold_cycles;
    if (n + hold_cycles + 2 * RESULT_DELAY > end_cycle)
      end_cycle = n + hold_cycles + 2 * RESULT_DELAY;
    return 1;
  endfunction

  // an extra close of a random slot, which ends its owner's liveness early
  function automatic void put_close(int n);
    bit parity;
    parity = generator.random_below(2);
    if (!closes[parity].exists(n))
      closes[parity][n] = '{1'b1, SLOT_BITS'(generator.random_below(SLOTS))};
  endfunction

  function automatic int quality_of(int pattern, int k);
    case (pattern)
      0: return k % 16;
      1: return 7;
      2: return 15 - k % 16;
      default: return generator.random_below(16);
    endcase
  endfunction

  // one entry looked up every spacing cycles, or at random gaps for spacing 0
  function automatic int hot_entry(int n, int spacing, bit parity, int wire_number);
    for (int pattern = 0; pattern < 4; pattern++)
      for (int k = 0; k < 24; k++) begin
        int quality;
        int gap;
        quality = quality_of(pattern, k);
        void'(put_access(n, parity, wire_number, quality));
        if (generator.random_below(6) == 0)
          put_close(n + generator.random_below(4));
        gap = 1 + generator.random_below(5);
        n += spacing > 0 ? spacing : gap;
      end
    return n + 8;
  endfunction

  // the hot entry among the entries one address bit away from it
  function automatic int mixed_entries(int n, bit parity, int wire_number, int count);
    for (int k = 0; k < count; k++) begin
      int pick;
      int quality;
      int flip;
      pick = generator.random_below(3);
      quality = generator.random_below(16);
      flip = generator.random_below(ENTRY_ADDR_BITS);
      if (pick == 0 && flip == WIRE_BITS)
        void'(put_access(n, !parity, wire_number, quality));
      else if (pick == 0)
        void'(put_access(n, parity, wire_number ^ (1 << flip), quality));
      else
        void'(put_access(n, parity, wire_number, quality));
      if (generator.random_below(8) == 0)
        put_close(n + generator.random_below(4));
      n += generator.random_below(3) == 0 ? 2 : 1;
    end
    return n + 8;
  endfunction

  // two entries in turn, so that the access two ahead is on the same entry
  function automatic int alternating(int n, int first_wire, int second_wire, int count);
    for (int k = 0; k < count; k++) begin
      void'(put_access(n, 0, k % 2 == 0 ? first_wire : second_wire, generator.random_below(16)));
      n += 1;
    end
    return n + 8;
  endfunction

  function automatic void hold_reset(int n, int cycles);
    for (int i = 0; i < cycles; i++)
      reset_low[n + i] = 1;
  endfunction

  function automatic void build_schedule();
    int n;
    hold_reset(0, 3);
    n = 4;
    n = hot_entry(n, 1, 0, 17);
    n = hot_entry(n, 2, 1, 17);
    n = hot_entry(n, 0, 0, 90);
    n = mixed_entries(n, 1, 64, 200);
    n = alternating(n, 5, 6, 120);

    // reset with the entries still written, then the same entries again
    n += hold_cycles + 2 * RESULT_DELAY;
    hold_reset(n, 2);
    for (int slot = 0; slot < SLOTS; slot++)
      slot_free[slot] = n + 3;
    n += 3;
    n = hot_entry(n, 1, 0, 17);
    n = mixed_entries(n, 0, 90, 200);
    n = hot_entry(n, 0, 1, 127);
    if (n > end_cycle)
      end_cycle = n;
  endfunction

  // reference

  function automatic void clear_records();
    for (int parity = 0; parity < 2; parity++)
      for (int slot = 0; slot < SLOTS; slot++)
        record_held[parity][slot] = 0;
  endfunction

  // the compare of this cycle, then the record updates at the edge that ends it
  function automatic void compare(access_t access, close_t even_close, close_t odd_close);
    bit [ENTRY_ADDR_BITS-1:0] address;
    bit live;
    bit won;
    bit [SLOT_BITS-1:0] owner;
    bit [1:0][SLOTS-1:0] clear;

    expected_won = 0;
    expected_displaced = '0;
    clear = '0;
    if (access.valid) begin
      address = address_of(access);
      owner = entry_owner[address];
      live = entry_written[address] && record_held[access.parity][owner]
             && record_wire[access.parity][owner] == access.wire_number;
      won = !live || access.quality > entry_quality[address];
      if (live && access.quality == entry_quality[address])
        ties++;
      expected_won = won;
      if (won && live) begin
        expected_displaced[owner] = 1'b1;
        clear[access.parity][owner] = 1'b1;
      end
      if (won) begin
        entry_written[address] = 1;
        entry_owner[address] = access.slot;
        entry_quality[address] = access.quality;
      end
    end

    if (even_close.valid)
      clear[0][even_close.slot] = 1'b1;
    if (odd_close.valid)
      clear[1][odd_close.slot] = 1'b1;
    for (int parity = 0; parity < 2; parity++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (clear[parity][slot])
          record_held[parity][slot] = 0;

    // a set wins over a clear
    if (access.valid && expected_won) begin
      if (clear[access.parity][access.slot])
        set_and_close++;
      record_held[access.parity][access.slot] = 1;
      record_wire[access.parity][access.slot] = access.wire_number;
    end
  endfunction

  // checks

  function automatic access_t access_at(int n);
    access_t none;
    none = '0;
    if (accesses.exists(n) && !reset_low.exists(n))
      return accesses[n];
    return none;
  endfunction

  function automatic close_t close_at(bit parity, int n);
    close_t none;
    none = '0;
    if (closes[parity].exists(n) && !reset_low.exists(n))
      return closes[parity][n];
    return none;
  endfunction

  // one cycle, at the falling edge: check the result, run the reference, drive
  task automatic step();
    access_t access;
    access_t compared;
    close_t  even_close;
    close_t  odd_close;

    if (failed)
      return;

    if (cycle > 0 && (result_won !== expected_won || result_displaced !== expected_displaced)) begin
      access_t source;
      source = access_at(cycle - RESULT_DELAY);
      fail($sformatf("cycle %0d: access of cycle %0d (parity %0d wire %0d slot %0d quality %0d): expected won %0d displaced %h, seen won %b displaced %h",
                     cycle, cycle - RESULT_DELAY, source.parity, source.wire_number, source.slot, source.quality,
                     expected_won, expected_displaced, result_won, result_displaced));
    end
    if (cycle > 0 && access_at(cycle - RESULT_DELAY).valid) begin
      results++;
      wins += expected_won;
      displacements += expected_displaced != '0;
    end

    access = access_at(cycle);
    even_close = close_at(0, cycle);
    odd_close = close_at(1, cycle);
    if (reset_low.exists(cycle)) begin
      clear_records();
      expected_won = 0;
      expected_displaced = '0;
    end else begin
      compared = access_at(cycle - COMPARE_DELAY);
      if (compared.valid && access_at(cycle - COMPARE_DELAY - 1).valid
          && address_of(access_at(cycle - COMPARE_DELAY - 1)) == address_of(compared))
        one_ahead++;
      else if (compared.valid && access_at(cycle - COMPARE_DELAY - 2).valid
               && address_of(access_at(cycle - COMPARE_DELAY - 2)) == address_of(compared))
        two_ahead++;
      compare(compared, even_close, odd_close);
    end

    rst_n = !reset_low.exists(cycle);
    access_valid = access.valid;
    access_parity = access.parity;
    access_wire = access.wire_number;
    access_slot = access.slot;
    access_quality = access.quality;
    even_close_valid = even_close.valid;
    even_close_slot = even_close.slot;
    odd_close_valid = odd_close.valid;
    odd_close_slot = odd_close.slot;
    cycle++;
  endtask

  task automatic finish_run();
    $display("bank seed %0d, records held %0d cycles: %0d results, %0d won, %0d displaced an owner, %0d ties",
             seed, hold_cycles, results, wins, displacements, ties);
    $display("bank seed %0d: %0d compares on the entry of the access one ahead, %0d on that of the access two ahead only, %0d sets with a close",
             seed, one_ahead, two_ahead, set_and_close);
    if (results == 0 || displacements == 0 || ties == 0 || wins == results)
      fail("the run exercised no owner");
    if (one_ahead == 0 || two_ahead == 0)
      fail("the run exercised no bypass");
    if (set_and_close == 0)
      fail("the run met no set with a close of the same record");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    generator = new(32'h2545f491 ^ 32'(seed * 32'h9e3779b9));
    hold_cycles = HOLD_CHOICES[seed % 3];
    for (int slot = 0; slot < SLOTS; slot++)
      slot_free[slot] = 0;
    for (int address = 0; address < ENTRIES; address++)
      entry_written[address] = 0;
    clear_records();
    expected_won = 0;
    expected_displaced = '0;
    cycle = 0;
    results = 0;
    wins = 0;
    displacements = 0;
    ties = 0;
    one_ahead = 0;
    two_ahead = 0;
    set_and_close = 0;
    end_cycle = 0;
    build_schedule();
    $display("bank seed %0d: %0d accesses over %0d cycles", seed, accesses.num(), end_cycle);

    start_clock(end_cycle + 100);
    started = 1;
    wait (cycle >= end_cycle);
    finish_run();
  end

  always @(negedge clk)
    if (started)
      step();

endmodule
