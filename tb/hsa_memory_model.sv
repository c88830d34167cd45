// Simulation model of the SRAM macro for the sign-off runs: the kit's behavioural core, with
// a read fault that the self-test testbench plants in its "memory_faults" run. With
// +memory_faults=rotate, self-test run n after the start of simulation (n = 0 to 7) makes
// every station's bank n mod 4 return bit 0 of address 17 inverted on port A (n < 4) or
// port B (n >= 4); without it, or from run 8 on, the model is the kit's core unchanged.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  localparam logic [7:0] FAULT_ADDRESS = 8'd17;

  logic [15:0] a_core;
  logic [15:0] b_core;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) i_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (a_core), .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK), .B_MEN (B_MEN), .B_WEN (B_WEN), .B_REN (B_REN), .B_ADDR (B_ADDR), .B_DLY (B_DLY),
    .B_DIN (B_DIN), .B_DOUT (b_core), .B_BM (B_BM),
    .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN), .B_BIST_MEN (B_BIST_MEN), .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN), .B_BIST_ADDR (B_BIST_ADDR), .B_BIST_DIN (B_BIST_DIN), .B_BIST_BM (B_BIST_BM)
  );

  // bank number from the instance path, for example ...g_bank[2].u_bank.u_sram.u_macro
  int  bank = -1;
  bit  rotate = 1'b0;
  int  session = -1;
  bit  enabled = 1'b0;
  bit  a_faulty = 1'b0;
  bit  b_faulty = 1'b0;

  initial begin
    string path;
    string mode;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[")
        bank = path.getc(i + 7) - "0";
    if ($value$plusargs("memory_faults=%s", mode))
      rotate = mode == "rotate";
  end

  // a self-test run begins where the BIST enable rises
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b1 && !enabled)
      session++;
    enabled = A_BIST_EN === 1'b1;
  end

  // Each read sets whether its data is faulty: only a BIST read of the fault address, on the
  // session's bank and port.
  always @(posedge A_CLK)
    if (A_BIST_EN === 1'b1 ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN)
      a_faulty <= A_BIST_EN === 1'b1 && rotate && session >= 0 && session < 4 && session == bank
                  && A_BIST_ADDR == FAULT_ADDRESS;
  always @(posedge B_CLK)
    if (B_BIST_EN === 1'b1 ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN)
      b_faulty <= B_BIST_EN === 1'b1 && rotate && session >= 4 && session < 8 && session - 4 == bank
                  && B_BIST_ADDR == FAULT_ADDRESS;

  assign A_DOUT = a_core ^ {15'b0, a_faulty};
  assign B_DOUT = b_core ^ {15'b0, b_faulty};

endmodule
