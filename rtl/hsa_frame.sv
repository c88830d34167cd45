module hsa_frame
  import hsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 test_mode,
  // verilator lint_on UNUSEDSIGNAL

  // survivors at the partitions' east pins
  input  logic [STATIONS-1:0]                  surv_valid,
  input  logic [STATIONS-1:0][RECORD_BITS-1:0] surv_data,

  // east link
  output logic [EAST_BITS-1:0]                 east_data,
  output logic                                 east_frame
);

  localparam int RANK_BITS = $clog2(FRAME_RECORDS);
  localparam int KEY_BITS = QUALITY_BITS + PHASE_BITS;
  localparam int LEAD_BITS = $clog2(FRAME_LEAD_CROSSINGS + 1);

  // The first position is written in the cycle in which a survivor of arrival
  // phase 1 is in the input register, the second one cycle later. Both writes
  // come before the shift at phase 1 only for SURVIVOR_CYCLES of 56 and 57.
  localparam logic [PHASE_BITS-1:0] FIRST_WRITE_PHASE = PHASE_BITS'((SURVIVOR_CYCLES + 2) % CROSSING_CYCLES);
  localparam logic [PHASE_BITS-1:0] SECOND_WRITE_PHASE = PHASE_BITS'(SURVIVOR_CYCLES % CROSSING_CYCLES);
  localparam int PIN_PHASE_OFFSET = (CROSSING_CYCLES - SURVIVOR_CYCLES % CROSSING_CYCLES) % CROSSING_CYCLES;

  // Record position 2s holds the first survivor of station s in a crossing
  // (phase 0 or 1) and position 2s+1 the one of phase 2. The station and the
  // phase of position 2s+1 follow from the position and are not stored.
  typedef struct packed {
    logic [FRAME_RECORDS-1:0]                       valid;
    logic [STATIONS-1:0]                            first_phase;
    logic [FRAME_RECORDS-1:0][RECORD_DATA_BITS-1:0] data;
  } frame_t;

  // crossing phase, equal to the cycle number mod 3
  logic [PHASE_BITS-1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 2'd2) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // crossings ahead of the first frame
  logic [LEAD_BITS-1:0] lead_count;
  logic                 frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= '0;
    end else if (phase == 2'd2 && lead_count != LEAD_BITS'(FRAME_LEAD_CROSSINGS)) begin
      lead_count <= lead_count + 1'b1;
    end
  end

  assign frame_start = phase == 2'd2 && lead_count == LEAD_BITS'(FRAME_LEAD_CROSSINGS);

  // arrival phase of a survivor at the partition pins
  logic [PHASE_BITS:0]   pin_phase_sum;
  logic [PHASE_BITS-1:0] arrival_phase;

  assign pin_phase_sum = phase + (PHASE_BITS+1)'(PIN_PHASE_OFFSET);
  assign arrival_phase = pin_phase_sum >= (PHASE_BITS+1)'(CROSSING_CYCLES) ? PHASE_BITS'(pin_phase_sum - (PHASE_BITS+1)'(CROSSING_CYCLES)) : PHASE_BITS'(pin_phase_sum);

  // survivor input registers
  logic [STATIONS-1:0] arrived;
  logic [STATIONS-1:0] arrived_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
      arrived_before <= '0;
    end else begin
      arrived <= surv_valid;
      arrived_before <= arrived;
    end
  end

  // collection
  frame_t collected;

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic                        arrival_clk;
    logic [RECORD_DATA_BITS-1:0] arrival;
    logic                        first_write;
    logic                        first_clk;
    logic                        first_valid;
    logic                        first_phase;
    logic [RECORD_DATA_BITS-1:0] first_data;
    logic                        second_write;
    logic                        second_clk;
    logic                        second_valid;
    logic [RECORD_DATA_BITS-1:0] second_data;

    // The input register loads only on a survivor, so that a survivor of
    // arrival phase 0 is still there when the first position is written.
    hsa_clock_gate u_gate_arrival (
      .clk         (clk),
      .enable      (surv_valid[s]),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (arrival_clk)
    );

    always_ff @(posedge arrival_clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival <= '0;
      end else begin
        arrival <= surv_data[s][RECORD_DATA_BITS-1:0];
      end
    end

    // first position, then second
    assign first_write = phase == FIRST_WRITE_PHASE && (arrived[s] || arrived_before[s]);
    assign second_write = phase == SECOND_WRITE_PHASE && arrived[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        if (phase == FIRST_WRITE_PHASE) begin
          first_valid <= arrived[s] || arrived_before[s];
        end
        if (phase == SECOND_WRITE_PHASE) begin
          second_valid <= arrived[s];
        end
      end
    end

    hsa_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (first_write),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_phase <= 1'b0;
        first_data <= '0;
      end else begin
        first_phase <= arrived[s];
        first_data <= arrival;
      end
    end

    hsa_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (second_write),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second_data <= '0;
      end else begin
        second_data <= arrival;
      end
    end

    assign collected.valid[2*s] = first_valid;
    assign collected.valid[2*s+1] = second_valid;
    assign collected.first_phase[s] = first_phase;
    assign collected.data[2*s] = first_data;
    assign collected.data[2*s+1] = second_data;

    // Survivor protocol, in functional mode: a scan shift in test mode leaves the partitions'
    // outputs arbitrary until the next reset.
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(arrived[s] && arrived_before[s]));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) surv_valid[s] || surv_data[s] == '0);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !surv_valid[s] || surv_data[s][RECORD_VALID_BIT]);
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !surv_valid[s] || surv_data[s][RECORD_SLOT_LSB +: RECORD_SLOT_BITS] < RECORD_SLOT_BITS'(SLOTS));
    assert property (@(posedge clk) disable iff (!rst_n || test_mode) !surv_valid[s] || surv_data[s][RECORD_PHASE_LSB +: PHASE_BITS] == arrival_phase);
  end

  // frame ring, the oldest entry written once per crossing at phase 1
  frame_t                                 entry [FRAME_DELAY_STAGES];
  frame_t                                 sorting;
  frame_t                                 leaving;
  logic                                   shift;
  logic                                   shift_clk;
  logic [FRAME_DELAY_STAGES-1:1]          pointer;
  logic [FRAME_DELAY_STAGES-1:0]          oldest;
  logic [FRAME_RECORDS-1:0][RANK_BITS-1:0] next_rank;
  logic [FRAME_RECORDS-1:0][RANK_BITS-1:0] rank;

  assign shift = phase == 2'd1;

  hsa_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (shift_clk)
  );

  // Entry 0 is the oldest when no pointer bit is set, so that the pointer
  // resets to zero and no register of the ring resets to one.
  assign oldest = {pointer, ~|pointer};

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      rank <= '0;
    end else begin
      pointer <= oldest[FRAME_DELAY_STAGES-2:0];
      rank <= next_rank;
    end
  end

  for (genvar e = 0; e < FRAME_DELAY_STAGES; e++) begin : g_entry
    logic   write;
    logic   entry_clk;
    frame_t held;

    assign write = shift && oldest[e];

    hsa_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .reset_n     (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= collected;
      end
    end

    assign entry[e] = held;
  end

  // the oldest entry leaves, the second oldest is sorted
  always_comb begin
    sorting = '0;
    leaving = '0;
    for (int e = 0; e < FRAME_DELAY_STAGES; e++) begin
      if (oldest[(e + FRAME_DELAY_STAGES - 1) % FRAME_DELAY_STAGES]) begin
        sorting = sorting | entry[e];
      end
      if (oldest[e]) begin
        leaving = leaving | entry[e];
      end
    end
  end

  // the read selects must stay one-hot
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(oldest));

  // sort key, smaller first: quality descending, then phase ascending
  logic [FRAME_RECORDS-1:0][KEY_BITS-1:0] key;

  always_comb begin
    for (int i = 0; i < FRAME_RECORDS; i++) begin
      key[i][KEY_BITS-1:PHASE_BITS] = ~sorting.data[i][RECORD_QUALITY_LSB +: QUALITY_BITS];
      if (i % 2 == 1) begin
        key[i][PHASE_BITS-1:0] = 2'd2;
      end else begin
        key[i][PHASE_BITS-1:0] = {1'b0, sorting.first_phase[i/2]};
      end
    end
  end

  // Rank of a record is the number of valid records ahead of it. Equal keys
  // are ordered by position, which is the station order.
  always_comb begin
    for (int i = 0; i < FRAME_RECORDS; i++) begin
      next_rank[i] = '0;
      for (int j = 0; j < FRAME_RECORDS; j++) begin
        if (j < i && sorting.valid[j] && key[j] <= key[i]) begin
          next_rank[i] = next_rank[i] + 1'b1;
        end
        if (j > i && sorting.valid[j] && key[j] < key[i]) begin
          next_rank[i] = next_rank[i] + 1'b1;
        end
      end
    end
  end

  // sorted frame of the leaving crossing
  logic [FRAME_RECORDS-1:0][RECORD_BITS-1:0] record;
  logic [FRAME_RECORDS-1:0][RECORD_BITS-1:0] sorted;
  logic [FRAME_BEATS*EAST_BITS-1:0]          frame;
  logic [EAST_BITS-1:0]                      beat;

  always_comb begin
    for (int i = 0; i < FRAME_RECORDS; i++) begin
      record[i] = '0;
      record[i][RECORD_VALID_BIT] = 1'b1;
      record[i][RECORD_STATION_LSB +: STATION_BITS] = STATION_BITS'(i / 2);
      if (i % 2 == 1) begin
        record[i][RECORD_PHASE_LSB +: PHASE_BITS] = 2'd2;
      end else begin
        record[i][RECORD_PHASE_LSB +: PHASE_BITS] = {1'b0, leaving.first_phase[i/2]};
      end
      record[i][RECORD_DATA_BITS-1:0] = leaving.data[i];
    end
  end

  always_comb begin
    for (int n = 0; n < FRAME_RECORDS; n++) begin
      sorted[n] = '0;
      for (int i = 0; i < FRAME_RECORDS; i++) begin
        if (leaving.valid[i] && rank[i] == RANK_BITS'(n)) begin
          sorted[n] = sorted[n] | record[i];
        end
      end
    end
  end

  assign frame = sorted;

  // beat 0 is formed at phase 2
  always_comb begin
    case (phase)
      2'd2: beat = frame[EAST_BITS*0 +: EAST_BITS];
      2'd0: beat = frame[EAST_BITS*1 +: EAST_BITS];
      default: beat = frame[EAST_BITS*2 +: EAST_BITS];
    endcase
  end

  // east output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_data <= '0;
      east_frame <= 1'b0;
    end else begin
      east_data <= beat;
      east_frame <= frame_start;
    end
  end

endmodule
