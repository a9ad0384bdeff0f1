# ======================================================================
# stage_slack.tcl
# Worst setup slack by pipeline stage
# ======================================================================

# The timer passes no arguments to a script, so the inputs come from
# STAGE_* environment variables (see tools/checks.mk).

proc fail {message} {
    puts "stage_slack: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform    [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set design      [setting STAGE_DESIGN ""]
set sdc         [setting STAGE_SDC constraints/func.sdc]
set spef        [setting STAGE_SPEF ""]
set propagated  [setting STAGE_PROPAGATED 0]
set report      [setting STAGE_REPORT build/reports/stage_slack.rpt]
set macros      [setting STAGE_MACROS "fakeram7_256x256 fakeram_256x128 fakeram7_128x64"]

foreach {label path} [list design $design constraints $sdc] {
    if {$path eq "" || ![file readable $path]} {
        fail "no readable $label file ($path)"
    }
}
if {$spef ne "" && ![file readable $spef]} {
    fail "SPEF $spef is not readable"
}

# ======================================================================
# Libraries, SS corner
# ======================================================================

# Cell libraries first, because the first one read sets the time unit (ps)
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
if {[sta::unit_scale time] != 1e-12} {
    fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# ======================================================================
# Layout
# ======================================================================

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
}

# ======================================================================
# Constraints and parasitics
# ======================================================================

set ::clock_tree_built $propagated
read_sdc $sdc

if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given)"
}

# ======================================================================
# Worst slack of each stage
# ======================================================================

set first_stage 2
set last_stage  12
set balance_ps  65.0

# A register's stage is the number that ends its name, once the bit
# indices and the synthesis suffix ($_DFF..., _reg) are taken off
set register_stage [dict create]
set register_slack [dict create]
set open_pin [dict create]
set other_registers 0

foreach pin [all_registers -edge_triggered -data_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set name [regsub {\$.*$} $instance ""]
    set name [regsub {_reg$} $name ""]
    while {[regsub {\[[^\[\]]*\]$} $name "" name]} {}
    set name [lindex [split $name "./"] end]
    if {![regexp {_([0-9]+)$} $name -> number]} {
        incr other_registers
        continue
    }
    set stage [scan $number %d]
    if {$stage < $first_stage || $stage > $last_stage} {
        incr other_registers
        continue
    }
    dict set register_stage $instance $stage

    # Unconstrained pins (a scan enable under case analysis) give no slack
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict set open_pin $instance $pin
        }
        continue
    }
    if {![dict exists $register_slack $instance] || $slack < [dict get $register_slack $instance]} {
        dict set register_slack $instance $slack
    }
}

# A register whose D is tied off has no path and counts as constant
set count          [dict create]
set open_count     [dict create]
set constant_count [dict create]
set worst          [dict create]
set worst_name     [dict create]
dict for {instance stage} $register_stage {
    dict incr count $stage
    if {![dict exists $register_slack $instance]} {
        set tied 0
        if {[dict exists $open_pin $instance]} {
            set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [dict get $open_pin $instance]] -filter "direction == output"]
            foreach driver $drivers {
                if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            dict incr constant_count $stage
        } else {
            dict incr open_count $stage
        }
        continue
    }
    set slack [dict get $register_slack $instance]
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
        dict set worst_name $stage $instance
    }
}

# ======================================================================
# Report
# ======================================================================

set problems {}
set lines {}
lappend lines "Stage slack of [[ord::get_db_block] getName]"
lappend lines "design       $design"
lappend lines "constraints  $sdc"
set clock_kinds {}
foreach clock [all_clocks] {
    lappend clock_kinds "[get_name $clock] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]"
}
lappend lines "corner       SS libraries"
lappend lines "clocks       [join $clock_kinds {, }]"
lappend lines "parasitics   $parasitics"
lappend lines "not timed    hold, the FF corner and the shift mode"
lappend lines "registers    [dict size $register_stage] in stages $first_stage to $last_stage, $other_registers others not counted"
lappend lines ""

set floor ""
set floor_stage ""
dict for {stage slack} $worst {
    if {$floor eq "" || $slack < $floor} {
        set floor $slack
        set floor_stage $stage
    }
}

lappend lines [format "%-5s  %9s  %8s  %16s  %16s  %s" Stage Endpoints Constant "Worst slack (ps)" "Above worst (ps)" "Worst endpoint"]
for {set stage $first_stage} {$stage <= $last_stage} {incr stage} {
    set registers [expr {[dict exists $count $stage] ? [dict get $count $stage] : 0}]
    if {$registers == 0} {
        lappend lines [format "%-5d  %9d  %8s  %16s  %16s  %s" $stage 0 - - - "no register"]
        lappend problems "stage $stage has no endpoints"
        continue
    }
    set constant [expr {[dict exists $constant_count $stage] ? [dict get $constant_count $stage] : 0}]
    if {[dict exists $open_count $stage]} {
        lappend problems "stage $stage has [dict get $open_count $stage] unconstrained registers"
    }
    if {![dict exists $worst $stage]} {
        lappend lines [format "%-5d  %9d  %8d  %16s  %16s  %s" $stage $registers $constant - - "no timed path"]
        lappend problems "stage $stage has no timed path"
        continue
    }
    set slack [dict get $worst $stage]
    set above [expr {$slack - $floor}]
    lappend lines [format "%-5d  %9d  %8d  %16.1f  %16.1f  %s" $stage $registers $constant $slack $above [dict get $worst_name $stage]]
    if {$above > $balance_ps} {
        lappend problems [format "stage %d lies %.1f ps above the worst stage %d (limit %.0f ps)" $stage $above $floor_stage $balance_ps]
    }
}

lappend lines ""
if {[llength $problems] == 0} {
    lappend lines [format "PASS every stage within %.0f ps of stage %d (%.1f ps)" $balance_ps $floor_stage $floor]
} else {
    foreach problem $problems {
        lappend lines "FAIL $problem"
    }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "stage_slack: report written to $report"

if {[llength $problems] > 0} {
    exit 1
}
