# Ettringite-HSA top level: the memory self-test mode, beside the specification's limits
kind = "block"
kit = "ihp-sg13g2"

[[timing.clock]]
name = "clk"
modes = ["bist"]
period_ns = 8.316              # memories tested at the functional clock
uncertainty_ns = [0.05, 0.25]
