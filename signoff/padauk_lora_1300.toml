# ----------------------------------------------------------------------
# padauk_lora_1300.toml
# Sign-off configuration of the padauk_lora block, 1.3 GHz grade
# ----------------------------------------------------------------------

# The one routed layout is built with the 1.3 GHz constraints, and
# signoff/padauk_lora.toml signs the same database off at 1.2 GHz

include = "signoff/padauk_lora_1300.limits.toml"
design  = "designs/padauk_lora_1300.json"

[files]
synth = "build/synth/padauk_lora.v"
def   = "build/final/padauk_lora.def"
gds   = "build/final/padauk_lora.gds"

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# Hold at least 10 ps at SS and FF, since a top that times the block
# flat reads its hold a few ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Power on the workload at TT, 7% below release 1.4's 97.06 mW, with the
# SRAM estimates that sign-off adds (22.6 mW) kept in the figure
[[goal]]
figure = "power_mw"
max    = 90.2

[[goal]]
figure = "leakage_power_mw"
max    = 0.95

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1300.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1300.sdc", "constraints/shift.sdc"]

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
input_ns  = [0.0, 0.308]
output_ns = [0.0, 0.308]

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name      = ["base_*", "res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.499]
output_ns = [0.0, 0.499]

[[timing.port]]
name      = ["wt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.347]
output_ns = [0.0, 0.347]

[[timing.port]]
name      = ["act_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.308]
output_ns = [0.0, 0.308]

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
from   = ["registers.token_hold*", "registers.segment_hold*", "registers.stall_hold*", "registers.error_hold*", "registers.active_hold*", "registers.busy_hold*"]
reason = "the snapshot holding registers are loaded before the acknowledge and read on the synchronized acknowledge"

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
# Faults
# ----------------------------------------------------------------------

# Each of the project's own checks beside the command (tools/checks.mk and
# the Makefile) is seen to fail once on a damaged input. The build steps
# damage the copy's built files by relative paths, and needs lists what
# each command reads, for copies of a build past 3 GB.

# stage-slack: ten times the capacitance on the nets into the stage-8
# registers in the SPEF
[[fault]]
name    = "stage_slowed"
build   = "python3 tests/faults/slow_stage_spef.py build/final/padauk_lora.spef"
command = "make stage-slack-1300"
says    = "above the worst stage 8 (limit 65 ps)"
needs   = ["build/final/padauk_lora.def", "build/final/padauk_lora.spef", "build/constraints/func_1300.sdc"]

# utilization: every SDFHx1 of the routed DEF upsized to SDFHx4
[[fault]]
name    = "flops_upsized"
build   = "python3 tests/faults/upsize_scan_flops.py build/final/padauk_lora.def"
command = "make utilization"
says    = "lies outside 52 +/- 1%"
needs   = ["build/final/padauk_lora.def"]

# slvt-share: SLVT twins for the RVT inverters, buffers and two-input
# gates of the routed DEF
[[fault]]
name    = "slvt_swapped"
build   = "python3 tests/faults/swap_slvt.py build/final/padauk_lora.def"
command = "make slvt-share"
says    = "slvt_share: FAIL SLVT share"
needs   = ["build/final/padauk_lora.def"]

# scan-shift: the scan input of the 501st flop of chain 3 tied to 0 in the
# routed netlist
[[fault]]
name    = "scan_link_cut"
build   = "python3 tests/faults/cut_scan_link.py build/final/padauk_lora.v build/place/scan_chains.txt"
command = "make scan-shift CHECK_NETLIST=build/final/padauk_lora.v"
says    = "scan_shift: chain 3 after"
needs   = ["build/final/padauk_lora.v", "build/place/scan_chains.txt", "build/checks/cells/*.v"]

# reset-check: the stage-9 chunk sum of the FP32 adder without its reset
# in the RTL
[[fault]]
name    = "reset_removed"
patch   = "tests/faults/reset_removed.patch"
command = "make reset-check"
says    = "fp32_adder.sum_9 is ffffffff after reset"
needs   = ["build/checks/cells/*.v"]

# floorplan-check: the east activation bank of the placed DEF mirrored
# from N to FN, its pins turned away from the channel
[[fault]]
name    = "macro_mirrored"
build   = "python3 tests/faults/mirror_macro.py build/place/padauk_lora.place.def"
command = "make floorplan-check"
says    = "activations.banks[1].ring.u_macro (pins east) do not face each other"
needs   = ["build/place/padauk_lora.place.def", "build/place/scan_chains.txt"]

# floorplan-check: the spare cluster farthest from the others deleted
# from the placed DEF, its two flops taken off their scan chains
[[fault]]
name    = "spare_cluster_dropped"
build   = "python3 tests/faults/drop_spare_cluster.py build/place/padauk_lora.place.def build/place/scan_chains.txt"
command = "make floorplan-check"
says    = "FAIL  spare reach"
needs   = ["build/place/padauk_lora.place.def", "build/place/scan_chains.txt"]

# floorplan-check: base_data[0] and res_data[0] of the placed DEF change
# places, so the lowest pair of lane 0 stands in reverse order
[[fault]]
name    = "west_pins_swapped"
build   = "python3 tests/faults/swap_west_pins.py build/place/padauk_lora.place.def"
command = "make floorplan-check"
says    = "data pin 0 from the south is res_data[0], not base_data[0]"
needs   = ["build/place/padauk_lora.place.def", "build/place/scan_chains.txt"]

# lef-compare: res_valid of the views' LEF moved by one M4 track along
# the west edge
[[fault]]
name    = "lef_pin_moved"
build   = "python3 tests/faults/move_lef_pin.py build/views/padauk_lora.lef build/views/padauk_lora.lef"
command = "make lef-compare"
says    = "moved        res_valid"
needs   = ["build/views/padauk_lora.lef"]

# unit bench of the SRAM clock gates: the 256x256 gate always enabled,
# which only the count of macro clock edges finds
[[fault]]
name    = "sram_gate_enable_high"
patch   = "tests/faults/sram_gate_enable_high.patch"
command = "make unit UNIT_BENCHES=tb/unit/sram_gates_tb.sv || { grep '^FAIL  sram_' build/unit/sram_gates_tb.log | tail -n 2; exit 1; }"
says    = "FAIL  sram_256x256:"
needs   = []

# unit bench of the SRAM clock gates: the 128x64 gate without its write
# term
[[fault]]
name    = "sram_gate_term_deleted"
patch   = "tests/faults/sram_gate_term_deleted.patch"
command = "make unit UNIT_BENCHES=tb/unit/sram_gates_tb.sv || { grep '^FAIL  sram_' build/unit/sram_gates_tb.log | tail -n 2; exit 1; }"
says    = "FAIL  sram_128x64:"
needs   = []

# gate-enables: the enable of the base port gate fed from the port
# base_valid in the routed netlist
[[fault]]
name    = "gate_enable_port"
build   = "python3 tests/faults/gate_enable_port.py build/final/padauk_lora.v build/final/padauk_lora.v"
command = "make gate-enables"
says    = "enable reaches input base_valid"
needs   = ["build/final/padauk_lora.v"]

# clock-spacing: one clock net of the routed DEF without its non-default
# rule
[[fault]]
name    = "clock_rule_off"
build   = "python3 tests/faults/clock_rule_off.py build/final/padauk_lora.def build/final/rule_off.def && mv build/final/rule_off.def build/final/padauk_lora.def"
command = "make clock-spacing"
says    = "have no non-default rule"
needs   = ["build/final/padauk_lora.def"]

# engine-window: run 20's port slacks with base_valid 4 ps short of setup
# at SS, which leave the engine's clock no lateness. The command writes
# run 20's slacks itself where the fault has not, since the sign-off run
# that it would read is still in progress.
[[fault]]
name    = "engine_window_empty"
build   = "python3 tests/faults/late_engine_window.py build/signoff-window-fault"
command = "python3 tests/faults/late_engine_window.py --clean build/signoff-window-fault && make engine-window SIGNOFF_OUT=build/signoff-window-fault"
says    = "FAIL  the window is empty"
needs   = []
