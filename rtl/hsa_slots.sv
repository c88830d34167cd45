module hsa_slots
  import hsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  // The assertions hold in functional mode only, since scan opens every clock gate and leaves
  // the registers arbitrary until a reset.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       test_mode,
  // verilator lint_on UNUSEDSIGNAL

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

  // Window delay line of (valid, slot): stage k holds the candidate of P0 k
  // cycles ago. The early and late stages are registers; the stages between
  // them are a ring of entries, one written per cycle, so that only one entry
  // is clocked in a cycle instead of the whole line. A slot register holds
  // while the stage ahead of it is empty, which is exactly when its value
  // would not change, because p0_slot itself loads only on an accepted
  // candidate.
  localparam int EARLY_TAP = SLOT_WRITE_TAP > ODD_RESULT_TAP ? SLOT_WRITE_TAP : ODD_RESULT_TAP;
  localparam int LATE_TAPS_MIN = RELEASE_TAP < EVEN_CLOSE_TAP ? RELEASE_TAP : EVEN_CLOSE_TAP;
  localparam int LATE_TAP = LATE_TAPS_MIN < ODD_CLOSE_TAP ? LATE_TAPS_MIN : ODD_CLOSE_TAP;
  localparam int RING_ENTRIES = LATE_TAP - 1 - EARLY_TAP;
  localparam int RING_BITS = $clog2(RING_ENTRIES);

  logic [EARLY_TAP:0]          early_valid;
  logic [SLOT_BITS-1:0]        early_slot [EARLY_TAP+1];

  assign early_valid[0] = p0_valid;
  assign early_slot[0] = p0_slot;

  // early stages, which carry the parameters and threshold to the slot write
  assign carried[0] = {p0_threshold, p0_parameters};

  for (genvar stage = 1; stage <= EARLY_TAP; stage++) begin : g_carry
    logic                      carry_clk;
    logic [SLOT_BITS-1:0]      slot;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (early_valid[stage-1]),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk or negedge reset_n) begin
      if (!reset_n) begin
        slot <= '0;
      end else begin
        slot <= early_slot[stage-1];
      end
    end

    if (stage <= SLOT_WRITE_TAP) begin : g_data
      logic [SLOT_DATA_BITS-1:0] data;

      always_ff @(posedge carry_clk or negedge reset_n) begin
        if (!reset_n) begin
          data <= '0;
        end else begin
          data <= carried[stage-1];
        end
      end

      assign carried[stage] = data;
    end

    assign early_slot[stage] = slot;

    // a held slot register already holds the value it would load
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) early_valid[stage-1] || early_slot[stage-1] == slot);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_valid[EARLY_TAP:1] <= '0;
    end else begin
      early_valid[EARLY_TAP:1] <= early_valid[EARLY_TAP-1:0];
    end
  end

  // ring between the early and late stages
  logic [RING_BITS-1:0]        ring_pointer;
  logic [RING_ENTRIES-1:0]     ring_valid;
  logic [SLOT_BITS-1:0]        ring_slot [RING_ENTRIES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_pointer <= '0;
    end else if (ring_pointer == RING_BITS'(RING_ENTRIES - 1)) begin
      ring_pointer <= '0;
    end else begin
      ring_pointer <= ring_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < RING_ENTRIES; entry++) begin : g_ring
    logic ring_clk;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_pointer == RING_BITS'(entry)),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge reset_n) begin
      if (!reset_n) begin
        ring_valid[entry] <= 1'b0;
        ring_slot[entry] <= '0;
      end else begin
        ring_valid[entry] <= early_valid[EARLY_TAP];
        ring_slot[entry] <= early_slot[EARLY_TAP];
      end
    end
  end

  // the entry about to be written holds the stage just ahead of the late ones
  logic                        ring_out_valid;
  logic [SLOT_BITS-1:0]        ring_out_slot;

  assign ring_out_valid = ring_valid[ring_pointer];
  assign ring_out_slot = ring_slot[ring_pointer];

  // late stages
  logic [DECISION_TAP:LATE_TAP-1] late_valid;
  logic [SLOT_BITS-1:0]           late_slot [LATE_TAP-1:DECISION_TAP];

  assign late_valid[LATE_TAP-1] = ring_out_valid;
  assign late_slot[LATE_TAP-1] = ring_out_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_valid[DECISION_TAP:LATE_TAP] <= '0;
    end else begin
      late_valid[DECISION_TAP:LATE_TAP] <= late_valid[DECISION_TAP-1:LATE_TAP-1];
    end
  end

  for (genvar stage = LATE_TAP; stage <= DECISION_TAP; stage++) begin : g_late
    logic                 late_clk;
    logic [SLOT_BITS-1:0] slot;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (late_valid[stage-1]),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge reset_n) begin
      if (!reset_n) begin
        slot <= '0;
      end else begin
        slot <= late_slot[stage-1];
      end
    end

    assign late_slot[stage] = slot;

    assert property (@(posedge clk) disable iff (!reset_n || test_mode) late_valid[stage-1] || late_slot[stage-1] == slot);
  end

  assign release_valid = late_valid[RELEASE_TAP];
  assign release_slot = late_slot[RELEASE_TAP];
  assign even_close_valid = late_valid[EVEN_CLOSE_TAP];
  assign even_close_slot = late_slot[EVEN_CLOSE_TAP];
  assign odd_close_valid = late_valid[ODD_CLOSE_TAP];
  assign odd_close_slot = late_slot[ODD_CLOSE_TAP];

  // slot parameters and threshold, written six cycles after P0 so that the
  // previous occupant's record still reads its own
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                      slot_clk;
    logic [SLOT_DATA_BITS-1:0] data;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (early_valid[SLOT_WRITE_TAP] && early_slot[SLOT_WRITE_TAP] == SLOT_BITS'(slot)),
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
      first_update[slot] = early_valid[EVEN_RESULT_TAP] && early_slot[EVEN_RESULT_TAP] == SLOT_BITS'(slot);
      raised[slot] = first_update[slot] || (early_valid[ODD_RESULT_TAP] && early_slot[ODD_RESULT_TAP] == SLOT_BITS'(slot));
      count_base[slot] = first_update[slot] ? '0 : count[slot];
      if (raised[slot]) begin
        count_next[slot] = count_base[slot] + COUNT_BITS'(result_wins);
      end else begin
        count_next[slot] = count[slot] - COUNT_BITS'(retract_count[slot]);
      end
    end
  end

  // a count changes only when it is raised or has retractions
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    logic                  count_clk;
    logic [COUNT_BITS-1:0] value;

    hsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (raised[slot] || retract_count[slot] != '0),
      .test_enable (scan_en),
      .reset_n     (reset_n),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= count_next[slot];
      end
    end

    assign count[slot] = value;
  end

  // count checks
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) !raised[slot] || retract_count[slot] == '0);
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) raised[slot] || COUNT_BITS'(retract_count[slot]) <= count[slot]);
    assert property (@(posedge clk) disable iff (!reset_n || test_mode) count_next[slot] <= COUNT_BITS'(LAYERS));
  end

  // slot selects written as and-or, so that no slot number past the last reads anything
  always_comb begin
    closing_count = '0;
    closing_retract = '0;
    decision_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (late_slot[DECISION_TAP] == SLOT_BITS'(slot)) begin
        closing_count = count[slot];
        closing_retract = retract_count[slot];
      end
      if (decision_slot == SLOT_BITS'(slot)) begin
        decision_data = slot_data[slot];
      end
    end
  end

  // decision register: the closing slot's count and its retractions of this edge
  logic decision_clk;

  hsa_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (late_valid[DECISION_TAP]),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= late_valid[DECISION_TAP];
    end
  end

  // read only with decision_valid
  always_ff @(posedge decision_clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_slot <= '0;
      decision_count <= '0;
      decision_retract <= '0;
    end else begin
      decision_slot <= late_slot[DECISION_TAP];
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
