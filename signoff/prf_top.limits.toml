# Top level, limits of the specification
kind = "block"
kit = "asap7"

# Twice the planned size of 30,000 cells (the full top synthesizes to about
# 30,000 cells against the estimate of 15,000, since the read-return
# buffers, the writeback path and the request queues hold about 9,400 flops)
cells = 60000

# The top's share of the 3% static-drop limit
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Port budgets by interface. The outside takes the same share of the
# cycle on the signals that run against the interface's flow (readies,
# issue response).
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rr*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Reset and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Peak throughput, measured by the bench's sustained workload
# (FIGURE renames_per_cycle, FIGURE bank_accesses_per_cycle)
[[goal]]
figure = "bench_renames_per_cycle"
min = 0.99

[[goal]]
figure = "bench_bank_accesses_per_cycle"
min = 3.96

# Issue to last source operand without bank conflicts
# (FIGURE operand_latency_max)
[[goal]]
figure = "bench_operand_latency_max"
max = 12

# Outline at RTL freeze, 483.84 x 322.65 um (1.50:1), four banks and the
# rename partition with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 156112
