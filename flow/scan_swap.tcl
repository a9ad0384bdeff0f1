# ======================================================================
# scan_swap.tcl
# Swap every DFFHQN flop for an SDFH scan flop
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ======================================================================
# Flops
# ======================================================================

# scan_replace crashes on this kit, so each flop is rebuilt from the
# database. D, CLK and QN keep their nets, SE goes to scan_en, and SI
# stays open until the chains are stitched.
set swapped   0
set by_master [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }

  # Same drive as the flop had, and SDFHx4, which DFFHQN lacks, for
  # a large fanout
  set output [[$inst findITerm QN] getNet]
  set fanout 0
  if {$output ne "NULL"} {
    set fanout [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
  }
  set size [expr {$fanout > 16 ? 4 : $drive}]

  set scan_name   SDFHx${size}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan master $scan_name for [$inst getName]."
  }

  set name      [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  incr swapped
  dict incr by_master "$master_name -> $scan_name"
}

foreach {swap count} $by_master {
  puts [format "Scan swap  %-45s %6d" $swap $count]
}
puts "Scan swap  $swapped flops"

# ======================================================================
# Clock gates
# ======================================================================

# Gated registers shift only while their gate is open, so every ICG
# test enable goes to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
  }
}
puts "Scan swap  $gates clock gate test enables moved to scan_en"

# ======================================================================
# Registers left out
# ======================================================================

set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend left_out "[$inst getName] ([$master getName])"
  }
}
if {[llength $left_out] > 0} {
  utl::error FLW 922 "Registers without a scan twin: [join [lrange $left_out 0 9] {, }]"
}
