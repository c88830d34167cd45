module hsa_bank
  import hsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // lookup from the request crossbar
  input  logic                    access_valid,
  input  logic                    access_parity,
  input  logic [WIRE_BITS-1:0]    access_wire,
  input  logic [SLOT_BITS-1:0]    access_slot,
  input  logic [QUALITY_BITS-1:0] access_quality,

  // window close taps
  input  logic                    even_close_valid,
  input  logic [SLOT_BITS-1:0]    even_close_slot,
  input  logic                    odd_close_valid,
  input  logic [SLOT_BITS-1:0]    odd_close_slot,

  // result to the response crossbar
  output logic                    result_won,
  output logic [SLOTS-1:0]        result_displaced,

  // memory self-test
  input  logic                    test_mode,
  input  logic                    test_clk,
  input  logic                    bist_enable,
  input  logic                    bist_clear,
  input  logic                    bist_a_memory,
  input  logic                    bist_a_write,
  input  logic                    bist_a_read,
  input  logic [ENTRY_ADDR_BITS-1:0] bist_a_address,
  input  logic [1:0]              bist_a_data,
  input  logic                    bist_a_compare,
  input  logic [1:0]              bist_a_expected,
  input  logic                    bist_b_memory,
  input  logic                    bist_b_write,
  input  logic                    bist_b_read,
  input  logic [ENTRY_ADDR_BITS-1:0] bist_b_address,
  input  logic [1:0]              bist_b_data,
  input  logic                    bist_b_compare,
  input  logic [1:0]              bist_b_expected,
  output logic                    fail_a,
  output logic                    fail_b
);

  logic                       request_valid;
  logic [ENTRY_ADDR_BITS-1:0] request_address;
  logic [SLOT_BITS-1:0]       request_slot;
  logic [QUALITY_BITS-1:0]    request_quality;

  logic                       lookup_valid;
  logic [ENTRY_ADDR_BITS-1:0] lookup_address;
  logic [SLOT_BITS-1:0]       lookup_slot;
  logic [QUALITY_BITS-1:0]    lookup_quality;

  logic                       compare_valid;
  logic [ENTRY_ADDR_BITS-1:0] compare_address;
  logic [SLOT_BITS-1:0]       compare_slot;
  logic [QUALITY_BITS-1:0]    compare_quality;
  logic                       compare_use_result;
  logic                       compare_use_prior;
  logic [SLOT_BITS-1:0]       stored_owner;
  logic [QUALITY_BITS-1:0]    stored_quality;

  logic                       result_valid;
  logic [ENTRY_ADDR_BITS-1:0] result_address;
  logic [SLOT_BITS-1:0]       result_owner;
  logic [QUALITY_BITS-1:0]    result_quality;

  logic [SLOT_BITS-1:0]       prior_owner;
  logic [QUALITY_BITS-1:0]    prior_quality;

  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0]      read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                       write_enable;
  logic [ENTRY_BITS-1:0]      write_data;

  logic                       compare_parity;
  logic [WIRE_BITS-1:0]       compare_wire;
  logic [SLOT_BITS-1:0]       entry_owner;
  logic [QUALITY_BITS-1:0]    entry_quality;
  logic [SLOTS-1:0]           claim_match;
  logic [SLOTS-1:0]           owner_live;
  logic                       requester_wins;
  logic [SLOTS-1:0]           displaced;

  logic [1:0][SLOTS-1:0]      claim_held;
  logic [WIRE_BITS-1:0]       claim_wire [2][SLOTS];
  logic [1:0][SLOTS-1:0]      claim_set;
  logic [1:0][SLOTS-1:0]      claim_clear;

  // Each stage's fields load only with a lookup in the stage ahead. A held
  // field is read by no later stage, since every use is qualified by that
  // stage's valid or by a bypass match that requires it.
  logic request_clk;
  logic lookup_clk;
  logic compare_clk;
  logic result_clk;

  hsa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (request_clk)
  );

  hsa_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (lookup_clk)
  );

  hsa_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (compare_clk)
  );

  // the result stage also clears result_won and result_displaced after a lookup
  hsa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid || result_valid),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (result_clk)
  );

  // stage valids
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      lookup_valid <= 1'b0;
      compare_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
      lookup_valid <= request_valid;
      compare_valid <= lookup_valid;
      result_valid <= compare_valid;
    end
  end

  // request register, drives port A
  always_ff @(posedge request_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_address <= '0;
      request_slot <= '0;
      request_quality <= '0;
    end else begin
      request_address <= {access_parity, access_wire};
      request_slot <= access_slot;
      request_quality <= access_quality;
    end
  end

  hsa_sram u_sram (
    .clk          (clk),
    .read_enable  (request_valid),
    .read_addr    (request_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (compare_address),
    .write_data   (write_data),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .test_clk        (test_clk),
    .bist_enable     (bist_enable),
    .bist_clear      (bist_clear),
    .bist_a_memory   (bist_a_memory),
    .bist_a_write    (bist_a_write),
    .bist_a_read     (bist_a_read),
    .bist_a_address  (bist_a_address),
    .bist_a_data     (bist_a_data),
    .bist_a_compare  (bist_a_compare),
    .bist_a_expected (bist_a_expected),
    .bist_b_memory   (bist_b_memory),
    .bist_b_write    (bist_b_write),
    .bist_b_read     (bist_b_read),
    .bist_b_address  (bist_b_address),
    .bist_b_data     (bist_b_data),
    .bist_b_compare  (bist_b_compare),
    .bist_b_expected (bist_b_expected),
    .fail_a          (fail_a),
    .fail_b          (fail_b)
  );

  // sram read cycle
  always_ff @(posedge lookup_clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_address <= '0;
      lookup_slot <= '0;
      lookup_quality <= '0;
    end else begin
      lookup_address <= request_address;
      lookup_slot <= request_slot;
      lookup_quality <= request_quality;
    end
  end

  // compare stage, bypass selection and read data register at the sram pins
  always_ff @(posedge compare_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_address <= '0;
      compare_slot <= '0;
      compare_quality <= '0;
      compare_use_result <= 1'b0;
      compare_use_prior <= 1'b0;
      stored_owner <= '0;
      stored_quality <= '0;
    end else begin
      compare_address <= lookup_address;
      compare_slot <= lookup_slot;
      compare_quality <= lookup_quality;
      compare_use_result <= compare_valid && compare_address == lookup_address;
      compare_use_prior <= result_valid && result_address == lookup_address;
      stored_owner <= read_data[SLOT_BITS-1:0];
      stored_quality <= read_data[ENTRY_USED_BITS-1:SLOT_BITS];
    end
  end

  assign compare_parity = compare_address[ENTRY_ADDR_BITS-1];
  assign compare_wire = compare_address[WIRE_BITS-1:0];

  // newest write-back result first, then the sram
  always_comb begin
    if (compare_use_result) begin
      entry_owner = result_owner;
      entry_quality = result_quality;
    end else if (compare_use_prior) begin
      entry_owner = prior_owner;
      entry_quality = prior_quality;
    end else begin
      entry_owner = stored_owner;
      entry_quality = stored_quality;
    end
  end

  // liveness as an and-or over the held records, so an unknown owner gives 0
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      claim_match[slot] = claim_held[compare_parity][slot] && claim_wire[compare_parity][slot] == compare_wire;
      owner_live[slot] = claim_match[slot] && entry_owner == SLOT_BITS'(slot);
    end
  end

  assign requester_wins = compare_valid && (owner_live == '0 || compare_quality > entry_quality);
  assign displaced = requester_wins ? owner_live : '0;

  // port B writes only when the requester takes the entry
  assign write_enable = requester_wins;
  assign write_data = ENTRY_BITS'({compare_quality, compare_slot});

  // write-back results, kept two cycles for the bypass
  always_ff @(posedge result_clk or negedge reset_n) begin
    if (!reset_n) begin
      result_address <= '0;
      result_owner <= '0;
      result_quality <= '0;
      result_won <= 1'b0;
      result_displaced <= '0;
      prior_owner <= '0;
      prior_quality <= '0;
    end else begin
      result_address <= compare_address;
      result_owner <= requester_wins ? compare_slot : entry_owner;
      result_quality <= requester_wins ? compare_quality : entry_quality;
      result_won <= requester_wins;
      result_displaced <= displaced;
      prior_owner <= result_owner;
      prior_quality <= result_quality;
    end
  end

  // at most one record of a layer holds the compared wire
  assert property (@(posedge clk) disable iff (!reset_n || test_mode) !compare_valid || (claim_match & (claim_match - 1'b1)) == '0);

  // claim record updates
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      claim_set[0][slot] = requester_wins && !compare_parity && compare_slot == SLOT_BITS'(slot);
      claim_set[1][slot] = requester_wins && compare_parity && compare_slot == SLOT_BITS'(slot);
      claim_clear[0][slot] = (displaced[slot] && !compare_parity) || (even_close_valid && even_close_slot == SLOT_BITS'(slot));
      claim_clear[1][slot] = (displaced[slot] && compare_parity) || (odd_close_valid && odd_close_slot == SLOT_BITS'(slot));
    end
  end

  // one gated record per slot and layer; a set wins over a clear
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_claim
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic                 record_clk;
      logic                 held;
      logic [WIRE_BITS-1:0] wire_number;

      hsa_clock_gate u_gate (
        .clk         (clk),
        .enable      (claim_set[parity][slot] || claim_clear[parity][slot]),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk or negedge reset_n) begin
        if (!reset_n) begin
          held <= 1'b0;
          wire_number <= '0;
        end else begin
          held <= claim_set[parity][slot];
          wire_number <= compare_wire;
        end
      end

      assign claim_held[parity][slot] = held;
      assign claim_wire[parity][slot] = wire_number;
    end
  end

endmodule
