# lsa: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 30,000 cells; this is a ceiling of twice that,
# because synthesis settings alone move the count by half.
cells = 60000

# 2% per rail at 1.25 times full-load power. Static drop is linear in the
# current, so at the power of the sustained run the bar is 2 / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# Metal1 to TopMetal1 belong to the block; TopMetal2 is the chip's.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 8.547
uncertainty_ns = [0.05, 0.2564]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Port budgets; every ready carries its data's budget
[[timing.port]]
name      = "pix_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "disp_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "cgm_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "raw_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput: a 512-pixel frame in at most 260 cycles, sustained
[[goal]]
figure = "bench_frame_cycles"
max    = 260

# Outline, fixed at RTL freeze: 50% starting utilisation, east-west 1.2 times
# north-south, die 2612.64 x 2177.28 um. The bounds hold it to within one
# placement site of that size.
[[goal]]
figure = "die_area_um2"
min    = 5688000
max    = 5689000
