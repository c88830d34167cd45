module hsa_sram_fault #(
  parameter string TARGET = "",
  // stuck, no_rise, no_fall, alias, coupling, lost_write, lost_write_row or read
  parameter string KIND = "stuck",
  parameter int    ADDRESS = 0,
  parameter int    BIT = 0,
  parameter bit    VALUE = 1'b0,
  parameter int    OTHER = 0,
  parameter int    OTHER_BIT = 0,
  parameter string PORT = "A"
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  function automatic bit contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return 1;
    return 0;
  endfunction

  function automatic bit on_path(string path, string target);
    string word;
    word = "";
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == " ") begin
        if (word.len() > 0 && !contains(path, word))
          return 0;
        word = "";
      end else begin
        word = {word, target.substr(i, i)};
      end
    end
    return target.len() > 0;
  endfunction

  // the fault sits only in the macro whose path holds every word of TARGET
  bit active = 1'b0;

  initial begin
    active = on_path($sformatf("%m"), TARGET);
    if (active)
      $display("FAULT PLANTED %s at address %0d bit %0d (other %0d bit %0d, value %0d, port %s) in %m",
               KIND, ADDRESS, BIT, OTHER, OTHER_BIT, VALUE, PORT);
  end

  // each port's access as the macro selects it
  wire        a_bist = A_BIST_EN === 1'b1;
  wire        a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire        a_memory = a_bist ? A_BIST_MEN : A_MEN;
  wire        a_write = a_memory && (a_bist ? A_BIST_WEN : A_WEN);
  wire        a_read = a_memory && !a_write && (a_bist ? A_BIST_REN : A_REN);
  wire [7:0]  a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_data = a_bist ? A_BIST_DIN : A_DIN;
  wire [15:0] a_mask = a_bist ? A_BIST_BM : A_BM;

  wire        b_bist = B_BIST_EN === 1'b1;
  wire        b_clock = b_bist ? B_BIST_CLK : B_CLK;
  wire        b_memory = b_bist ? B_BIST_MEN : B_MEN;
  wire        b_write = b_memory && (b_bist ? B_BIST_WEN : B_WEN);
  wire        b_read = b_memory && !b_write && (b_bist ? B_BIST_REN : B_REN);
  wire [7:0]  b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_data = b_bist ? B_BIST_DIN : B_DIN;
  wire [15:0] b_mask = b_bist ? B_BIST_BM : B_BM;

  // address decoder: an access to OTHER reaches the word at ADDRESS
  function automatic logic [7:0] decoded(logic [7:0] address);
    if (active && KIND == "alias" && address == 8'(OTHER))
      return 8'(ADDRESS);
    return address;
  endfunction

  // lost writes, on one port or on port B while port A reads the same row
  wire a_lost = active && a_write && a_address == 8'(ADDRESS) && KIND == "lost_write" && PORT == "A";
  wire b_lost = active && b_write && b_address == 8'(ADDRESS)
                && ((KIND == "lost_write" && PORT == "B")
                    || (KIND == "lost_write_row" && a_read && a_address[7:1] == b_address[7:1]));

  // The faulty cell's content is kept here and replaces the macro's bit on
  // its reads once it has been written. A coupling fault's aggressor writes
  // VALUE into the cell when its bit rises.
  bit stored_bit = 1'b0;
  bit stored_known = 1'b0;
  bit aggressor = 1'b0;
  bit aggressor_known = 1'b0;
  bit cell_fault;

  assign cell_fault = active && (KIND == "stuck" || KIND == "no_rise" || KIND == "no_fall" || KIND == "coupling");

  function automatic bit stored(bit old, bit known, bit written);
    if (KIND == "stuck")
      return VALUE;
    if (KIND == "no_rise" && known && !old && written)
      return 1'b0;
    if (KIND == "no_fall" && known && old && !written)
      return 1'b1;
    return written;
  endfunction

  task automatic write_cell(logic [7:0] address, logic [15:0] data, logic [15:0] mask);
    if (address == 8'(ADDRESS) && mask[BIT]) begin
      stored_bit <= stored(stored_bit, stored_known, data[BIT]);
      stored_known <= 1'b1;
    end
    if (KIND == "coupling" && address == 8'(OTHER) && mask[OTHER_BIT]) begin
      if (aggressor_known && !aggressor && data[OTHER_BIT]) begin
        stored_bit <= VALUE;
        stored_known <= 1'b1;
      end
      aggressor <= data[OTHER_BIT];
      aggressor_known <= 1'b1;
    end
  endtask

  // read data of each port: the cell's bit replaced, or one bit inverted on PORT
  logic a_replace = 1'b0;
  logic a_value = 1'b0;
  logic a_invert = 1'b0;
  logic b_replace = 1'b0;
  logic b_value = 1'b0;
  logic b_invert = 1'b0;

  always @(posedge a_clock) begin
    if (cell_fault && a_write && !a_lost)
      write_cell(decoded(a_address), a_data, a_mask);
    if (a_read) begin
      a_replace <= cell_fault && decoded(a_address) == 8'(ADDRESS) && (stored_known || KIND == "stuck");
      a_value <= KIND == "stuck" ? VALUE : stored_bit;
      a_invert <= active && KIND == "read" && PORT == "A" && a_address == 8'(ADDRESS);
    end
  end

  always @(posedge b_clock) begin
    if (cell_fault && b_write && !b_lost)
      write_cell(decoded(b_address), b_data, b_mask);
    if (b_read) begin
      b_replace <= cell_fault && decoded(b_address) == 8'(ADDRESS) && (stored_known || KIND == "stuck");
      b_value <= KIND == "stuck" ? VALUE : stored_bit;
      b_invert <= active && KIND == "read" && PORT == "B" && b_address == 8'(ADDRESS);
    end
  end

  wire [15:0] a_macro_data;
  wire [15:0] b_macro_data;
  wire [15:0] bit_mask = 16'(1) << BIT;

  assign A_DOUT = a_replace ? (a_macro_data & ~bit_mask) | ({16{a_value}} & bit_mask)
                            : a_macro_data ^ ({16{a_invert}} & bit_mask);
  assign B_DOUT = b_replace ? (b_macro_data & ~bit_mask) | ({16{b_value}} & bit_mask)
                            : b_macro_data ^ ({16{b_invert}} & bit_mask);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_kit (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN && !a_lost),
    .A_REN       (A_REN),
    .A_ADDR      (decoded(A_ADDR)),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (a_macro_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN && !a_lost),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (decoded(A_BIST_ADDR)),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN && !b_lost),
    .B_REN       (B_REN),
    .B_ADDR      (decoded(B_ADDR)),
    .B_DIN       (B_DIN),
    .B_DLY       (B_DLY),
    .B_DOUT      (b_macro_data),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN && !b_lost),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (decoded(B_BIST_ADDR)),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

endmodule
