module hsa_retract
  import hsa_pkg::*;
(
  // displaced owners, one per bank, sorted by slot
  input  logic [BANKS-1:0]           retract_request [SLOTS],

  // count decrement of each slot in this cycle
  output logic [BANK_COUNT_BITS-1:0] retract_count [SLOTS]
);

  // every bank's displaced owner is taken in the cycle it arrives
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      retract_count[slot] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        retract_count[slot] = retract_count[slot] + BANK_COUNT_BITS'(retract_request[slot][bank]);
      end
    end
  end

endmodule
