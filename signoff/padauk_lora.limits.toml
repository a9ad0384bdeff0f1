# ----------------------------------------------------------------------
# padauk_lora.limits.toml
# Sign-off limits from the block specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 98000                       # twice the 49,000-cell estimate

# The chip's 2% per rail is shared with the top-level grid, whose drop
# adds to the block's; the block takes half (specification 9.6)
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.0, fakeram7_128x64 = 0.8 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# base outputs and results
[[timing.port]]
name      = ["base_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]

# weights and tile requests
[[timing.port]]
name      = ["wt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# activations
[[timing.port]]
name      = ["act_*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# AHB-Lite
[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

# 2,048 cycles a token, with 2% for tile and segment changes
[[goal]]
figure = "bench_cycles_per_token"
max    = 2089

[[goal]]
figure = "bench_latency_cycles"
max    = 14

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 2:1 die of 311.04 x 155.52 um, fixed at RTL freeze from 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 48372
max    = 48374
