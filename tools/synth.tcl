# ======================================================================
# synth.tcl
# Synthesis of padauk_lora to ASAP7 cells
# ======================================================================

set top     $::env(SYNTH_TOP)
set output  $::env(SYNTH_OUTPUT)
set stages  $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first file sets the time unit, so the cells come before the SRAMs (ns)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, the others are barred by the placement flow
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only to group and name the cells, logic is optimised across them
set_keep_hierarchy -all -across

read_rtl -top $top -parameter COLUMNS=$::env(SYNTH_COLUMNS) {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

synthesize -stages $stages

write_netlist -flat -paths $output
report_cell_usage > $reports/cells.rpt
report_results    > $reports/results.rpt
report_checks -path_count 20 > $reports/paths.rpt
