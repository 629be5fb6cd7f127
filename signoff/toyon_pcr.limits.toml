# =============================================================================
# toyon_pcr.limits.toml    specification limits for the toyon_pcr block
# =============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 32,000 standard-cell instances
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# =============================================================================
# Clocks
# =============================================================================

[timing]
# Reset inputs to their synchronizers, one core period
max_delay_ns = 7.299

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "scan_capture", "bist"]
period_ns      = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func", "scan_capture", "bist"]
period_ns      = 14.598
uncertainty_ns = [0.05, 0.438]

[[timing.clock]]
name           = ["*"]
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# =============================================================================
# Port budgets
# =============================================================================

# Pixel stream, tile cutter abuts on the west
[[timing.port]]
name      = ["px_*"]
modes     = ["func", "scan_capture", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Result stream, line resampler across the die
[[timing.port]]
name      = ["res_*"]
modes     = ["func", "scan_capture", "bist"]
output_ns = [0.0, 3.65]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AXI4-Lite and interrupt
[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func", "scan_capture", "bist"]
input_ns  = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Test and other pins at functional clocks
[[timing.port]]
name      = ["*"]
modes     = ["func", "scan_capture", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 3.65]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every pin during scan shift
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# =============================================================================
# Throughput and latency
# =============================================================================

[[goal]]
figure = "bench_tile_period_cycles"
max    = 20480

[[goal]]
figure = "bench_latency_cycles"
max    = 19500

# Latency is one constant over every bench run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# =============================================================================
# Outline
# =============================================================================

# Fixed at RTL freeze from 52% utilization at 1.8:1 (2172.00 x 1228.50 um)
[[goal]]
figure = "die_area_um2"
max    = 2668310
