module hsa_response_xbar
  import hsa_pkg::*;
(
  // bank results
  input  logic [BANKS-1:0]           bank_won,
  input  logic [SLOTS-1:0]           bank_displaced [BANKS],

  // to the slots and the retraction queue
  output logic [BANK_COUNT_BITS-1:0] result_wins,
  output logic [BANKS-1:0]           retract_request [SLOTS]
);

  // all four banks serve the same requester in a cycle
  always_comb begin
    result_wins = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      result_wins = result_wins + BANK_COUNT_BITS'(bank_won[bank]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        retract_request[slot][bank] = bank_displaced[bank][slot];
      end
    end
  end

endmodule
