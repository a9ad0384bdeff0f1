# ======================================================================
# eco_read_def.tcl
# Database of the spliced ECO layout, for the final stage
# ======================================================================

foreach name {ECO_SPLICED_DEF ECO_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO read: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_SPLICED_DEF)

set block [ord::get_db_block]

# DEF carries no dont_touch, so the marks of spares.tcl are set again:
# every spare cell but the flops, and the spare tie nets
set kept_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "ECO read: dont_touch set again on $kept_cells spare cells and $kept_nets tie nets"

write_db $::env(ECO_ODB)
