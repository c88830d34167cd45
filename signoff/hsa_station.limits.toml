# Ettringite-HSA station partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the estimate of 13,000 cells

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316              # 120.24 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: core of about 1.5:1 at 53% utilization
# with 609,700 um2 of cells and memories, 50% to 55% utilization
[[goal]]
figure = "die_area_um2"
min = 1130000
max = 1250000
