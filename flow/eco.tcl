# TIMING ECO ON THE ROUTED DATABASE
# Run by 'make eco' through the flow's 'run' target, with the slow, typical and
# fast corners loaded. It reads the final database and its extracted parasitics,
# repairs what is left of slew, load and hold at every corner, places only the new
# and resized cells, refills, reroutes only their nets, and writes the result as
# the fill stage of the flow variant 'eco', whose final stage then extracts and
# streams it again. Sign-off reads that variant.
#
# The flow repairs hold only at the slow and fast corners, on estimated parasitics,
# so the first extracted database kept hold misses of a few ps at the typical and
# fast corners and pins over the slew limit. These are the violations this stage
# is for; setup is left alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "ECO $label"
  foreach corner $::env(CORNERS) {
    puts [format "  %-8s setup %8.1f ps  hold %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators -format end
}

eco_report "before"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Every cell that kept its master is locked, so that only the others move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
utl::info FLW 750 "[llength $changed] new or resized cells."

# ROUTING OF THEIR NETS
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::info FLW 751 "[llength $rerouted] nets to route again."

# FILL
# As in the flow, the free sites are filled before detailed routing, so that the
# router sees the M1 shapes inside the decap cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
