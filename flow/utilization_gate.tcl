# ======================================================================
# utilization_gate.tcl
# Stop a stage whose repair fills the core past the band
# ======================================================================

# Counted as the utilization check counts it: standard cells and macros
# over the core, without taps, fill and decap
set ::utilization_limit 53.0

proc core_utilization {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[string match TAPCELL_* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set area [expr {double([$core dx]) * [$core dy]}]
  return [expr {100.0 * $used / $area}]
}

proc utilization_gate {stage} {
  set figure [core_utilization]
  puts [format "Utilization  %s %.2f %% (limit %.1f %%)" $stage $figure $::utilization_limit]
  if {$figure > $::utilization_limit} {
    error [format "%s: utilization %.2f %% is above %.1f %%" $stage $figure $::utilization_limit]
  }
}
