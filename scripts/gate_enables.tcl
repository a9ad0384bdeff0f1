# ======================================================================
# gate_enables.tcl
# Fan-in of every clock-gate enable
# ======================================================================

# The timer passes no arguments to a script, so the inputs come from
# GATES_* environment variables (see tools/checks.mk).

proc fail {message} {
    puts "gate_enables: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set netlist  [setting GATES_NETLIST ""]
set top      [setting GATES_TOP padauk_lora]
set allowed  [setting GATES_ALLOWED [file join [file dirname [info script]] gate_enables_allowed.txt]]
set clocks   [setting GATES_CLOCKS "clk hclk"]
set report   [setting GATES_REPORT build/reports/gate_enables.rpt]
set macros   [setting GATES_MACROS "fakeram7_256x256 fakeram_256x128 fakeram7_128x64"]

foreach {label path} [list netlist $netlist "allowed-gates list" $allowed] {
    if {$path eq "" || ![file readable $path]} {
        fail "no readable $label file ($path)"
    }
}

# ======================================================================
# Allowed gates
# ======================================================================

# One gate a line: instance, the port its enable may reach, reason
set allowed_port   [dict create]
set allowed_reason [dict create]
set number 0
set file [open $allowed]
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> gate port reason]} {
        fail "$allowed line $number is not 'gate port reason': $line"
    }
    dict lappend allowed_port $gate $port
    dict set allowed_reason $gate $reason
}
close $file

# ======================================================================
# Libraries and netlist
# ======================================================================

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {[llength $files] != 1} {
            fail "expected one SS library for $group $vt, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The router links a netlist only against LEF masters
if {[llength [info commands ord::get_db]] > 0} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist not read: $message"
}
if {[catch {link_design $top} message] || [catch {get_cells *}]} {
    fail "netlist $netlist not linked as $top: $message"
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    fail "no clock gate (ICG*) in $netlist"
}

foreach clock $clocks {
    if {[llength [get_ports -quiet $clock]] != 1} {
        fail "clock port $clock is not in $netlist"
    }
}

# ======================================================================
# Fan-in of each enable
# ======================================================================

# Register outputs, macro outputs and tie cells end the walk back
set sources [dict create]
foreach cell [all_registers -cells] {
    dict set sources [get_full_name $cell] register
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    dict set sources [get_full_name $cell] register
}
foreach cell [get_cells -quiet -filter "ref_name =~ TIE*"] {
    dict set sources [get_full_name $cell] constant
}

# Walks back from an input pin, one cell level at a time, and returns
# the nearest register level, the registers and the ports reached
proc trace_fanin {start} {
    set frontier [list $start]
    set seen     [dict create]
    set registers [dict create]
    set ports     [dict create]
    set nearest   ""
    set level     0
    while {[llength $frontier] > 0} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} {
                continue
            }
            foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $port]
                if {![dict exists $ports $name]} {
                    dict set ports $name $level
                }
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $::sources $name]} {
                    if {[dict get $::sources $name] eq "register"} {
                        dict set registers $name $level
                        if {$nearest eq ""} {
                            set nearest $level
                        }
                    }
                    continue
                }
                lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
        set frontier $next
        incr level
    }
    return [list $nearest $registers $ports]
}

set results {}
set problems {}
set ordered [lsort -dictionary -index 0 [lmap cell $gates {list [get_full_name $cell] $cell}]]
foreach entry $ordered {
    lassign $entry gate cell
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
    if {[llength $enable] != 1} {
        fail "clock gate $gate has no ENA pin"
    }
    lassign [trace_fanin $enable] nearest registers ports

    # The timer's own start points must name the same registers and ports
    set timer_registers {}
    set timer_ports {}
    foreach point [get_fanin -to $enable -startpoints_only -flat] {
        if {[get_property $point is_port]} {
            lappend timer_ports [get_full_name $point]
        } else {
            lappend timer_registers [get_full_name [get_cells -of_objects $point]]
        }
    }
    set walked_sources [lsort [concat [dict keys $registers] [dict keys $ports]]]
    set timer_sources  [lsort -unique [concat $timer_registers $timer_ports]]
    if {$timer_sources ne $walked_sources} {
        fail "$gate: the timer's start points ([join $timer_sources {, }]) differ from the walk ([join $walked_sources {, }])"
    }

    set inputs {}
    foreach port [lsort [dict keys $ports]] {
        if {[lsearch -exact $clocks $port] < 0} {
            lappend inputs $port
        }
    }

    set verdict pass
    set reason ""
    if {[llength $inputs] > 0} {
        set permitted [expr {[dict exists $allowed_port $gate] ? [dict get $allowed_port $gate] : {}}]
        set extra {}
        foreach port $inputs {
            if {[lsearch -exact $permitted $port] < 0} {
                lappend extra $port
            }
        }
        if {[llength $extra] > 0} {
            set verdict FAIL
            lappend problems "$gate enable reaches input [join $extra {, }]"
        } else {
            set verdict allowed
            set reason [dict get $allowed_reason $gate]
        }
    }
    lappend results [list $gate $nearest $registers $inputs $verdict $reason $ports]
}

# Every allowed gate must still be in the netlist
dict for {gate ports} $allowed_port {
    if {[lsearch -exact -index 0 $results $gate] < 0} {
        lappend problems "allowed gate $gate is not in the netlist"
    }
}

# ======================================================================
# Report
# ======================================================================

set lines {}
lappend lines "Clock-gate enables of $top"
lappend lines "netlist      $netlist"
lappend lines "allowed      $allowed"
lappend lines "clock ports  $clocks (not counted)"
lappend lines "levels       cells from the nearest register output to ENA, buffers included"
lappend lines ""
lappend lines [format "%-44s %6s %9s  %-8s  %s" Gate Levels Registers Verdict "Inputs reached"]
foreach result $results {
    lassign $result gate nearest registers inputs verdict
    set shown [expr {$nearest eq "" ? "-" : $nearest}]
    lappend lines [format "%-44s %6s %9d  %-8s  %s" $gate $shown [dict size $registers] $verdict \
        [expr {[llength $inputs] ? [join $inputs {, }] : "-"}]]
}
lappend lines ""
lappend lines [format "%-60s %6s" "Start points" Levels]
foreach result $results {
    lassign $result gate nearest registers inputs verdict reason ports
    lappend lines "  $gate"
    foreach name [lsort -dictionary [dict keys $registers]] {
        lappend lines [format "    %-56s %3d" $name [dict get $registers $name]]
    }
    foreach port $inputs {
        lappend lines [format "    %-56s %3d  input" $port [dict get $ports $port]]
    }
    if {$reason ne ""} {
        lappend lines "    allowed: $reason"
    }
}
lappend lines ""
foreach problem $problems {
    lappend lines "FAIL $problem"
}
set allowed_count [llength [lsearch -all -index 4 $results allowed]]
if {[llength $problems] == 0} {
    lappend lines "PASS [llength $results] clock gates, $allowed_count allowed to reach an input"
} else {
    lappend lines "FAIL [llength $problems] of [llength $results] clock gates or allowed entries"
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

if {[llength $problems] > 0} {
    exit 1
}
