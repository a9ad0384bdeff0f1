# ----------------------------------------------------------------------
# padauk_lora.toml
# Sign-off configuration of the padauk_lora block
# ----------------------------------------------------------------------

include = "signoff/padauk_lora.limits.toml"
design  = "design.json"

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

# Power on the workload at TT at 1.2 GHz, recorded beside the 1.3 GHz goal
[[goal]]
figure = "power_mw"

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

# The faults of the project's own checks stand in the 1.3 GHz
# configuration, which reads the same layout. Stage slack alone depends
# on the grade's constraints, so its fault is run here too.

# stage-slack: ten times the capacitance on the nets into the stage-8
# registers in the SPEF
[[fault]]
name    = "stage_slowed"
build   = "python3 tests/faults/slow_stage_spef.py build/final/padauk_lora.spef"
command = "make stage-slack-1200"
says    = "above the worst stage 8 (limit 65 ps)"
needs   = ["build/final/padauk_lora.def", "build/final/padauk_lora.spef", "build/constraints/func_1200.sdc"]
