package bench_pkg;

  // xorshift generator, drawn in plain statements so that every simulator
  // builds the same traffic from one seed
  class bench_random;

    bit [31:0] random_state;

    function new(bit [31:0] state);
      random_state = state;
      if (random_state == 0)
        random_state = 1;
    endfunction

    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

  endclass

endpackage
