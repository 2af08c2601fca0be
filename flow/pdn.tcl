# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, and straps on M9 that reach them by via stacks,
# so that signals keep M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
# One cut a level keeps each stack to a single track on M3 to M7.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# MACRO GRID
# Each SRAM has its supply on horizontal M4 straps, reached from the M9 straps above it.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen

# M8 MESH
# M8 runs along the rails, so a strap there would shadow the rails of the other net
# from their stacks. Each M8 strap is narrow and centred on a rail of its own net,
# VDD on odd and VSS on even multiples of 0.27 um above the core edge. pdngen repairs
# channels under such straps and fails, so we draw them here and let pdngen add only
# the vias to M9.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half_width [expr {round(0.16 * $dbu)}]
set rail_pitch [expr {round(0.27 * $dbu)}]
set strap_pitch [expr {round(3.24 * $dbu)}]

# The stacks from M9 down to the macros' M4 straps already stand when the M8 straps
# are drawn, and an M8 strap of the other net across a macro shorted them. The
# straps therefore stop 1 um beside each macro, where the macro grid's halo ends.
set keep_out [expr {round(1.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                              [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]

foreach net_name {VDD VSS} first_rail {3 8} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set y [expr {[$core yMin] + $first_rail * $rail_pitch}]
  while {$y + $half_width <= [$core yMax]} {
    set bottom [expr {$y - $half_width}]
    set top [expr {$y + $half_width}]
    set x [$core xMin]
    foreach box $macro_boxes {
      lassign $box left low right high
      if {$low >= $top || $high <= $bottom || $right <= $x} {
        continue
      }
      if {$left > $x} {
        odb::dbSBox_create $swire $m8 $x $bottom $left $top STRIPE
      }
      set x $right
    }
    if {$x < [$core xMax]} {
      odb::dbSBox_create $swire $m8 $x $bottom [$core xMax] $top STRIPE
    }
    incr y $strap_pitch
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
# The default V8 arrays break the deck's via spacing between M8 and M9 straps.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
