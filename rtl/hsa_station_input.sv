module hsa_station_input
  import hsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // candidate from the top's input register
  input  logic                      cand_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LINK_BITS-1:0]      cand_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [THRESHOLD_BITS-1:0] cfg_threshold,

  // slot given back by the window delay line
  input  logic                      release_valid,
  input  logic [SLOT_BITS-1:0]      release_slot,

  // partition input register
  output logic                      p0_valid,
  output logic [SLOT_BITS-1:0]      p0_slot,
  output logic [PARAM_BITS-1:0]     p0_parameters,
  output logic [THRESHOLD_BITS-1:0] p0_threshold,

  // one request per layer
  output logic [LAYERS-1:0]         layer_valid,
  output logic [WIRE_BITS-1:0]      layer_wire [LAYERS]
);

  localparam int LAYER_BITS = $clog2(LAYERS);
  localparam int HIT_VALID_BIT = 11;
  localparam int HIT_LAYER_LSB = 8;
  localparam int HIT_WIRE_LSB = 1;

  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       released;
  logic [SLOTS-1:0]       free;
  logic [SLOT_BITS-1:0]   free_slot;
  logic                   accept;
  logic                   p0_clk;

  logic [HITS-1:0]        hit_valid;
  logic [LAYER_BITS-1:0]  hit_layer [HITS];
  logic [WIRE_BITS-1:0]   hit_wire [HITS];

  // slot allocation, lowest free slot first
  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      released[slot] = release_valid && release_slot == SLOT_BITS'(slot);
      free[slot] = !busy[slot] || released[slot];
      if (free[slot]) begin
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  // two-cycle rule and slot check
  assign accept = cand_valid && !p0_valid && free != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      p0_valid <= 1'b0;
      busy <= '0;
    end else begin
      p0_valid <= accept;
      for (int slot = 0; slot < SLOTS; slot++) begin
        busy[slot] <= (busy[slot] && !released[slot]) || (accept && free_slot == SLOT_BITS'(slot));
      end
    end
  end

  hsa_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (p0_clk)
  );

  // candidate fields, loaded only for an accepted candidate
  always_ff @(posedge p0_clk or negedge reset_n) begin
    if (!reset_n) begin
      p0_slot <= '0;
      p0_parameters <= '0;
      p0_threshold <= '0;
      hit_valid <= '0;
      for (int field = 0; field < HITS; field++) begin
        hit_layer[field] <= '0;
        hit_wire[field] <= '0;
      end
    end else begin
      p0_slot <= free_slot;
      p0_parameters <= cand_data[PARAM_LSB +: PARAM_BITS];
      p0_threshold <= cfg_threshold;
      for (int field = 0; field < HITS; field++) begin
        hit_valid[field] <= cand_data[HIT_BITS*field + HIT_VALID_BIT];
        hit_layer[field] <= cand_data[HIT_BITS*field + HIT_LAYER_LSB +: LAYER_BITS];
        hit_wire[field] <= cand_data[HIT_BITS*field + HIT_WIRE_LSB +: WIRE_BITS];
      end
    end
  end

  // duplicate layers: the lowest hit field wins
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_valid[layer] = 1'b0;
      layer_wire[layer] = '0;
      for (int field = HITS - 1; field >= 0; field--) begin
        if (p0_valid && hit_valid[field] && hit_layer[field] == LAYER_BITS'(layer)) begin
          layer_valid[layer] = 1'b1;
          layer_wire[layer] = hit_wire[field];
        end
      end
    end
  end

endmodule
