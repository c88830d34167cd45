module hsa_link_input
  import hsa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // link word at the west port
  input  logic                          link_valid,
  input  logic [LINK_BITS-1:0]          link_data,

  // candidate towards the partition
  output logic                          cand_valid,
  output logic [LINK_BITS-1:0]          cand_data,

  // configuration packet
  output logic                          packet_valid,
  output logic [THRESHOLD_BITS-1:0] packet_threshold,
  output logic                          packet_enable
);

  logic                 word_valid;
  logic [LINK_BITS-1:0] word;
  logic                 word_clk;

  // input register
  hsa_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .reset_n     (rst_n),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= link_valid;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= link_data;
    end
  end

  // packet split
  assign cand_valid = word_valid && !word[CFG_PACKET_BIT];
  assign cand_data = word;

  assign packet_valid = word_valid && word[CFG_PACKET_BIT];
  assign packet_threshold = word[CFG_THRESHOLD_LSB +: THRESHOLD_BITS];
  assign packet_enable = word[CFG_ENABLE_BIT];

endmodule
