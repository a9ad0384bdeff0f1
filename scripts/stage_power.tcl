# ======================================================================
# stage_power.tcl
# Per-instance power of a layout stage on simulated activity
# ======================================================================

set platform $::env(PLATFORM_DIR)
set work     $::env(POWER_WORK)

proc fail {message} {
  puts "stage_power: FAIL $message"
  exit 1
}

foreach name {POWER_DEF POWER_SDC POWER_SAIF} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}

# ======================================================================
# Libraries and layout
# ======================================================================

# Typical corner, every threshold flavour the flow may place
foreach flavour {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail "no single TT library for $family $flavour"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(POWER_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(POWER_DEF)

# ======================================================================
# Constraints and parasitics
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

if {$::env(POWER_SPEF) ne ""} {
  if {![file isfile $::env(POWER_SPEF)]} {
    fail "POWER_SPEF $::env(POWER_SPEF) is missing"
  }
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_LAYER_RC)
  estimate_parasitics -placement
}

# ======================================================================
# Activity
# ======================================================================

if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
  fail "activity file not read: $message"
}

# The summary gives a count of pins for each source of activity, one
# of them "unannotated"
utl::redirectStringBegin
report_activity_annotation
set summary [utl::redirectStringEnd]
puts $summary

set total 0
set count 0
foreach line [split $summary \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source pins]} {
    incr total $pins
    if {$source ne "unannotated"} {
      incr count $pins
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {$total == 0} {
  fail "the activity annotation summary lists no pin"
}
set share [expr {100.0 * $count / $total}]
set file [open $work/annotation.txt w]
puts $file [format "annotated %d of %d pins %.2f%%" $count $total $share]
close $file
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  fail [format "only %.2f%% of %d pins annotated from %s" $share $total $::env(POWER_SAIF)]
}

# ======================================================================
# Instances
# ======================================================================

report_power -digits 4 > $work/power_design.rpt

proc plain {name} {
  return [string map {\\ {}} $name]
}

set scene    [sta::cmd_scene]
set register {^(SDF|DFF|DHL|DLL|ASYNC)}
set power    [open $work/instances.tsv w]
set activity [open $work/pins.tsv w]
puts $power "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $activity "pin\trate_per_s\tduty"

foreach inst [get_cells *] {
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $power [join [list $name $cell $internal $switching $leakage $total] \t]

  # Only the pins that the classes are fitted on
  if {[regexp $register $cell]} {
    set ports {CLK Q QN}
  } elseif {[string match ICG* $cell]} {
    set ports {CLK ENA GCLK}
  } elseif {[string match fake* $cell]} {
    set ports {clk ce_in}
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port in $ports} {
      lassign [get_property $pin activity] rate duty
      puts $activity [join [list $name.$port $rate $duty] \t]
    }
  }
}
close $power
close $activity
puts "stage_power: wrote $work/instances.tsv and $work/pins.tsv"
