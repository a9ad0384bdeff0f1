# ======================================================================
# clock_report.tcl
# Slack, clock arrival and SRAM hold reports
# ======================================================================

# Clock arrival at a pin, midway between early and late, for the rising
# edge of its clock (ps). Empty where no clock arrives.
proc clock_arrival {pin scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 3 $pin
  set text [utl::redirectStringEnd]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc worst_slack {side scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $scene \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc total_negative_slack {side scene} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [$end slack] * 1e12}]
  }
  return $total
}

# ======================================================================
# Slack
# ======================================================================

# Setup counts at SS, hold at SS and FF
proc report_stage_slack {stage} {
  set lines {}
  foreach {scene side} {slow max slow min fast min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-6s %-5s  WNS %9.1f ps  TNS %11.1f ps" $name $scene \
      [worst_slack $side $scene] [total_negative_slack $side $scene]]
  }
  set path [file join $::env(REPORTS_DIR) ${stage}_slack.rpt]
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# ======================================================================
# Clock arrival
# ======================================================================

# Registers of each clock with their arrival in each corner, macros and
# clock gates aside
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach scene {slow fast} {
      set found [clock_arrival $pin $scene]
      if {$found ne ""} {
        lassign $found clock time
        dict set arrivals $clock $scene [get_full_name $pin] $time
      }
    }
  }
  return $arrivals
}

# Port registers are those that ports reach or that drive ports, with
# the clock ports, scan_en and the asynchronous rst_n left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk hclk scan_en rst_n}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {$name ne ""} {
      dict set registers $name 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $registers]
}

proc mean_arrival {arrivals clock scene} {
  set times [dict values [dict get $arrivals $clock $scene]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers behind each clock gate, through the buffers of its tree
proc gated_registers {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    set pins  {}
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        } else {
          lappend pins [get_full_name [sta::db_to_sta_pin $iterm]]
        }
      }
    }
    dict set gates [string map {\\ {}} [$inst getName]] $pins
  }
  return $gates
}

proc offset_range {pins names mean} {
  set offsets {}
  foreach name $names {
    if {[dict exists $pins $name]} {
      lappend offsets [expr {[dict get $pins $name] - $mean}]
    }
  }
  if {[llength $offsets] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  return [list [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
}

# Each clock's mean arrival and spread, and how far the port registers
# and the registers behind each clock gate lie from that mean
proc report_clock_arrival {stage} {
  set arrivals [register_arrivals]
  set ports    [lmap register [port_registers] {string cat $register /CLK}]
  set gates    [gated_registers]

  set lines {}
  lappend lines [format "%-5s %-5s %6s %7s %7s %7s %7s %6s %7s %7s" \
    clock corner sinks mean min max spread ports low high]
  dict for {clock scenes} $arrivals {
    dict for {scene pins} $scenes {
      set times [dict values $pins]
      set mean  [mean_arrival $arrivals $clock $scene]
      set min   [tcl::mathfunc::min {*}$times]
      set max   [tcl::mathfunc::max {*}$times]
      lassign [offset_range $pins $ports $mean] count low average high
      lappend lines [format "%-5s %-5s %6d %7.1f %7.1f %7.1f %7.1f %6d %7.1f %7.1f" \
        $clock $scene [llength $times] $mean $min $max [expr {$max - $min}] $count $low $high]
    }
  }

  lappend lines "" [format "%-44s %-5s %6s %7s %7s %7s" gate corner sinks low mean high]
  dict for {gate names} $gates {
    foreach scene {slow fast} {
      dict for {clock scenes} $arrivals {
        set pins [dict get $scenes $scene]
        lassign [offset_range $pins $names [mean_arrival $arrivals $clock $scene]] \
          count low average high
        if {$count > 0} {
          lappend lines [format "%-44s %-5s %6d %7.1f %7.1f %7.1f" \
            $gate $scene $count $low $average $high]
        }
      }
    }
  }

  set path [file join $::env(REPORTS_DIR) ${stage}_clock_arrival.rpt]
  set file [open $path w]
  puts $file "Clock arrival midway between early and late (ps). Low, mean and high of"
  puts $file "the port registers and of each gate's registers count from the clock's mean."
  puts $file [join $lines \n]
  close $file
  puts [join [lrange $lines 0 [expr {[dict size $arrivals] * 2}]] \n]
}

# ======================================================================
# SRAM hold
# ======================================================================

# Hold slack at FF on every SRAM input pin, and each SRAM's clock
# against the mean of its clock's registers
proc report_sram_hold {stage} {
  set arrivals  [register_arrivals]
  set mean_fast [mean_arrival $arrivals clk fast]
  set mean_slow [mean_arrival $arrivals clk slow]
  set summary {}
  set detail  {}
  lappend summary [format "%-44s %8s %8s %9s %6s %6s" \
    sram advance_ff advance_ss worst_hold pins failing]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name  [$inst getName]
    set clock [get_pins $name/clk]
    set fast  [lindex [clock_arrival $clock fast] 1]
    set slow  [lindex [clock_arrival $clock slow] 1]
    set pins  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set pins  [lsearch -all -inline -not -exact $pins $clock]
    set worst ""
    set failing 0
    set timed 0
    foreach end [find_timing_paths -path_delay min -scenes fast -to $pins \
                   -group_path_count [llength $pins] -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      lappend detail [format "%8.1f  %s" $slack [get_full_name [$end pin]]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { incr failing }
      incr timed
    }
    if {$worst eq ""} {
      set worst nan
    }
    lappend summary [format "%-44s %8.1f %8.1f %9.1f %6d %6d" $name \
      [expr {$mean_fast - $fast}] [expr {$mean_slow - $slow}] $worst $timed $failing]
  }
  set path [file join $::env(REPORTS_DIR) ${stage}_sram_hold.rpt]
  set file [open $path w]
  puts $file "SRAM clock advance on the mean register arrival (ps), and hold slack at FF."
  puts $file [join $summary \n]
  puts $file ""
  puts $file [join [lsort -real -index 0 $detail] \n]
  close $file
  puts [join $summary \n]
}
