# The wide-log derivative at the 1.0 GHz grade. Four HBM3E pseudo-channels of
# 32 bits at 8.0 Gb/s per pin deliver 1,024 Gb/s, which the block compares at
# one 256-bit burst per lane per cycle on a 1.0 ns core clock. The port budgets
# are the neighbours' path delays in picoseconds, as for the base block. The
# cell ceiling is twice the derivative's estimate of about 59,000 instances.
kind = "block"
kit = "asap7"
cells = 118000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The power run already counts each memory's own Liberty power, about 5.5 mW
# for the register file and about 2.9 mW for either log memory on the workload
# at 1.0 GHz. The specification's 5 mW for the register file holds. Its 3 mW
# for the 64-bit log memory is scaled to 5 mW for the 128-bit one, whose bit
# lines, sense amplifiers and write drivers double, and the rest is added here.
[power]
macro_mw.fakeregfile_64x64 = 0.1
macro_mw.fakeram_256x128 = 2.2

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

# outline fixed at RTL freeze: 241.488 um x 120.420 um, 2:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29079.5
max = 29080.5
