set out $::env(HANDOFF_OUT)
set start [clock seconds]

read_db $::env(HANDOFF_DATABASE)

# PHYSICAL CELLS
# Fillers, decaps and taps have no signal pin and are left out of the logical netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# NETLISTS
# The physical netlist keeps every cell and the supply connections, for LVS.
file mkdir $out/netlist
write_verilog -remove_cells $physical $out/netlist/mgt.v
write_verilog -include_pwr_gnd $out/netlist/mgt_physical.v

set instances [llength [[ord::get_db_block] getInsts]]
puts "HANDOFF netlist: $instances instances, [llength $physical] physical-only masters left out of mgt.v, [expr {[clock seconds] - $start}] s"
