# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree routes on M5 and up.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on one macro tree of their own. They
# are taken off the clock net here, and the post-tree hook gives each an early tap.
set ::sram_clock_nets {}
# Macros in the order of their names, as every list that the flow's hooks edit.
foreach entry [lsort -index 0 [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 730 "Took [dict size $::sram_clock_nets] SRAM clock pins off the clock net."
