# ======================================================================
# eco_busy_revision.tcl
# BUSY and REVISION of release 1.3 on spare cells
# ======================================================================

# Sourced by the metal-only ECO stage (eco_metal.tcl) on release 1.2's
# routed block. Every net is found from the RTL's register and port
# names, and every gate is the free spare cell nearest to the pins that it
# joins. No cell is added, removed, moved or resized.

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set block   $::block

# ======================================================================
# Queries
# ======================================================================

# Registers by their RTL names: synthesis appends a $ suffix, and the
# database escapes brackets
proc rtl_name {inst} {
  return [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
}

set ::busy_registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    dict set ::busy_registers [rtl_name $inst] $inst
  }
}

proc register {name} {
  if {![dict exists $::busy_registers $name]} {
    error "ECO: no register $name in the database"
  }
  return [dict get $::busy_registers $name]
}

# The flops hold the RTL's value, so QN carries its complement
proc register_complement {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: register $name drives no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers and ports at the start of a net's fan-in
proc fanin_sources {net {depth 12}} {
  set sources [dict create]
  set driver [driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      dict set sources [$bterm getName] 1
    }
    return $sources
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] || $depth == 0} {
    dict set sources [rtl_name $inst] 1
    return $sources
  }
  foreach input [input_nets $inst] {
    set sources [dict merge $sources [fanin_sources $input [expr {$depth - 1}]]]
  }
  return $sources
}

proc sources_match {sources pattern} {
  foreach name [dict keys $sources] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Gates of a register's D cone, to a depth
proc cone_gates {net depth} {
  set gates {}
  set driver [driver $net]
  if {$driver eq "NULL" || $depth == 0} {
    return $gates
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return $gates
  }
  lappend gates $inst
  foreach input [input_nets $inst] {
    lappend gates {*}[cone_gates $input [expr {$depth - 1}]]
  }
  return [lsort -unique $gates]
}

# ----------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------

# In-progress terms, each the complement of its register
set request_valid_n [register_complement scheduler.wt_req_valid]
set position_n      [lmap bit {0 1 2} {register_complement "scheduler.request_position\[$bit\]"}]
set active_n        [register_complement scheduler.segment_active]
set draining_n      [register_complement base.draining]

# Address register of the data phase
set address_n [lmap bit {0 1 2 3 4 5 6 7 8 9} {register_complement "registers.data_address\[$bit\]"}]

# The snapshot enable: of the nets into the ACTIVE holding registers' D
# gates, the buffered enable and its inverted copy that most of them share
set counts [dict create]
foreach bit {0 1 2 3 4 5 6} {
  set d_net [[[register "registers.active_hold\[$bit\]"] findITerm D] getNet]
  foreach name [lsort -unique [lmap net [input_nets [[driver $d_net] getInst]] {$net getName}]] {
    dict incr counts $name
  }
}
set shared {}
dict for {name count} $counts {
  if {$count >= 4} {
    lappend shared $name
  }
}
set take ""
set take_n ""
foreach name $shared {
  set net    [$block findNet $name]
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set master [[[$source getInst] getMaster] getName]
  set input  [lindex [input_nets [$source getInst]] 0]
  if {[string match BUF* $master]} {
    set take $net
    set take_source [$input getName]
  } elseif {[string match INV* $master]} {
    set take_n $net
    set take_n_source [$input getName]
  }
}
if {$take eq "" || $take_n eq "" || $take_source ne $take_n_source} {
  error "ECO: the holding registers share no buffered enable and inverted enable ($shared)"
}

# Bit 16 of the snapshot data register: its D net, and the complement of
# the word load, found where each select joins its address decode in an
# OR gate
set snapshot_register [register "registers.snapshot_data\[16\]"]
set snapshot_d        [[$snapshot_register findITerm D] getNet]
set load_n_names {}
foreach gate [cone_gates $snapshot_d 6] {
  if {![string match OR2* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [input_nets $gate] first second
  foreach {decode other} [list $first $second $second $first] {
    set decode_sources [fanin_sources $decode]
    set other_sources  [fanin_sources $other]
    if {[sources_match $decode_sources "registers.data_address*"]
        && ![sources_match $decode_sources "registers.snapshot_wait"]
        && [sources_match $other_sources "registers.snapshot_wait"]
        && ![sources_match $other_sources "registers.data_address*"]} {
      lappend load_n_names [$other getName]
    }
  }
}
set load_n_names [lsort -unique $load_n_names]
if {[llength $load_n_names] != 1} {
  error "ECO: the word load of registers.snapshot_data\[16\] is not one net ($load_n_names)"
}
set load_n [$block findNet [lindex $load_n_names 0]]

# Read data bit 8 ahead of its port buffer
set port_net    [[$block findBTerm "ahb_hrdata\[8\]"] getNet]
set port_buffer [[driver $port_net] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "ECO: ahb_hrdata\[8\] is not driven by a buffer"
}
set read_data_8 [[$port_buffer findITerm A] getNet]

# ======================================================================
# Spare cells
# ======================================================================

# Free spare gates by kind: every input on its cluster's tie nets and no
# output net. Flops are free while D is tied.
set ::spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+?)(_\d)?$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind in {tie_high tie_low}} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && $kind ne "flop" && $net ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend ::spares $kind $inst
  }
}

# Each function with the spare kinds that make it, preferred first: each
# pin takes an input by its index, or the cluster's own tie (HI, LO)
set ::kinds {
  nand2 {nand {A 0 B 1} oai22 {A1 0 A2 LO B1 1 B2 LO} aoi22 {A1 0 A2 1 B1 LO B2 LO}}
  nor2  {nor {A 0 B 1} oai22 {A1 0 A2 1 B1 HI B2 HI} aoi22 {A1 0 A2 HI B1 1 B2 HI}}
  inv   {inv {A 0} select {A 0} xor {A 0 B HI}}
  and2  {mux {A1 0 A2 1 B1 LO B2 LO}}
  or2   {mux {A1 0 A2 HI B1 1 B2 HI}}
  ao21  {mux {A1 0 A2 HI B1 1 B2 2}}
  aoi22 {aoi22 {A1 0 A2 1 B1 2 B2 3}}
  buf   {buf {A 0}}
  flop  {flop {D 0}}
}

# A substitute kind is taken only where it lies this much nearer
set ::substitute_um 5.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc anchor {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lassign $item x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place of a net for the choice: its driver, else its first pin
proc net_place {net} {
  set source [driver $net]
  if {$source ne "NULL"} {
    return [center [$source getInst]]
  }
  return [center [[lindex [$net getITerms] 0] getInst]]
}

set ::mapping {}
set ::new_nets {}

# Spare cells and their tie nets are dont_touch: the mark is lifted for
# the edit and set again
proc connect {iterm net} {
  set inst [$iterm getInst]
  set marked {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch true
  }
}

# Takes the spare nearest to the anchor for a function, connects its
# inputs and gives its output a new net named after the role
proc spare_gate {role function inputs places} {
  set target [anchor $places]
  set best ""
  foreach {kind pins} [dict get $::kinds $function] {
    set penalty [expr {$kind eq [lindex [dict get $::kinds $function] 0] ? 0.0 : $::substitute_um}]
    foreach inst [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}] {
      set cost [expr {[distance [center $inst] $target] + $penalty}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $kind $pins]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare for $role ($function)"
  }
  lassign $best cost inst kind pins
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $inst]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster

  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    if {$value eq "HI"} {
      set net [$::block findNet spare_${cluster}_high]
    } elseif {$value eq "LO"} {
      set net [$::block findNet spare_${cluster}_low]
    } else {
      set net [lindex $inputs $value]
    }
    if {[$iterm getNet] ne $net} {
      connect $iterm $net
    }
  }

  if {$function eq "flop"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [odb::dbNet_create $::block eco_$role]
    $output setSigType SIGNAL
    connect [$inst findITerm Y] $output
    lappend ::new_nets [$output getName]
  }
  lassign [center $inst] x y
  lappend ::mapping [format "%-16s %-6s %-18s %-26s %8.3f %8.3f %7.1f" \
    $role $function [$inst getName] [[$inst getMaster] getName] $x $y [distance [center $inst] $target]]
  set ::spare_place($role) [center $inst]
  return $output
}

proc place_of {role} {
  return $::spare_place($role)
}

# ======================================================================
# In-progress term near its registers
# ======================================================================

# term = wt_req_valid | request_position != 0 | segment_active | draining,
# built from the registers' complements
lassign $position_n position_0_n position_1_n position_2_n
set request_0 [spare_gate request_0 nand2 [list $request_valid_n $position_0_n] \
                [list [net_place $request_valid_n] [net_place $position_0_n]]]
set request_1 [spare_gate request_1 nand2 [list $position_1_n $position_2_n] \
                [list [net_place $position_1_n] [net_place $position_2_n]]]
set request_idle [spare_gate request_idle nor2 [list $request_0 $request_1] \
                   [list [place_of request_0] [place_of request_1]]]
set scheduler_idle [spare_gate scheduler_idle and2 [list $request_idle $active_n] \
                     [list [place_of request_idle] [net_place $active_n]]]
set busy_term [spare_gate busy_term nand2 [list $scheduler_idle $draining_n] \
                [list [place_of scheduler_idle] [net_place $draining_n]]]

# ======================================================================
# BUSY register beside the snapshot registers
# ======================================================================

# The spare flop has QN alone, so it holds through an AOI22 that loads the
# complement of the term on the snapshot and keeps it otherwise; QN is
# BUSY. An AO22 loop on QN would toggle on every edge.
set hold_places [list [net_place $take] [net_place $take_n] [center $snapshot_register]]
set busy_d_place [anchor $hold_places]

# Repeaters along the long net: the spare buffers that make the longest
# of the hops from the term to the hold gate shortest, hops measured
# between cell centres
set repeater_count [expr {[info exists ::env(ECO_REPEATERS)] ? $::env(ECO_REPEATERS) : 2}]
set buffers [dict get $::spares buf]
set start   [place_of busy_term]
set best ""
if {$repeater_count == 1} {
  foreach first $buffers {
    set hops [list [distance $start [center $first]] [distance [center $first] $busy_d_place]]
    set cost [list [tcl::mathfunc::max {*}$hops] [tcl::mathop::+ {*}$hops]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] - 1e-6 ||
        (abs([lindex $cost 0] - [lindex $best 0 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost [list $first]]
    }
  }
} else {
  foreach first $buffers {
    foreach second $buffers {
      if {$first eq $second} {
        continue
      }
      set hops [list [distance $start [center $first]] [distance [center $first] [center $second]] \
                  [distance [center $second] $busy_d_place]]
      set cost [list [tcl::mathfunc::max {*}$hops] [tcl::mathop::+ {*}$hops]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] - 1e-6 ||
          (abs([lindex $cost 0] - [lindex $best 0 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 0 1])} {
        set best [list $cost [list $first $second]]
      }
    }
  }
}
set repeated $busy_term
set index 0
foreach buffer [lindex $best 1] {
  incr index
  # Only the chosen buffer is left free for this call
  set others [lsearch -all -inline -not -exact [dict get $::spares buf] $buffer]
  dict set ::spares buf [list $buffer]
  set repeated [spare_gate busy_repeat_$index buf [list $repeated] [list [center $buffer]]]
  dict set ::spares buf $others
}

# B2 takes BUSY once the flop is chosen beside the gate
set busy_next [spare_gate busy_next aoi22 [list $take $repeated $take_n $take] $hold_places]
set busy [spare_gate busy flop [list $busy_next] [list [place_of busy_next]]]
set busy_inst [[driver $busy] getInst]
connect [[[driver $busy_next] getInst] findITerm B2] $busy

# ======================================================================
# Address decodes
# ======================================================================

# Addresses 0x002 (STATUS) and 0x008 (ACTIVE) share a zero detect of bits
# 0, 2 and 4 to 9, from the complements that the address flops give
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set pairs {}
foreach {role first second} [list zero_02 $a0 $a2 zero_45 $a4 $a5 zero_67 $a6 $a7 zero_89 $a8 $a9] {
  lappend pairs [spare_gate $role nand2 [list $first $second] [list [net_place $first] [net_place $second]]]
}
lassign $pairs zero_02 zero_45 zero_67 zero_89
set zero_low  [spare_gate zero_low nor2 [list $zero_02 $zero_45] [list [place_of zero_02] [place_of zero_45]]]
set zero_high [spare_gate zero_high nor2 [list $zero_67 $zero_89] [list [place_of zero_67] [place_of zero_89]]]
set nonzero   [spare_gate nonzero nand2 [list $zero_low $zero_high] [list [place_of zero_low] [place_of zero_high]]]

set address_1 [spare_gate address_1 inv [list $a1] [list [net_place $a1]]]
set address_3 [spare_gate address_3 inv [list $a3] [list [net_place $a3]]]
set status_miss [spare_gate status_miss nand2 [list $a3 $address_1] [list [net_place $a3] [place_of address_1]]]
set active_miss [spare_gate active_miss nand2 [list $address_3 $a1] [list [place_of address_3] [net_place $a1]]]
set status_select [spare_gate status_select nor2 [list $nonzero $status_miss] \
                    [list [place_of nonzero] [place_of status_miss]]]
set active_select [spare_gate active_select nor2 [list $nonzero $active_miss] \
                    [list [place_of nonzero] [place_of active_miss]]]

# ======================================================================
# Joins
# ======================================================================

# REVISION 0x01 sets read data bit 8 at STATUS, ahead of the port buffer
set read_data_8_new [spare_gate read_data_8 or2 [list $read_data_8 $status_select] \
                      [list [net_place $read_data_8] [center $port_buffer] [place_of status_select]]]
connect [$port_buffer findITerm A] $read_data_8_new

# BUSY joins bit 16 of the snapshot word where the word is loaded
set busy_active [spare_gate busy_active and2 [list $active_select $busy] \
                  [list [place_of active_select] [center $busy_inst]]]
set load [spare_gate load inv [list $load_n] [list [net_place $load_n]]]
set snapshot_d_new [spare_gate snapshot_16 ao21 [list $snapshot_d $busy_active $load] \
                     [list [net_place $snapshot_d] [center $snapshot_register] [place_of busy_active]]]
connect [$snapshot_register findITerm D] $snapshot_d_new
