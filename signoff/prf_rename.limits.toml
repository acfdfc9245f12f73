# Rename partition, limits of the specification
kind = "block"
kit = "asap7"

# Twice the planned size of 26,500 cells (first synthesis: 26,747 cells,
# against the estimate of 20,000)
cells = 53000

# The partition's share of the 3% static-drop limit
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_32x46 = 1.0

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

# Outline at RTL freeze, 239.98 x 43.47 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 10432
