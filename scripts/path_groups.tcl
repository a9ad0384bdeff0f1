# ======================================================================
# path_groups.tcl
# Failing setup paths by group, SS corner
# ======================================================================

# The timer passes no arguments to a script, so the inputs come from
# GROUPS_* environment variables (see tools/checks.mk).

proc fail {message} {
    puts "path_groups: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform   [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set design     [setting GROUPS_DESIGN ""]
set sdc        [setting GROUPS_SDC ""]
set propagated [setting GROUPS_PROPAGATED 0]
set parasitics [setting GROUPS_PARASITICS placement]
set below      [setting GROUPS_BELOW 0.0]
set report     [setting GROUPS_REPORT build/reports/path_groups.rpt]
set macros     [setting GROUPS_MACROS "fakeram7_256x256 fakeram_256x128 fakeram7_128x64"]

foreach {label path} [list database $design constraints $sdc] {
    if {$path eq "" || ![file readable $path]} {
        fail "no readable $label file ($path)"
    }
}

# ======================================================================
# Libraries, SS corner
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
if {[sta::unit_scale time] != 1e-12} {
    fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# ======================================================================
# Layout, constraints and parasitics
# ======================================================================

read_db $design
set ::clock_tree_built $propagated
read_sdc $sdc
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
estimate_parasitics -$parasitics

# ======================================================================
# Groups
# ======================================================================

# A path belongs to the first group that its ends match
set groups {
    "base ports"        {^(base_|res_)}
    "weight ports"      {^wt_}
    "activation ports"  {^act_}
    "SRAM access"       {SRAM}
    "column stages"     {^columns\[}
    "control"           {.}
}

proc end_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set instance [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $instance ref_name]]} {
        return SRAM
    }
    return [get_full_name $instance]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $below -sort_by_slack]

set worst   [dict create]
set count   [dict create]
set example [dict create]
foreach path $paths {
    set start [end_name [get_property $path startpoint]]
    set end   [end_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach {group pattern} $groups {
        if {[regexp $pattern $start] || [regexp $pattern $end]} {
            dict incr count $group
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
                dict set example $group "$start -> $end"
            }
            break
        }
    }
}

# ======================================================================
# Report
# ======================================================================

set out [open $report w]
puts $out "Setup ends below [format %.1f $below] ps at SS, by group"
puts $out "Database     $design"
puts $out "Constraints  $sdc"
puts $out "Parasitics   estimated from $parasitics, clocks [expr {$propagated ? {propagated} : {ideal}}]"
puts $out ""
puts $out [format "%-18s %6s %9s  %s" Group Ends "Worst ps" "Worst path"]
foreach {group pattern} $groups {
    if {[dict exists $count $group]} {
        puts $out [format "%-18s %6d %9.1f  %s" $group [dict get $count $group] \
            [dict get $worst $group] [dict get $example $group]]
    } else {
        puts $out [format "%-18s %6d %9s" $group 0 -]
    }
}
puts $out ""
if {[llength $paths] > 0} {
    puts $out [format "Total %d ends, worst setup slack %.1f ps" [llength $paths] [get_property [lindex $paths 0] slack]]
} else {
    puts $out "Total 0 ends"
}
close $out
puts [read [open $report]]
