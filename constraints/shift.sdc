# ======================================================================
# shift.sdc
# Scan shift mode constraints
# ======================================================================

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The compute clock runs at 1.2 GHz, or at 1.3 GHz where a grade file
# read ahead of this one sets speed_grade to 1300. The neighbours are
# closed at the same grade and keep their share of the cycle, so the
# compute-clock port budgets scale with the period and are rounded up
# to the next ps: period, base and results, weights, activations (ps).
if {![info exists ::speed_grade]} {
    set ::speed_grade 1200
}
set grade_budgets [dict create \
    1200 {833.3 540 375 333} \
    1300 {769.2 499 347 308}]
if {![dict exists $grade_budgets $::speed_grade]} {
    error "speed_grade $::speed_grade is neither 1200 nor 1300"
}
lassign [dict get $grade_budgets $::speed_grade] clk_period base_budget wt_budget act_budget

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is on throughout this mode
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view alone, so they are derated by 10% at every
# corner
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# weights and tile requests
set wt_inputs  [get_ports {wt_tvalid wt_tdata* wt_tlast wt_req_ready}]
set wt_outputs [get_ports {wt_tready wt_req_valid wt_req_adapter* wt_req_tile*}]
set_input_delay  {*}$clk_outside -max $wt_budget $wt_inputs
set_input_delay  {*}$clk_outside -min 0   $wt_inputs
set_output_delay {*}$clk_outside -max $wt_budget $wt_outputs
set_output_delay {*}$clk_outside -min 0   $wt_outputs

# activations
set act_inputs  [get_ports {act_tvalid act_tdata* act_tuser act_tlast}]
set act_outputs [get_ports act_tready]
set_input_delay  {*}$clk_outside -max $act_budget $act_inputs
set_input_delay  {*}$clk_outside -min 0   $act_inputs
set_output_delay {*}$clk_outside -max $act_budget $act_outputs
set_output_delay {*}$clk_outside -min 0   $act_outputs

# base outputs and results
set base_inputs  [get_ports {base_valid base_data* base_column* base_token*}]
set base_outputs [get_ports {base_ready res_valid res_data* res_column* res_token*}]
set_input_delay  {*}$clk_outside -max $base_budget $base_inputs
set_input_delay  {*}$clk_outside -min 0   $base_inputs
set_output_delay {*}$clk_outside -max $base_budget $base_outputs
set_output_delay {*}$clk_outside -min 0   $base_outputs

# AHB-Lite and fabric reset
set ahb_inputs  [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# scan chains 0 to 10 on clk, chain 11 on hclk
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$clk_outside  -max 4000 $scan_clk_inputs
set_input_delay  {*}$clk_outside  -min 0    $scan_clk_inputs
set_output_delay {*}$clk_outside  -max 4000 $scan_clk_outputs
set_output_delay {*}$clk_outside  -min 0    $scan_clk_outputs
set_input_delay  {*}$hclk_outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay  {*}$hclk_outside -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$hclk_outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$hclk_outside -min 0    [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------
# Compute reset
# ----------------------------------------------------------------------

# rst_n takes clk only so that the timer traces it. The bound below
# replaces that clock's requirement.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and reaches only the first stage of its two-flop
# synchronizer, so it keeps the functional bound of one compute period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a late reset edge, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------

# The clocks are asynchronous. Fabric to compute paths end at synchronizers
# or at data held behind a synchronized request, so they keep the functional
# bound of one compute period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Held data is stable when sampled and synchronizers resolve late edges, so
# fabric to compute paths have no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Compute to fabric paths end at synchronizers or at snapshot data held
# behind a synchronized acknowledge, so they keep the functional bound of one
# compute period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Held data is stable when sampled and synchronizers resolve late edges, so
# compute to fabric paths have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
