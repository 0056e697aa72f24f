# Llama-HOU sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 placed instances; sign-off holds the
# synthesized cells to 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 2.5, fakeregfile_128x64 = 0.8, fakeregfile_64x64 = 0.8 }

# core clock 900 MHz at SS with OCV; register clock 100 MHz; scan shift 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = "trav_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "shader_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "invoke_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_trav_rate_pct"
min = 100

[[goal]]
figure = "bench_launch_rate_pct"
min = 200

[[goal]]
figure = "bench_held_launch_cycles"
max = 12

# outline at the RTL freeze with 32 tracker entries: 260 x 195 um, 4:3 at 52%
# starting utilization
[[goal]]
figure = "die_area_um2"
max = 50700
