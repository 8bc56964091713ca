# The metal-only change of release 2.2 on the routed layout of release 2.1 is
# held to the limits of the 1.0 GHz speed grade. Four HBM3E pseudo-channels of
# 32 bits at 8.0 Gb/s per pin deliver 1,024 Gb/s, which the block compares at
# one 256-bit burst per lane per cycle on a 1.0 ns core clock. The port budgets
# are the neighbours' path delays in picoseconds.
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The power run already counts each memory's own Liberty power, which on the
# workload at 900 MHz is about 4.97 mW for the register file (both clock pins
# and its leakage) and about 2.6 mW for the log memory, and about a ninth more
# at 1.0 GHz. These figures add the rest of the specification's 5 mW and 3 mW,
# rounded up, and stay above it at 1.0 GHz.
[power]
macro_mw.fakeregfile_64x64 = 0.1
macro_mw.fakeram_256x64 = 0.5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.240]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["fail_*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_compared_gbps"
min = 1024.0

[[goal]]
figure = "bench_stop_latency_cycles"
max = 6

# outline fixed at RTL freeze: 210.384 um x 105.030 um, 2:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 22096.0
max = 22097.5
