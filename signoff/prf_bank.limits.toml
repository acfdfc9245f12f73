# Bank partition, limits of the specification
kind = "block"
kit = "asap7"

# Twice the planned size of 14,500 cells (first synthesis with a write-buffer
# depth of 3: 14,344 cells, against the estimate of 19,000)
cells = 29000

# The partition's share of the 3% static-drop limit
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze, 110.00 x 171.45 um, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 18860
