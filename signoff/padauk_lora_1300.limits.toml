# ----------------------------------------------------------------------
# padauk_lora_1300.limits.toml
# Sign-off limits of the 1.3 GHz speed grade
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

# the 1.2 GHz macro estimates scaled by 13/12
[power]
macro_mw = { fakeram7_256x256 = 4.34, fakeram_256x128 = 2.17, fakeram7_128x64 = 0.87 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 1.3 GHz, one eighth of a 10.4 Gb/s stack pin rate
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7692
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

# The neighbours keep their share of the cycle, so the compute-clock
# budgets are those of 1.2 GHz scaled by 12/13 and rounded up

# base outputs and results
[[timing.port]]
name      = ["base_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.499]
output_ns = [0.0, 0.499]

# weights and tile requests
[[timing.port]]
name      = ["wt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.347]
output_ns = [0.0, 0.347]

# activations
[[timing.port]]
name      = ["act_*"]
modes     = ["func"]
input_ns  = [0.0, 0.308]
output_ns = [0.0, 0.308]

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

# the 2:1 die of 311.04 x 155.52 um of the 1.2 GHz grade
[[goal]]
figure = "die_area_um2"
min    = 48372
max    = 48374
