# Alfalfa-AMU, the specification's limits for the flat block amu (ASAP7).
# Corners are the kit's defaults: SS (0.63 V, 100 C), TT and FF.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.0               # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power straps on M8 and M9

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.0
fakeram7_64x256 = 2.0

[timing]
max_delay_ns = 1.25             # longest bound on a crossing or an asynchronous input: one core period

# clocks: core clock clk, register clock csr_clk (asynchronous); modes func and shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["csr_clk"]
modes = ["func", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# functional port budgets, each interface in both directions
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["mrd_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["mrq_*", "mwr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["csr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port in every mode, and every port in shift: 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# performance, from the bench's workload run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_scalar_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hot_line_cycles_per_op"
max = 4.0

[[goal]]
figure = "bench_reduce_bytes_per_lane_cycle"
min = 4.0

# scalar rate on the other distinct-line streams of the workload run
[[goal]]
figure = "bench_stride_two_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_evict_stream_ops_per_cycle"
min = 1.0

# outline at RTL freeze: 2:1 at 52% starting utilization, 282.96 x 142.56 um die
[[goal]]
figure = "die_area_um2"
max = 40340
