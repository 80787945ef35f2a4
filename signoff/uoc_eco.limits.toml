# Micro-op cache, ECO revision: the base's limits with the revision's window budgets.
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 1.0                # the block's share of the 2% static drop per rail; the core grid above its M7 pins takes the rest

[routing]
top_layer = "M7"                 # signals on M1 to M7

[power]
macro_mw.fakeram7_64x256 = 1.8   # per SRAM, for IR analysis

# clocks: the first entry that matches binds

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                # 850 MHz core clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                 # 100 MHz scan shift
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0                 # 100 MHz configuration ring
uncertainty_ns = [0.010, 0.035]

# port budgets from the mean clock arrival at the registers

[[timing.port]]
name = "pw_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "redir_*"
modes = ["func"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "uq_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency from the testbench's workload run

[[goal]]
figure = "bench_hit_uops_per_kcycle"
min = 5800

[[goal]]
figure = "bench_redirect_latency_max"
max = 5

[[goal]]
figure = "bench_hit_latency_max"
max = 6

# outline at RTL freeze: a die of 258.93 um by 163.35 um, sized for 56% utilization

[[goal]]
figure = "die_area_um2"
max = 42300
