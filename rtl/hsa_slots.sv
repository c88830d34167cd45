module hsa_slots
  import hsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // accepted candidate in P0
  input  logic                       p0_valid,
  input  logic [SLOT_BITS-1:0]       p0_slot,
  input  logic [PARAM_BITS-1:0]      p0_parameters,
  input  logic [THRESHOLD_BITS-1:0]  p0_threshold,

  // bank results
  input  logic [BANK_COUNT_BITS-1:0] result_wins,
  input  logic [BANK_COUNT_BITS-1:0] retract_count [SLOTS],

  // window taps
  output logic                       release_valid,
  output logic [SLOT_BITS-1:0]       release_slot,
  output logic                       even_close_valid,
  output logic [SLOT_BITS-1:0]       even_close_slot,
  output logic                       odd_close_valid,
  output logic [SLOT_BITS-1:0]       odd_close_slot,

  // survivor record, east edge
  output logic                       surv_valid,
  output logic [RECORD_BITS-1:0]     surv_data
);

  logic [DECISION_TAP:1]       stage_valid;
  logic [SLOT_BITS-1:0]        stage_slot [1:DECISION_TAP];
  logic [SLOT_DATA_BITS-1:0]   carried [SLOT_WRITE_TAP+1];
  logic [SLOT_DATA_BITS-1:0]   slot_data [SLOTS];

  logic [COUNT_BITS-1:0]       count [SLOTS];
  logic [SLOTS-1:0]            first_update;
  logic [SLOTS-1:0]            raised;
  logic [COUNT_BITS-1:0]       count_base [SLOTS];
  logic [COUNT_BITS-1:0]       count_next [SLOTS];

  logic                        decision_valid;
  logic [SLOT_BITS-1:0]        decision_slot;
  logic [COUNT_BITS-1:0]       decision_count;
  logic [BANK_COUNT_BITS-1:0]  decision_retract;
  logic [1:0]                  record_phase;
  logic [COUNT_BITS-1:0]       closing_count;
  logic [BANK_COUNT_BITS-1:0]  closing_retract;
  logic [SLOT_DATA_BITS-1:0]   decision_data;
  logic [COUNT_BITS-1:0]       final_count;
  logic [THRESHOLD_BITS-1:0]   final_threshold;
  logic [PARAM_BITS-1:0]       final_parameters;
  logic                        survives;
  logic [RECORD_BITS-2:0]      surv_record;

  // window delay line of (valid, slot), stage k holds the candidate of P0 k cycles ago
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      for (int stage = 1; stage <= DECISION_TAP; stage++) begin
        stage_slot[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[DECISION_TAP-1:1], p0_valid};
      stage_slot[1] <= p0_slot;
      for (int stage = 2; stage <= DECISION_TAP; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  assign release_valid = stage_valid[RELEASE_TAP];
  assign release_slot = stage_slot[RELEASE_TAP];
  assign even_close_valid = stage_valid[EVEN_CLOSE_TAP];
  assign even_close_slot = stage_slot[EVEN_CLOSE_TAP];
  assign odd_close_valid = stage_valid[ODD_CLOSE_TAP];
  assign odd_close_slot = stage_slot[ODD_CLOSE_TAP];

  // parameters and threshold carried to the slot write
  assign carried[0] = {p0_threshold, p0_parameters};

  for (genvar stage = 1; stage <= SLOT_WRITE_TAP; stage++) begin : g_carry
    logic                      carry_clk;
    logic [SLOT_DATA_BITS-1:0] data;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage == 1 ? p0_valid : stage_valid[stage-1]),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk or negedge reset_n) begin
      if (!reset_n) begin
        data <= '0;
      end else begin
        data <= carried[stage-1];
      end
    end

    assign carried[stage] = data;
  end

  // slot parameters and threshold, written six cycles after P0 so that the
  // previous occupant's record still reads its own
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                      slot_clk;
    logic [SLOT_DATA_BITS-1:0] data;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[SLOT_WRITE_TAP] && stage_slot[SLOT_WRITE_TAP] == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge reset_n) begin
      if (!reset_n) begin
        data <= '0;
      end else begin
        data <= carried[SLOT_WRITE_TAP];
      end
    end

    assign slot_data[slot] = data;
  end

  // owned-hit counts: raised for the requester, lowered by retractions
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_update[slot] = stage_valid[EVEN_RESULT_TAP] && stage_slot[EVEN_RESULT_TAP] == SLOT_BITS'(slot);
      raised[slot] = first_update[slot] || (stage_valid[ODD_RESULT_TAP] && stage_slot[ODD_RESULT_TAP] == SLOT_BITS'(slot));
      count_base[slot] = first_update[slot] ? '0 : count[slot];
      if (raised[slot]) begin
        count_next[slot] = count_base[slot] + COUNT_BITS'(result_wins);
      end else begin
        count_next[slot] = count[slot] - COUNT_BITS'(retract_count[slot]);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        count[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        count[slot] <= count_next[slot];
      end
    end
  end

  // count checks
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!reset_n) !raised[slot] || retract_count[slot] == '0);
    assert property (@(posedge clk) disable iff (!reset_n) raised[slot] || COUNT_BITS'(retract_count[slot]) <= count[slot]);
    assert property (@(posedge clk) disable iff (!reset_n) count_next[slot] <= COUNT_BITS'(LAYERS));
  end

  // slot selects written as and-or, so that no slot number past the last reads anything
  always_comb begin
    closing_count = '0;
    closing_retract = '0;
    decision_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (stage_slot[DECISION_TAP] == SLOT_BITS'(slot)) begin
        closing_count = count[slot];
        closing_retract = retract_count[slot];
      end
      if (decision_slot == SLOT_BITS'(slot)) begin
        decision_data = slot_data[slot];
      end
    end
  end

  // decision register: the closing slot's count and its retractions of this edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_slot <= '0;
      decision_count <= '0;
      decision_retract <= '0;
    end else begin
      decision_valid <= stage_valid[DECISION_TAP];
      decision_slot <= stage_slot[DECISION_TAP];
      decision_count <= closing_count;
      decision_retract <= closing_retract;
    end
  end

  // arrival phase of the record being built, a mod 3 for a record built in a+55
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_phase <= 2'd2;
    end else if (record_phase == 2'd2) begin
      record_phase <= 2'd0;
    end else begin
      record_phase <= record_phase + 2'd1;
    end
  end

  // survivor record
  assign final_count = decision_count - COUNT_BITS'(decision_retract);
  assign final_threshold = decision_data[SLOT_DATA_BITS-1:PARAM_BITS];
  assign final_parameters = decision_data[PARAM_BITS-1:0];
  assign survives = decision_valid && final_count >= final_threshold;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      surv_valid <= 1'b0;
      surv_record <= '0;
    end else begin
      surv_valid <= survives;
      surv_record <= survives ? {decision_slot, record_phase, final_count, final_parameters} : '0;
    end
  end

  assign surv_data = {surv_valid, surv_record};

endmodule
