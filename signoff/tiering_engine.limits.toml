# tiering_engine: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 1.0             # clock crossings and asynchronous inputs, one core period

# Clocks, first match binds
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports by interface, functional mode
[[timing.port]]
name = "host_req_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_req_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "copy_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mgmt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0      # counter bank
macro_mw.fakeram7_2048x39 = 5.0    # remap way
macro_mw.fakeram7_64x256 = 4.0     # staging buffer

# Throughput at 1:1 sampling, from the bench
[[goal]]
figure = "bench_uniform_lost_cycles"
max = 0

[[goal]]
figure = "bench_uniform_dropped"
max = 0

[[goal]]
figure = "bench_hotpage_lost_cycles"
max = 0

[[goal]]
figure = "bench_hotpage_dropped"
max = 0

# Outline fixed at RTL freeze: 222.480 x 333.720 um, 2:3 at 52% starting
# utilization of the frozen netlist (74,246.0 um2). The late change keeps it.
[[goal]]
figure = "die_area_um2"
min = 74245
max = 74247
