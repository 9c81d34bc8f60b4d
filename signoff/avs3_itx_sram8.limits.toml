# avs3_itx_sram8: limits from the specification (AVS3 inverse transform block,
# ASAP7), for the derivative with eight fakeram7_128x64 transpose banks

kind = "block"
kit  = "asap7"

# planned size 50,000 cells; ceiling twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power at full access (models carry none), the specification's figure
# for each SRAM
[power]
macro_mw.fakeram7_128x64 = 1.5

# functional mode clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift, both clocks at 200 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# coefficient stream and descriptor (west)
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# residual stream (east)
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# register port (south), configuration clock
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# sustained 64x64 throughput
[[goal]]
figure = "bench_max_tu64_cycles"
max    = 6600

# sustained 4x4 intra throughput (4K50 4:2:0 allows 27.3 cycles)
[[goal]]
figure = "bench_max_tu4_cycles"
max    = 27

# 4x4 intra with secondary transform, last coefficient to first residual
[[goal]]
figure = "bench_max_sec_latency_cycles"
max    = 32

# residual ready low with a beat waiting, to the block held
[[goal]]
figure = "bench_max_stall_cycles"
max    = 1

# outline fixed at RTL freeze: 173.016 x 133.110 um (1.3:1, 54% starting
# utilization of the core less the northeast keep-out)
[[goal]]
figure = "die_area_um2"
min    = 23020
max    = 23040
