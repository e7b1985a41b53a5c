# ink_renderer: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: 31,000 cells at eight lanes; the ceiling is twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the peak power that is measured
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: func and mbist at speed, shift at 20 MHz

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 8.62
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["pen_clk"]
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["pen_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets

[[timing.port]]
name     = ["pix_*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name      = ["drv_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["pen_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name       = ["tdi", "tms", "tdo"]
modes      = ["func", "shift", "mbist"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other timed port, scan in every mode, and the drivers and loads
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift", "mbist"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# Throughput: a 40 by 28 pixel capsule box, from the workload run
[[goal]]
figure = "bench_capsule_cycles"
max    = 140

# Outline: a 3:2 rectangle
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51

# Outline at RTL freeze: the 3:2 die that 52% utilization gives for the
# frozen design's cell and macro area (2,952 x 1,968 um); 5,650,000 um2
# would be 53%
[[goal]]
figure = "die_area_um2"
min    = 5650000
max    = 5810000
