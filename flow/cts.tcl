# ======================================================================
# cts.tcl
# SRAM clock pins held off the register tree
# ======================================================================

# The tree builder gives macros a tree of their own that arrives far
# ahead of the registers. The SRAM clock pins are taken off the clock
# here, and post_cts.tcl feeds them from the register tree at the
# advance that SRAM hold needs.
set block [ord::get_db_block]

set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    utl::error FLW 951 "SRAM [$inst getName] is not clocked from the port clk."
  }
  lappend ::sram_clocks [$inst getName]
  $pin disconnect
}
puts "SRAM clocks  [llength $::sram_clocks] pins held off the tree"
