module hsa_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,

  // memory self-test
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        test_clk,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_a_memory,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic [7:0]  bist_a_address,
  input  logic [1:0]  bist_a_data,
  input  logic        bist_a_compare,
  input  logic [1:0]  bist_a_expected,
  input  logic        bist_b_memory,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_b_address,
  input  logic [1:0]  bist_b_data,
  input  logic        bist_b_compare,
  input  logic [1:0]  bist_b_expected,
  output logic        fail_a,
  output logic        fail_b
);

  logic        bist_select;
  logic [15:0] read_data_b;
  logic        miss_a;
  logic        miss_b;

  // Leaving test mode returns the macro to its functional inputs at once. The gate is placed
  // by hand, one for each macro, so that synthesis does not share one across the partition.
  sg13g2_and2_1 u_bist_select (
    .A (test_mode),
    .B (bist_enable),
    .X (bist_select)
  );

  // port A reads, port B writes; the macro resolves no same-address conflict
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'h0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_a_memory),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  ({8{bist_a_data}}),
    .A_BIST_BM   ({16{bist_a_write}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data_b),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_select),
    .B_BIST_MEN  (bist_b_memory),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  ({8{bist_b_data}}),
    .B_BIST_BM   ({16{bist_b_write}})
  );

  // compare registers and sticky fail flags, one for each port
  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      miss_a <= 1'b0;
      miss_b <= 1'b0;
      fail_a <= 1'b0;
      fail_b <= 1'b0;
    end else begin
      miss_a <= bist_a_compare && read_data != {8{bist_a_expected}};
      miss_b <= bist_b_compare && read_data_b != {8{bist_b_expected}};
      fail_a <= !bist_clear && (fail_a || miss_a);
      fail_b <= !bist_clear && (fail_b || miss_b);
    end
  end

endmodule
