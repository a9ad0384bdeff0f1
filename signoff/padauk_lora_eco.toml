# ----------------------------------------------------------------------
# padauk_lora_eco.toml
# Sign-off configuration of release 1.3, the metal-only change
# ----------------------------------------------------------------------

# The same locked limits as release 1.2. The design is the patched copy
# of the sources (make eco-src), the netlist for equivalence is the
# patched RTL's synthesis, and the layout is release 1.2's routed block
# with the change in its metal layers.
include = "signoff/padauk_lora.limits.toml"
design  = "build/eco/src/design.json"

# The trial reads the patched DEF before routing (-D eco_def=...)
[vars]
eco_def = "build/eco/final/padauk_lora.def"

[files]
synth = "build/eco/synth/padauk_lora.v"
def   = "$eco_def"
gds   = "build/eco/final/padauk_lora.gds"

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# Hold at least 10 ps at SS and FF, since a top that times the block
# flat reads its hold a few ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# scan ports against a 10 ns tester cycle
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode, where only the scan inputs of the flops see them
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name      = ["base_*", "res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name      = ["wt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["act_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the compute reset pin is asynchronous and enters through the two-flop synchronizer reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.fabric_reset_state*"]
reason = "the fabric reset state, set by hresetn, reaches clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.compute_reset_state*"]
reason = "the compute reset state reaches hclk through two synchronizers, one for the handshakes and one for STATUS"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.u_sync_compute_reset.sync_second*", "registers.u_sync_fabric_reset.sync_second*"]
reason = "each domain echoes the other's reset state back through a synchronizer before its handshake ends leave idle"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.config_request*", "registers.config_acknowledge*", "registers.cfg_valid*"]
reason = "request, acknowledge and valid flag of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["registers.snapshot_request*", "registers.snapshot_acknowledge*"]
reason = "request and acknowledge of the snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["registers.config_hold*"]
reason = "the configuration holding register is loaded only while both handshake ends are idle and is taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["registers.token_hold*", "registers.segment_hold*", "registers.stall_hold*", "registers.error_hold*", "registers.active_hold*",
          "spare_33_flop_1"]
reason = "the snapshot holding registers, and the spare flop that holds BUSY, are loaded before the acknowledge and read on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the slave always answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every access is taken as a word access, and size, burst and protection are ignored"

[[allow]]
what   = "unread_input"
names  = [
          "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
          "ahb_hwdata[7]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
          "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "CONTROL holds only ENABLE and SCALE_BIAS, and its other bits read 0"

# ----------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------

# Only spare cells change function, and only the changed nets are routed
[frozen]
start  = "build/final/padauk_lora.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only change on the spare cells of release 1.2's routed block, whose LEF and SDC the top level keeps"

# ----------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 56

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each of the project's own checks beside the command, as run on the
# changed layout (the Makefile's eco- targets), is seen to fail once on a
# damaged input. The build steps damage the copy's built files by
# relative paths, and needs lists what each command reads, for copies of
# a build past 3 GB.

# stage-slack: ten times the capacitance on the nets into the stage-8
# registers in the SPEF
[[fault]]
name    = "stage_slowed"
build   = "python3 tests/faults/slow_stage_spef.py build/eco/final/padauk_lora.spef"
command = "make eco-stage-slack"
says    = "above the worst stage 8 (limit 65 ps)"
needs   = ["build/eco/final/padauk_lora.def", "build/eco/final/padauk_lora.spef"]

# utilization: every SDFHx1 of the routed DEF upsized to SDFHx4
[[fault]]
name    = "flops_upsized"
build   = "python3 tests/faults/upsize_scan_flops.py build/eco/final/padauk_lora.def"
command = "make eco-utilization"
says    = "lies outside 52 +/- 1%"
needs   = ["build/eco/final/padauk_lora.def"]

# slvt-share: SLVT twins for the RVT inverters, buffers and two-input
# gates of the routed DEF
[[fault]]
name    = "slvt_swapped"
build   = "python3 tests/faults/swap_slvt.py build/eco/final/padauk_lora.def"
command = "make eco-slvt-share"
says    = "slvt_share: FAIL SLVT share"
needs   = ["build/eco/final/padauk_lora.def"]

# scan-shift: the scan input of the 501st flop of chain 3 tied to 0 in the
# routed netlist
[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/eco/final/padauk_lora.v build/eco/place/scan_chains.txt"
command = "make eco-scan-shift"
says    = "scan_shift: chain 3 after"
needs   = ["build/eco/final/padauk_lora.v", "build/eco/place/scan_chains.txt"]

# reset-check: the stage-9 chunk sum of the FP32 adder without its reset
# in the RTL, which the patched copy takes over
[[fault]]
name    = "reset_removed"
patch   = "tests/faults/reset_removed.patch"
command = "make eco-reset-check"
says    = "fp32_adder.sum_9 is ffffffff after reset"
needs   = []

# floorplan-check: the east activation bank of the routed DEF mirrored
# from N to FN, its pins turned away from the channel
[[fault]]
name    = "macro_mirrored"
build   = "python3 tests/faults/mirror_macro.py build/eco/final/padauk_lora.def"
command = "make eco-floorplan-check"
says    = "activations.banks[1].ring.u_macro (pins east) do not face each other"
needs   = ["build/eco/final/padauk_lora.def", "build/eco/place/scan_chains.txt", "build/eco/place/5_4_eco_spares.txt"]

# floorplan-check: base_data[0] and res_data[0] of the routed DEF change
# places, so the lowest pair of lane 0 stands in reverse order
[[fault]]
name    = "west_pins_swapped"
build   = "python3 tests/faults/swap_west_pins.py build/eco/final/padauk_lora.def"
command = "make eco-floorplan-check"
says    = "data pin 0 from the south is res_data[0], not base_data[0]"
needs   = ["build/eco/final/padauk_lora.def", "build/eco/place/scan_chains.txt", "build/eco/place/5_4_eco_spares.txt"]

# floorplan-check: the BUSY flop left off the list of spares that the
# change uses, so its D pin is judged as that of a free spare
[[fault]]
name    = "used_spare_unlisted"
build   = "sed -i '/^spare_33_flop_1$/d' build/eco/place/5_4_eco_spares.txt"
command = "make eco-floorplan-check"
says    = "spare_33_flop_1/D is on eco_busy_next, not on the cluster's tie low"
needs   = ["build/eco/final/padauk_lora.def", "build/eco/place/scan_chains.txt", "build/eco/place/5_4_eco_spares.txt"]

# engine-window: run 20's port slacks with base_valid 4 ps short of setup
# at SS, which leave the engine's clock no lateness
[[fault]]
name    = "engine_window_empty"
build   = "python3 tests/faults/late_engine_window.py build/signoff-window-fault"
command = "python3 tests/faults/late_engine_window.py --clean build/signoff-window-fault && make engine-window SIGNOFF_OUT=build/signoff-window-fault"
says    = "FAIL  the window is empty"
needs   = []
