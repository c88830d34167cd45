module hsa_mbist
  import hsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // tester, through the top's registers
  input  logic                       start,
  output logic                       done,
  output logic                       fail,

  // broadcast to the four SRAM wrappers
  output logic                       test_clk,
  output logic                       enable,
  output logic                       clear,
  output logic                       a_memory,
  output logic                       a_write,
  output logic                       a_read,
  output logic [ENTRY_ADDR_BITS-1:0] a_address,
  output logic [1:0]                 a_data,
  output logic                       a_compare,
  output logic [1:0]                 a_expected,
  output logic                       b_memory,
  output logic                       b_write,
  output logic                       b_read,
  output logic [ENTRY_ADDR_BITS-1:0] b_address,
  output logic [1:0]                 b_data,
  output logic                       b_compare,
  output logic [1:0]                 b_expected,

  // sticky flags of each bank
  input  logic [BANKS-1:0]           fail_a,
  input  logic [BANKS-1:0]           fail_b
);

  localparam logic [ENTRY_ADDR_BITS-1:0] ADDRESS_LAST = '1;

  // parts of one background
  localparam logic [1:0] PART_MARCH_A = 2'd0;
  localparam logic [1:0] PART_MARCH_B = 2'd1;
  localparam logic [1:0] PART_BOTH = 2'd2;
  localparam logic [1:0] PART_READ = 2'd3;

  typedef struct packed {
    logic                       background;
    logic [1:0]                 part;
    logic [2:0]                 element;
    logic [ENTRY_ADDR_BITS-1:0] address;
    logic                       second;
  } step_t;

  localparam step_t STEP_FIRST = '0;

  logic  start_seen;
  logic  go;
  logic  running;
  step_t step;
  step_t current;
  step_t following;
  logic  current_last;

  logic                       issue_a_write;
  logic                       issue_a_read;
  logic [ENTRY_ADDR_BITS-1:0] issue_a_address;
  logic [1:0]                 issue_a_data;
  logic [1:0]                 issue_a_expected;
  logic                       issue_b_write;
  logic                       issue_b_read;
  logic [ENTRY_ADDR_BITS-1:0] issue_b_address;
  logic [1:0]                 issue_b_data;
  logic [1:0]                 issue_b_expected;

  logic [1:0] a_expected_issued;
  logic [1:0] b_expected_issued;
  logic       last_issued;
  logic [2:0] last_delay;

  // The controller only runs in test mode. Its gate also clocks the compare
  // registers beside the SRAMs.
  hsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .reset_n     (reset_n),
    .gated_clk   (test_clk)
  );

  assign go = start && !start_seen;

  // a start always begins at the first step, whatever a scan load left
  assign current = go ? STEP_FIRST : step;
  assign current_last = current.background && current.part == PART_READ && current.address == ADDRESS_LAST;

  // next step
  always_comb begin
    following = current;
    following.second = 1'b0;
    case (current.part)
      PART_MARCH_A, PART_MARCH_B: begin
        case (current.element)
          3'd0, 3'd5: begin
            following.address = current.address + 1'b1;
            if (current.address == ADDRESS_LAST) begin
              following.element = current.element == 3'd0 ? 3'd1 : 3'd0;
              following.part = current.element == 3'd0 ? current.part : current.part + 1'b1;
            end
          end
          3'd1, 3'd2: begin
            following.second = !current.second;
            if (current.second) begin
              following.address = current.address + 1'b1;
              if (current.address == ADDRESS_LAST) begin
                following.element = current.element + 1'b1;
                following.address = current.element == 3'd2 ? ADDRESS_LAST : '0;
              end
            end
          end
          default: begin
            following.second = !current.second;
            if (current.second) begin
              following.address = current.address - 1'b1;
              if (current.address == '0) begin
                following.element = current.element + 1'b1;
                following.address = current.element == 3'd4 ? '0 : ADDRESS_LAST;
              end
            end
          end
        endcase
      end
      default: begin
        following.address = current.address + 1'b1;
        if (current.address == ADDRESS_LAST) begin
          following.part = current.part + 1'b1;
          following.background = current.background || current.part == PART_READ;
        end
      end
    endcase
  end

  // accesses of the current step
  always_comb begin
    logic       march_write;
    logic       march_read;
    logic       write_inverted;
    logic       read_inverted;
    logic [1:0] background_word;
    logic [1:0] background_before;

    march_write = current.element == 3'd0 || (current.element inside {3'd1, 3'd2, 3'd3, 3'd4} && current.second);
    march_read = current.element == 3'd5 || (current.element inside {3'd1, 3'd2, 3'd3, 3'd4} && !current.second);
    write_inverted = current.element == 3'd1 || current.element == 3'd3;
    read_inverted = current.element == 3'd2 || current.element == 3'd4;

    // checkerboard: 0x5555 at even, 0xaaaa at odd addresses, as {odd bits, even bits}
    background_word = current.background ? {current.address[0], !current.address[0]} : 2'b00;
    background_before = current.background ? {!current.address[0], current.address[0]} : 2'b00;

    issue_a_write = 1'b0;
    issue_a_read = 1'b0;
    issue_a_address = current.address;
    issue_a_data = background_word ^ {2{write_inverted}};
    issue_a_expected = background_word ^ {2{read_inverted}};
    issue_b_write = 1'b0;
    issue_b_read = 1'b0;
    issue_b_address = current.address;
    issue_b_data = background_word ^ {2{write_inverted}};
    issue_b_expected = background_word ^ {2{read_inverted}};

    case (current.part)
      PART_MARCH_A: begin
        issue_a_write = march_write;
        issue_a_read = march_read;
      end
      PART_MARCH_B: begin
        issue_b_write = march_write;
        issue_b_read = march_read;
      end
      PART_BOTH: begin
        // port B writes the address that port A read one cycle before
        issue_a_read = 1'b1;
        issue_a_expected = background_word ^ {2{current.address == ADDRESS_LAST}};
        issue_b_write = 1'b1;
        issue_b_address = current.address - 1'b1;
        issue_b_data = ~background_before;
      end
      default: begin
        issue_a_read = 1'b1;
        issue_a_expected = ~background_word;
      end
    endcase
  end

  // sequence
  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
      step <= STEP_FIRST;
      enable <= 1'b0;
      clear <= 1'b0;
      last_issued <= 1'b0;
      a_memory <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
      a_address <= '0;
      a_data <= '0;
      a_expected_issued <= '0;
      b_memory <= 1'b0;
      b_write <= 1'b0;
      b_read <= 1'b0;
      b_address <= '0;
      b_data <= '0;
      b_expected_issued <= '0;
    end else begin
      start_seen <= start;
      clear <= go || !start;
      if (start && (go || running)) begin
        running <= !current_last;
        step <= current_last ? STEP_FIRST : following;
        enable <= 1'b1;
        last_issued <= current_last;
        a_memory <= issue_a_write || issue_a_read;
        a_write <= issue_a_write;
        a_read <= issue_a_read;
        a_address <= issue_a_address;
        a_data <= issue_a_data;
        a_expected_issued <= issue_a_expected;
        b_memory <= issue_b_write || issue_b_read;
        b_write <= issue_b_write;
        b_read <= issue_b_read;
        b_address <= issue_b_address;
        b_data <= issue_b_data;
        b_expected_issued <= issue_b_expected;
      end else begin
        running <= 1'b0;
        step <= STEP_FIRST;
        enable <= 1'b0;
        last_issued <= 1'b0;
        a_memory <= 1'b0;
        a_write <= 1'b0;
        a_read <= 1'b0;
        b_memory <= 1'b0;
        b_write <= 1'b0;
        b_read <= 1'b0;
      end
    end
  end

  // compare enables and expected words, aligned with the read data
  always_ff @(posedge test_clk or negedge reset_n) begin
    if (!reset_n) begin
      a_compare <= 1'b0;
      a_expected <= '0;
      b_compare <= 1'b0;
      b_expected <= '0;
      last_delay <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      a_compare <= start && a_read;
      a_expected <= a_expected_issued;
      b_compare <= start && b_read;
      b_expected <= b_expected_issued;
      last_delay <= start ? {last_delay[1:0], last_issued} : '0;
      done <= start && !go && (done || last_delay[2]);
      fail <= start && !go && !clear && (fail_a != '0 || fail_b != '0);
    end
  end

endmodule
