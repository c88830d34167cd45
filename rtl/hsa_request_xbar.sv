module hsa_request_xbar
  import hsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // per-layer requests of the candidate in P0
  input  logic [LAYERS-1:0]       layer_valid,
  input  logic [WIRE_BITS-1:0]    layer_wire [LAYERS],
  input  logic [SLOT_BITS-1:0]    layer_slot,
  input  logic [QUALITY_BITS-1:0] layer_quality,

  // to the banks, one lookup each per cycle
  output logic [BANKS-1:0]        access_valid,
  output logic [BANKS-1:0]        access_parity,
  output logic [WIRE_BITS-1:0]    access_wire [BANKS],
  output logic [SLOT_BITS-1:0]    access_slot,
  output logic [QUALITY_BITS-1:0] access_quality
);

  logic [BANKS-1:0]        odd_valid;
  logic [WIRE_BITS-1:0]    odd_wire [BANKS];
  logic [SLOT_BITS-1:0]    odd_slot;
  logic [QUALITY_BITS-1:0] odd_quality;
  logic                    odd_phase;

  // odd layers wait one cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd_valid <= '0;
      odd_slot <= '0;
      odd_quality <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        odd_wire[bank] <= '0;
      end
    end else begin
      odd_slot <= layer_slot;
      odd_quality <= layer_quality;
      for (int bank = 0; bank < BANKS; bank++) begin
        odd_valid[bank] <= layer_valid[2*bank+1];
        odd_wire[bank] <= layer_wire[2*bank+1];
      end
    end
  end

  // P0 is empty in the cycle after an accepted candidate, so the phases never meet
  assign odd_phase = odd_valid != '0;
  assign access_slot = odd_phase ? odd_slot : layer_slot;
  assign access_quality = odd_phase ? odd_quality : layer_quality;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      access_valid[bank] = odd_valid[bank] || layer_valid[2*bank];
      access_parity[bank] = odd_valid[bank];
      access_wire[bank] = odd_valid[bank] ? odd_wire[bank] : layer_wire[2*bank];
    end
  end

endmodule
