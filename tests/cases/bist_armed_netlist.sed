# The top's arm register in a routed netlist takes 1 in every cycle, so bist_start 1 in test mode
# starts a run without a cycle at 0, also after a shift that loaded the chains with zeros.
/bist_armed\$_DFF_PP0_/,/\.D(/s/\.D([^)]*))/.D(1'b1))/
