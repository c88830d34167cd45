module hsa_config
  import hsa_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // packets from the link input registers
  input  logic [STATIONS-1:0]                         packet_valid,
  input  logic [STATIONS-1:0][THRESHOLD_BITS-1:0] packet_threshold,
  input  logic [STATIONS-1:0]                         packet_enable,

  // candidates in the link input registers
  input  logic [STATIONS-1:0]                         word_cand_valid,

  // towards the partitions
  output logic [STATIONS-1:0]                         cand_valid,
  output logic [STATIONS-1:0][THRESHOLD_BITS-1:0] threshold
);

  logic [STATIONS-1:0] enable;

  // per-station settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= {STATIONS{CFG_THRESHOLD_RESET}};
      enable <= '1;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (packet_valid[s]) begin
          threshold[s] <= packet_threshold[s];
          enable[s] <= packet_enable[s];
        end
      end
    end
  end

  // disabled stations
  assign cand_valid = word_cand_valid & enable;

endmodule
