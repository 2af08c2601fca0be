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

# MACRO STACKS UNDER THE M8 STRAPS
# The M8 straps below run across the macros too, so each macro stack is checked
# against them by the extent of its own M8 shapes. A stack whose M8 comes within
# the M8 spacing of a strap of the other net is taken out. One that lies wholly
# inside a strap of its own net keeps its M8 landing but loses its single V8 cut,
# so that pdngen puts a full via array at that crossing of M8 and M9. One that
# only grazes a strap of its own net would leave a notch, and is taken out too.
# Every stack that stays lands only on straps of its own net.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half_width [expr {round(0.16 * $dbu)}]
set rail_pitch [expr {round(0.27 * $dbu)}]
set strap_pitch [expr {round(3.24 * $dbu)}]
set m8_spacing [expr {round(0.04 * $dbu)}]
set first_rail {VDD 3 VSS 8}
set other_net {VDD VSS VSS VDD}
set small [expr {round(0.2 * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}

# The nearest M8 strap of a net to a height, as its lower and upper edge
proc nearest_strap {first pitch half_width y} {
  set centre [expr {$first + round(double($y - $first) / $pitch) * $pitch}]
  return [list [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
}
set first_strap [dict create]
foreach net_name {VDD VSS} {
  dict set first_strap $net_name [expr {[$core yMin] + [dict get $first_rail $net_name] * $rail_pitch}]
}

set removed 0
set inside 0
set clear 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks [dict create]
    foreach box [$swire getWires] {
      # pdngen pads a stack with small patches on M5 to M8, centred on its vias.
      if {![$box isVia] && ([$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni {M5 M6 M7 M8}
          || [$box getDX] > $small || [$box getDY] > $small)} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $macro_boxes {
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
          dict lappend stacks [list $x $y] $box
          break
        }
      }
    }

    dict for {place boxes} $stacks {
      # Extent of the stack's M8 shapes, and its V8 cuts
      set low 1e12
      set high -1e12
      set cuts {}
      foreach box $boxes {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M8"} {
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer eq "M8"} {
            set low [expr {min($low, $via_y + [$shape yMin])}]
            set high [expr {max($high, $via_y + [$shape yMax])}]
          } elseif {$layer eq "V8"} {
            lappend cuts $box
          }
        }
      }
      if {$high < $low} {
        continue
      }

      set y [lindex $place 1]
      lassign [nearest_strap [dict get $first_strap [dict get $other_net $net_name]] $strap_pitch $half_width $y] \
        other_low other_high
      lassign [nearest_strap [dict get $first_strap $net_name] $strap_pitch $half_width $y] own_low own_high
      set other_gap [expr {max($other_low - $high, $low - $other_high)}]
      set own_gap [expr {max($own_low - $high, $low - $own_high)}]
      if {$other_gap < $m8_spacing || ($own_gap < $m8_spacing && ($low < $own_low || $high > $own_high))} {
        foreach box $boxes {
          odb::dbSBox_destroy $box
        }
        incr removed
      } elseif {$low >= $own_low && $high <= $own_high} {
        # Each cut once, in the order of the wire's shapes: a sort of the handles
        # would follow memory addresses, and the order of removal decides which
        # records the next shapes take.
        set unique {}
        foreach box $cuts {
          dict set unique $box 1
        }
        foreach box [dict keys $unique] {
          odb::dbSBox_destroy $box
        }
        incr inside
      } else {
        incr clear
      }
    }
  }
}
utl::report "Macro supply stacks: $clear clear of the M8 straps, $inside inside a strap of their own net, $removed taken out"

# M8 MESH
# M8 runs along the rails, so a strap there would shadow the rails of the other net
# from their stacks. Each M8 strap is narrow and centred on a rail of its own net,
# VDD on odd and VSS on even multiples of 0.27 um above the core edge, and runs the
# full width of the core, over the macros too. pdngen repairs channels under such
# straps and fails, so they are drawn here and pdngen adds only the vias to M9.
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set y [dict get $first_strap $net_name]
  while {$y + $half_width <= [$core yMax]} {
    odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    incr y $strap_pitch
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
# The default V8 arrays break the deck's via spacing between M8 and M9 straps.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
