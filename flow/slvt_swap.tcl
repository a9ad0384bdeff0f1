# ======================================================================
# slvt_swap.tcl
# Threshold swap to SLVT by path after the tree, bounded by count,
# slack and hold
# ======================================================================

# Paths still below the target at SS after the repair get one SLVT
# cell a round each, the one of most delay times the share that its
# twin saves. A swap speeds the short paths through the cell too, so a
# cell whose output then holds less than the floor at SS or FF goes
# back and is not tried again. The base_valid cone is left alone,
# because FF hold binds that capture group. The hook runs within a
# proc, so the state lives in namespace slvt.

source [file join [file dirname [info script]] clock_report.tcl]

namespace eval slvt {
  variable lines      {}
  variable old_master [dict create]
  variable banned     [dict create]
  variable eligible   [dict create]
  variable excluded   [dict create]

  # Share of a cell's delay that the SLVT twin saves, from the SS rise
  # tables of NAND2x1 (RVT 29.3 ps, LVT 23.4 ps, SLVT 19.8 ps at the
  # first slew and third load): the cell delay on the path times this
  # is the gain proxy
  variable saving [dict create R 0.32 L 0.15]

  # Path groups as scripts/path_groups.tcl counts them: a path belongs
  # to the first group that either of its ends matches
  variable groups {
    "base ports"        {^(base_|res_)}
    "weight ports"      {^wt_}
    "activation ports"  {^act_}
    "SRAM access"       {SRAM}
    "column stages"     {^columns\[}
    "control"           {.}
  }
}

proc slvt::log {text} {
  variable lines
  lappend lines $text
  puts "SLVT  $text"
}

proc slvt::setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc slvt::number {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    error "SLVT: $name is '$value', not a number"
  }
  return $value
}

# ======================================================================
# Figures
# ======================================================================

# Leakage power of a scene in uW: the whole block and the macros, from
# report_power's JSON
proc slvt::leakage {scene} {
  utl::redirectStringBegin
  set failed [catch {report_power -scene $scene -format json -digits 6} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error "SLVT: report_power -scene $scene failed: $message"
  }
  set values {}
  foreach group {Total Macro} {
    set pattern [string map [list GROUP $group] {"GROUP":\s*\x7b[^\x7d]*"leakage":\s*([-+0-9.eE]+)}]
    if {![regexp $pattern $text -> watts]
        || ![string is double -strict $watts]} {
      error "SLVT: no $group leakage in report_power -scene $scene -format json:\n$text"
    }
    lappend values [expr {$watts * 1e6}]
  }
  return $values
}

proc slvt::is_physical {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}
    || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard cells without taps, fill and decap, and the SLVT ones among them
proc slvt::cell_counts {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc slvt::worst {side scene} {
  set slack [worst_slack $side $scene]
  if {![string is double -strict $slack]} {
    error "SLVT: no [expr {$side eq "max" ? "setup" : "hold"}] path at scene $scene"
  }
  return $slack
}

# Worst hold slack (ps) at the outputs of a cell, over both scenes: the
# pin's slack_min is the least of every scene
proc slvt::output_hold {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      error "SLVT: hold slack of [get_full_name $pin] reads '$slack'"
    }
    if {abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ======================================================================
# Cells
# ======================================================================

# The SLVT twin of a cell that may be swapped and its threshold (L or
# R), or "". Sequential cells, clock gates, macros, clock network
# cells, dont_touch cells, cells already SLVT, cells in the excluded
# cone and cells that went back for hold are not swapped.
proc slvt::twin {inst name} {
  variable eligible
  variable excluded
  variable banned
  if {[dict exists $banned $name]} {
    return ""
  }
  if {[dict exists $eligible $name]} {
    return [dict get $eligible $name]
  }
  set twin ""
  set ref [get_property $inst ref_name]
  if {![dict exists $excluded $name]
      && [regexp {^(.+)_ASAP7_75t_(L|R)$} $ref -> base vt]
      && ![get_property $inst is_sequential]
      && ![get_property $inst is_clock_gate]
      && ![get_property $inst is_macro]
      && ![get_property $inst is_memory]
      && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    set clock 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        set clock 1
        break
      }
    }
    set candidate ${base}_ASAP7_75t_SL
    if {!$clock && [[ord::get_db] findMaster $candidate] ne "NULL"
        && [llength [get_lib_cells -quiet */$candidate]] > 0} {
      set twin [list $candidate $vt]
    }
  }
  dict set eligible $name $twin
  return $twin
}

proc slvt::module_of {name} {
  set dot [string first . $name]
  return [expr {$dot < 0 ? "(top level)" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc slvt::end_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set inst [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    return SRAM
  }
  return [get_full_name $inst]
}

proc slvt::group_of {end} {
  variable groups
  set start [end_name [get_property $end startpoint]]
  set stop  [end_name [get_property $end endpoint]]
  foreach {group pattern} $groups {
    if {[regexp $pattern $start] || [regexp $pattern $stop]} {
      return $group
    }
  }
  return control
}

# Setup paths at SS below the target, one per endpoint, worst first
proc slvt::below_target {target path_count} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
                 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "SLVT: slack of a path to [get_full_name [get_property $end endpoint]] reads '$slack'"
    }
    if {$slack < $target} {
      lappend ends $end
    }
  }
  return $ends
}

# Worst slack of those paths that do not start at an excluded port
proc slvt::open_worst {ends exclude} {
  foreach end $ends {
    set start [get_property $end startpoint]
    if {!([get_property $start is_port] && [get_full_name $start] in $exclude)} {
      return [get_property $end slack]
    }
  }
  return ""
}

proc slvt::slack_text {slack target} {
  return [expr {$slack eq "" ? [format ">=%.0f" $target] : [format %.1f $slack]}]
}

proc slvt::swap {inst master} {
  if {[replace_cell $inst $master] != 1} {
    error "SLVT: replace_cell [get_full_name $inst] $master returned 0"
  }
  if {[get_property $inst ref_name] ne $master} {
    error "SLVT: [get_full_name $inst] is [get_property $inst ref_name] after replace_cell to $master"
  }
}

# ======================================================================
# Stage
# ======================================================================

proc slvt::run {} {
  variable lines      {}
  variable old_master [dict create]
  variable banned     [dict create]
  variable eligible   [dict create]
  variable excluded   [dict create]
  variable saving
  variable groups
  set started [clock milliseconds]

  # Settings
  set margin     [number SETUP_SLACK_MARGIN 0]
  set target     [number SLVT_TARGET $margin]
  set percent    [number SLVT_MAX_PERCENT 20]
  set floor      [number SLVT_HOLD_FLOOR 20]
  set rounds_max [number SLVT_MAX_ROUNDS 40]
  set path_count [number SLVT_PATH_COUNT 2000]
  set exclude    [setting SLVT_EXCLUDE_FROM base_valid]
  set prescreen  [number SLVT_HOLD_PRESCREEN 0]
  if {$percent < 0 || $percent > 100} {
    error "SLVT: SLVT_MAX_PERCENT is $percent, not within 0 to 100"
  }

  # Checks of the session
  if {[sta::unit_scale time] != 1e-12} {
    error "SLVT: the time unit is [sta::unit_scale time] s, not 1 ps"
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach scene {slow fast} {
    if {$scene ni $scenes} {
      error "SLVT: no scene $scene (scenes: $scenes)"
    }
  }

  # Paths from the excluded ports are skipped and their fan-out cone
  # is never swapped
  set exclude_ports {}
  foreach name $exclude {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
      error "SLVT: SLVT_EXCLUDE_FROM names $name, which is no input port"
    }
    lappend exclude_ports $port
  }
  if {[llength $exclude_ports] > 0} {
    foreach inst [get_fanout -from $exclude_ports -only_cells] {
      set name [get_full_name $inst]
      if {$name ne ""} {
        dict set excluded $name 1
      }
    }
  }

  lassign [cell_counts] cells slvt_before
  set cap [expr {int(floor($cells * $percent / 100.0))}]

  log "SLVT threshold swap after the tree"
  log ""
  log "Settings"
  log [format "  target setup slack at SS  %8.1f ps (SLVT_TARGET; SETUP_SLACK_MARGIN %s)" $target $margin]
  log [format "  most SLVT cells           %8d (SLVT_MAX_PERCENT %s %% of %d standard cells without taps, fill and decap)" \
    $cap $percent $cells]
  log [format "  hold floor at SS and FF   %8.1f ps at a swapped cell's output (SLVT_HOLD_FLOOR)" $floor]
  log [format "  excluded from             %s (SLVT_EXCLUDE_FROM), %d cells in their fan-out cone" \
    [expr {$exclude eq "" ? "none" : $exclude}] [dict size $excluded]]
  log [format "  rounds and paths          at most %d rounds, %d paths per path group and round, one per endpoint" \
    $rounds_max $path_count]
  log "  choice                    on each path the cell of most delay times the SLVT saving (RVT 0.32, LVT 0.15);"
  log [format "                            %s (SLVT_HOLD_PRESCREEN %s)" [expr {$prescreen
    ? "cells whose output already holds less than the floor are passed over"
    : "cells are swapped whatever their hold, and checked after the round"}] $prescreen]

  # Figures before
  set leak_before [dict create]
  foreach scene {slow fast} {
    dict set leak_before $scene [leakage $scene]
  }
  set setup_before     [worst max slow]
  set hold_slow_before [worst min slow]
  set hold_fast_before [worst min fast]

  # ====================================================================
  # Rounds
  # ====================================================================

  set slvt_count $slvt_before
  set swapped    [dict create]
  set round_rows {}
  set reverted_total 0
  set stop ""
  set ends [below_target $target $path_count]
  set open_before [open_worst $ends $exclude]
  for {set round 1} {$round <= $rounds_max} {incr round} {
    if {[llength $ends] == 0} {
      set stop "no path below the target"
      break
    }
    set room [expr {$cap - $slvt_count}]
    if {$room <= 0} {
      set stop "SLVT count at the cap ($cap)"
      break
    }

    # One cell for each path, worst path first
    set picks       [dict create]
    set skipped     0
    set shared      0
    set stuck       0
    set hold_low    0
    foreach end $ends {
      set start [get_property $end startpoint]
      if {[get_property $start is_port] && [get_full_name $start] in $exclude} {
        incr skipped
        continue
      }
      # Delay of each cell on the path, from its first pin to its last
      set spans [dict create]
      set objects [dict create]
      foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![string is double -strict $arrival]} {
          error "SLVT: arrival at [get_full_name $pin] reads '$arrival'"
        }
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $spans $name]} {
          lassign [dict get $spans $name] low high
          dict set spans $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
          dict set spans $name [list $arrival $arrival]
          dict set objects $name $inst
        }
      }
      # The cells that may be swapped, most gain first
      set candidates {}
      set on_pick 0
      dict for {name span} $spans {
        if {[dict exists $picks $name]} {
          set on_pick 1
          break
        }
        set delay [expr {[lindex $span 1] - [lindex $span 0]}]
        if {$delay <= 0} {
          continue
        }
        set inst [dict get $objects $name]
        set twin [twin $inst $name]
        if {$twin ne ""} {
          lappend candidates [list $name [expr {$delay * [dict get $saving [lindex $twin 1]]}] \
            $delay $inst [lindex $twin 0]]
        }
      }
      if {$on_pick} {
        incr shared
        continue
      }
      # A swap only makes the cell faster, so an output already below
      # the hold floor would go back: such cells are passed over, and
      # the path takes its next cell
      set best ""
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set hold [output_hold [lindex $candidate 3]]
        if {$prescreen && $hold ne "" && $hold < $floor} {
          dict set banned [lindex $candidate 0] hold_before
          incr hold_low
          continue
        }
        set best $candidate
        break
      }
      if {$best eq ""} {
        incr stuck
        continue
      }
      # Cells that go back for hold free their place for the next round
      if {[dict size $picks] >= $room} {
        break
      }
      lassign $best name gain delay inst master
      dict set picks $name [dict create inst $inst old [get_property $inst ref_name] new $master \
        gain $gain delay $delay hold_before $hold slack [get_property $end slack] \
        endpoint [get_full_name [get_property $end endpoint]] group [group_of $end] \
        module [module_of $name] round $round]
    }

    if {[dict size $picks] == 0} {
      set stop [format "round %d found no cell to swap (%d paths below the target: %d from excluded ports, %d without a cell that may be swapped)" \
        $round [llength $ends] $skipped $stuck]
      break
    }

    # Swap, then take back each cell whose output holds below the floor
    dict for {name pick} $picks {
      dict set old_master $name [dict get $pick old]
      swap [dict get $pick inst] [dict get $pick new]
    }
    estimate_parasitics -placement
    set reverted 0
    dict for {name pick} $picks {
      set hold [output_hold [dict get $pick inst]]
      if {$hold ne "" && $hold < $floor} {
        swap [dict get $pick inst] [dict get $pick old]
        dict unset old_master $name
        dict set banned $name hold_after
        incr reverted
      } else {
        dict set pick hold_after $hold
        dict set swapped $name $pick
        dict set eligible $name ""
      }
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
    }
    set kept [expr {[dict size $picks] - $reverted}]
    incr slvt_count $kept
    incr reverted_total $reverted
    set below [llength $ends]
    set setup [worst max slow]
    set ends  [below_target $target $path_count]
    set open  [open_worst $ends $exclude]
    lappend round_rows [format "%5d %8d %8d %8d %8d %8d %9d %10.1f %10s" $round $below \
      [dict size $picks] $reverted $kept $shared $hold_low $setup [slack_text $open $target]]
  }
  if {$stop eq ""} {
    set stop "round limit ($rounds_max)"
  }

  # ====================================================================
  # Figures after
  # ====================================================================

  lassign [cell_counts] cells_after slvt_after
  if {$slvt_after != $slvt_before + [dict size $swapped]} {
    error "SLVT: $slvt_after SLVT cells after the stage, expected [expr {$slvt_before + [dict size $swapped]}]"
  }
  set leak_after [dict create]
  foreach scene {slow fast} {
    dict set leak_after $scene [leakage $scene]
  }
  set setup_after     [worst max slow]
  set hold_slow_after [worst min slow]
  set hold_fast_after [worst min fast]

  log ""
  log "Rounds (paths below the target at SS, one per endpoint; worst setup at SS after the round, ps)"
  log [format "%5s %8s %8s %8s %8s %8s %9s %10s %10s" round below swapped back kept shared hold_low "setup WNS" "open WNS"]
  foreach row $round_rows {
    log $row
  }
  if {[llength $round_rows] == 0} {
    log "  none"
  }
  log "  (back: swapped back for hold; shared: paths through a cell already picked in the round;"
  log "   hold_low: cells passed over, their output below the hold floor before any swap;"
  log "   open WNS: worst setup at SS of the paths below the target that do not start at an excluded port)"
  log "Stop: $stop"

  log ""
  log "Totals"
  log [format "  rounds run                %8d" [llength $round_rows]]
  log [format "  cells swapped to SLVT     %8d (kept)" [dict size $swapped]]
  log [format "  swapped back for hold     %8d" $reverted_total]
  log [format "  passed over for hold      %8d" [llength [lsearch -all [dict values $banned] hold_before]]]
  log [format "  SLVT cells                %8d before, %d after, %.3f %% of %d standard cells (cap %d)" \
    $slvt_before $slvt_after [expr {100.0 * $slvt_after / $cells_after}] $cells_after $cap]

  log ""
  log "Timing (ps)                                before      after"
  log [format "  setup WNS at SS                      %9.1f  %9.1f" $setup_before $setup_after]
  log [format "  setup WNS at SS, excluded paths aside %8s  %9s" [slack_text $open_before $target] \
    [slack_text [open_worst [below_target $target $path_count] $exclude] $target]]
  log [format "  hold WNS at SS                       %9.1f  %9.1f" $hold_slow_before $hold_slow_after]
  log [format "  hold WNS at FF                       %9.1f  %9.1f" $hold_fast_before $hold_fast_after]
  log ""
  log "Leakage (uW)                               before      after     change"
  foreach {scene label} {slow SS fast FF} {
    lassign [dict get $leak_before $scene] total_before macro_before
    lassign [dict get $leak_after $scene] total_after macro_after
    log [format "  %s total                             %9.3f  %9.3f  %+9.3f" $label $total_before $total_after \
      [expr {$total_after - $total_before}]]
    log [format "  %s standard cells                    %9.3f  %9.3f  %+9.3f" $label [expr {$total_before - $macro_before}] \
      [expr {$total_after - $macro_after}] [expr {($total_after - $macro_after) - ($total_before - $macro_before)}]]
  }

  # Swapped cells by module and by the group of the path they were
  # swapped for
  log ""
  log "Swapped cells by module (first part of the instance name) and path group"
  set used {}
  foreach {group pattern} $groups {
    lappend used $group
  }
  set table [dict create]
  dict for {name pick} $swapped {
    dict incr table [list [dict get $pick module] [dict get $pick group]]
  }
  set modules [lsort -dictionary -unique [lmap key [dict keys $table] {lindex $key 0}]]
  set header [format "  %-16s" module]
  foreach group $used {
    append header [format " %10s" [lindex [split $group] 0]]
  }
  log "$header     total"
  set column_totals [lrepeat [llength $used] 0]
  foreach module $modules {
    set row [format "  %-16s" $module]
    set total 0
    set index 0
    foreach group $used {
      set count [expr {[dict exists $table [list $module $group]] ? [dict get $table [list $module $group]] : 0}]
      append row [format " %10d" $count]
      incr total $count
      lset column_totals $index [expr {[lindex $column_totals $index] + $count}]
      incr index
    }
    log [format "%s %9d" $row $total]
  }
  set row [format "  %-16s" total]
  foreach count $column_totals {
    append row [format " %10d" $count]
  }
  log [format "%s %9d" $row [dict size $swapped]]
  log "  (groups: [join $used {, }]; a path belongs to the first group that either end matches)"

  # Cells one by one
  set detail [file join $::env(REPORTS_DIR) 4_slvt_swap_cells.rpt]
  set file [open $detail w]
  puts $file "SLVT swaps kept, by round: cell, old and new master, delay on the path and gain proxy (ps),"
  puts $file "slack of the path at SS before the round, hold at the output over SS and FF before and after (ps),"
  puts $file "group and endpoint"
  dict for {name pick} $swapped {
    puts $file [format "%3d  %-48s %-22s -> %-23s %6.1f %6.1f %7.1f %7.1f %7.1f  %-16s %s" \
      [dict get $pick round] $name [dict get $pick old] [dict get $pick new] [dict get $pick delay] \
      [dict get $pick gain] [dict get $pick slack] \
      [expr {[dict get $pick hold_before] eq "" ? "nan" : [dict get $pick hold_before]}] \
      [expr {[dict get $pick hold_after] eq "" ? "nan" : [dict get $pick hold_after]}] \
      [dict get $pick group] [dict get $pick endpoint]]
  }
  puts $file ""
  puts $file "Swapped back for hold or passed over: cell and reason"
  dict for {name reason} $banned {
    puts $file "$reason  $name"
  }
  close $file
  log ""
  log "Cells one by one in $detail"
  log [format "Run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

  set path [file join $::env(REPORTS_DIR) 4_slvt_swap.rpt]
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

slvt::run
