set results $::env(FLOW_RESULTS)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures {}

read_db $results/3_3_place_gp.odb
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty $libraries/$sram.lib
}

# CONSTRAINTS THAT MATCH NOTHING
# Every name or pattern that the committed SDC queries must match, each one alone.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::sta_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::sta_COMMAND {*}$args]
    if {[llength $args] == 1} {
      foreach pattern [lindex $args 0] {
        if {[llength [::sta_COMMAND -quiet $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    } elseif {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
} else {
  read_sdc constraints/func.sdc
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED PORTS AND ENDPOINTS
# A port or pin held by case analysis needs no delay, and an endpoint reached only
# from an asynchronous input counts as constrained when a set_max_delay bounds it.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} {
    continue
  }
  set port [::sta_get_ports -quiet $line]
  if {[llength $port] == 1} {
    set pin [sta::get_port_pin $port]
  } else {
    set pin [::sta_get_pins -quiet $line]
  }
  if {[llength $pin] == 1} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] > 0 && ![$pin is_top_level_port]} {
      continue
    }
  }
  lappend failures "check_setup: $line"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
if {[llength $macros] != 14} {
  lappend failures "[llength $macros] macros, expected 14"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Cells meet the rails only once legalized, so the grid is checked on a legalized copy.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean"
