# TIMING ECO ON THE ROUTED DATABASE
# Run by 'make eco' through the flow's 'run' target, with the slow, typical and
# fast corners loaded. It reads the final database, extracts the layout again in a
# session of its own, repairs what is left of slew, load and hold at every corner,
# places only the new and resized cells, refills, reroutes only their nets, and writes the result as the fill stage of the flow
# variant 'eco', whose final stage then extracts and streams it again. Sign-off
# reads that variant.
#
# The flow repairs hold only at the slow and fast corners, on estimated parasitics,
# so an extracted database can keep hold misses of a few ps, at the typical corner
# too, and pins over the slew limit. These are the violations this stage is for;
# setup is left alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# NET NAMES
# A SPEF names nets and instances through one name map, so a net that bears an
# instance's name is left without parasitics by the timer. The clock tree stage
# names its nets apart, and a database that breaks the rule is refused here.
set block [ord::get_db_block]

# ORDER
# Every list of objects that this stage edits, or names new cells and nets from, is
# taken in the order of the objects' names (rows by their place), so that every
# build takes the same decisions in the same order. A sort of the objects
# themselves would follow their handles, that is memory addresses.
proc by_name {objects} {
  return [lmap entry [lsort -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $entry 1}]
}
proc by_full_name {objects} {
  return [lmap entry [lsort -unique -index 0 [lmap object $objects {list [get_full_name $object] $object}]] \
            {lindex $entry 1}]
}

set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    utl::error FLW 752 "Net [$net getName] bears the name of an instance."
  }
}

# PARASITICS
# Extracted again with the platform's rules, as the final stage does, but in a
# session of its own on a copy of the database (eco/extract.tcl, which also sets the
# platform's via resistance as the sign-off does): the extractor rewrites the
# encoding of the wires in the database that it reads, and the router, run after an
# extraction in the same session, met 850,000 violations a third of the way through
# its first pass.
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_eco_input.odb
set ::env(EXTRACT_DATABASE) $::env(ECO_RESULTS)/6_eco_input.odb
set ::env(EXTRACT_SPEF) $::env(ECO_RESULTS)/6_eco_input.spef
file delete $::env(EXTRACT_SPEF)
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/eco/extract.tcl > $::env(ECO_RESULTS)/6_eco_extract.log 2>@1
if {![file exists $::env(EXTRACT_SPEF)]} {
  utl::error FLW 758 "The extraction wrote no SPEF; see 6_eco_extract.log."
}

# CONSTRAINTS
# The parasitics are read before the SDC, as the sign-off and eco/load.tcl read
# them, so that the port budgets count from the register that the SDC picks on the
# extracted clock tree, and again after it, since a load that the SDC sets after a
# SPEF is timed wrongly until the SPEF is read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# REPAIR
# The filler and decap cells are taken out so that new cells find room, and each
# is put back later where no new or moved cell stands, so that the wires routed
# around the old decap cells find them where they were.
set fillers {}
foreach inst [by_name [$block getInsts]] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# CLOCK SINKS
# Two clock misses of the second route are mended here before the data repair.
# Nets whose pins change here are routed again with those of the repair.
set clock_nets {}

# Registers on port paths, as the sign-off counts them, scan chain ends included
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk slow]
set data_inputs [get_ports -filter "direction == input" {req_* res_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {req_* res_* scan_out*}]
set port_cells [by_full_name [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]]]
set port_pins {}
foreach cell $port_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$pin ne ""} {
    dict set port_pins [get_full_name $pin] 1
  }
}

# Leaf nets by the clock they carry, with their driver's place and arrival at SS
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $found clk slow] ? [sta::time_sta_ui [dict get $found clk slow]] : ""}]
}
set leaves {}
foreach net [by_name [$block getNets]] {
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set arrival [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$arrival ne ""} {
          dict lappend leaves $root [list $net $x $y $arrival]
        }
      }
    }
  }
}

# A register clock pin whose slew is over 70 ps at SS, about 55 ps at TT against
# the limit of 60 there, hangs at the end of a long wire or on a crowded leaf:
# u_way2.key_stage[119] read 116 ps at TT 40 um from its leaf buffer. A register
# on a port path more than 35 ps after the mean arrival at SS, against the limit
# of 52 ps, is late on its leaf. Either moves to another leaf net of the same
# clock: a port register to the one whose driver, within 30 um, brings it nearest
# the mean, any other to the one whose driver is nearest. No leaf takes more than
# four moved pins, since the clock tree stage's balancing crowded one leaf with 48.
# Each um of wire to the new leaf is taken as 0.1 ps at SS.
set moves {}
foreach pin [by_full_name [all_registers -clock_pins]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    set slew 0.0
  }
  set port [dict exists $port_pins [get_full_name $pin]]
  set arrival [slow_arrival $pin]
  set offset [expr {$port && $arrival ne "" ? $arrival - $mean : 0.0}]
  if {$slew > 70.0 || $offset > 35.0} {
    lappend moves [list $pin $port $slew $offset]
  }
}
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set taken {}
foreach move $moves {
  lassign $move pin port slew offset
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
    utl::warn FLW 753 "[get_full_name $pin]: slew [format %.1f $slew] ps on net [$net getName], not a leaf net; left alone."
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e30
  foreach leaf [dict get $leaves $root] {
    lassign $leaf candidate x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set name [$candidate getName]
    if {$candidate eq $net || ([dict exists $taken $name] && [dict get $taken $name] >= 4)} {
      continue
    }
    if {$port} {
      if {$distance > $reach} {
        continue
      }
      set score [expr {abs($arrival + 0.1 * $distance / 1000.0 - $mean)}]
    } else {
      set score $distance
    }
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq "" || ($port && $slew <= 70.0 && $best_score > $offset - 10.0)} {
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken [$best getName]
  lappend clock_nets [$net getName] [$best getName]
  utl::info FLW 754 "[get_full_name $pin]: slew [format %.1f $slew] ps, [format %+.1f $offset] ps of the mean, on [$net getName], moved to [$best getName]."
}

# A clock buffer whose input slew is within the ECO margin of the buffers' limit
# of 320 ps hangs on a tree net that is too long or too heavy for its driver,
# which becomes a BUFx24 in place: on the third route the net above eleven leaf
# buffers, 45 um from its BUFx12 driver, gave five of them 325 ps at SS.
set stronger {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set strengthened {}
foreach pin [by_full_name [get_pins -quiet {clkbuf_*/A sram_clock_*/A port_clock_delay_*/A}]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inst [sta::sta_to_db_inst $driver]
  set master [[$inst getMaster] getName]
  if {[dict exists $strengthened [$inst getName]] || ![dict exists $stronger $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  dict set strengthened [$inst getName] 1
  utl::info FLW 759 "[get_full_name $pin]: slew [format %.1f $slew] ps, driver [$inst getName] from $master to [dict get $stronger $master]."
}

# A register on a port path, a scan chain end too, whose clock arrives more than
# 40 ps before the mean register arrival at SS, against the limit of 52 ps (5% of
# the period), gets buffers at its clock pin. The clock tree stage balances these
# registers, and this catches what routing moved. Each BUFx2 adds about 15 ps at SS.
sta::worst_slack_cmd max
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach cell $port_cells {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    continue
  }
  set early [expr {$mean - [sta::time_sta_ui [dict get $arrivals clk slow]]}]
  if {$early <= 40.0} {
    continue
  }
  set count [expr {int(ceil(($early - 20.0) / 15.0))}]
  set net [$iterm getNet]
  lappend clock_nets [$net getName]
  $iterm disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master clock_delay_${delayed}_$stage]
    set output [odb::dbNet_create $block clock_delay_net_${delayed}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
  utl::info FLW 755 "$name: clock [format %.1f $early] ps before the mean register arrival at SS, $count BUFx2 added."
  incr delayed
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# SETUP MARGIN
# The flow repairs setup with a margin of 60 ps on estimated parasitics, and the
# routed, extracted layout kept 85 endpoints between 20 and 60 ps at SS on the
# second route, mostly result ports behind the reset synchronizer's fanout tree.
# They are repaired here to the same margin, ahead of hold, so that hold buffers
# are sized against the final data paths.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -verbose

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Every cell that kept its master is locked, so that only the others move.
set changed {}
foreach inst [by_name [$block getInsts]] {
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
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $rerouted} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
source $::env(PROJECT_DIR)/eco/reroute.tcl
set neighbours 0
foreach name [eco_neighbour_nets $block $changed] {
  if {$name ni $rerouted} {
    lappend rerouted $name
    incr neighbours
  }
}
eco_destroy_wires $block $rerouted
utl::info FLW 751 "[llength $rerouted] nets to route again, $neighbours of them only beside a changed cell."

# FILL
# Before routing, as in the flow, so that the router sees the M1 shapes of the
# decap cells: every filler or decap cell goes back to its old place unless a new
# or moved cell overlaps it, and what is left is filled with plain filler cells,
# which have no shapes but the rails.
set taken {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left_edge right_edge
      if {$left_edge < $right && $right_edge > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 756 "Put back $restored of [llength $fillers] filler and decap cells."

# The sites left free, where a cell was put back elsewhere or a filler could not
# return, are filled row by row from the widest plain filler down. The placer's
# own filler_placement is not used here: after the legalization above it still
# took the restored cells' sites for free and filled them a second time.
set plain {}
foreach name [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*] {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    lappend plain [list [$master getWidth] $master]
  }
}
set plain [lsort -integer -decreasing -index 0 $plain]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set added 0
set rows [lsort -integer -index 1 [lsort -integer -index 2 [lmap row [$block getRows] {
  list $row [[$row getBBox] xMin] [[$row getBBox] yMin]}]]]
foreach row [lmap entry $rows {lindex $entry 0}] {
  set box [$row getBBox]
  set y [$box yMin]
  set cursor [$box xMin]
  set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  foreach span $spans {
    lassign $span left right
    if {$right <= [$box xMin] || $left >= [$box xMax] + 1} {
      continue
    }
    while {$cursor < $left} {
      set fitted 0
      foreach entry $plain {
        lassign $entry width master
        if {$cursor + $width <= $left} {
          set inst [odb::dbInst_create $block $master eco_filler_$added]
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          incr cursor $width
          incr added
          set fitted 1
          break
        }
      }
      if {!$fitted} {
        break
      }
    }
    set cursor [expr {max($cursor, $right)}]
  }
}
utl::info FLW 757 "Filled the free sites with $added plain filler cells."
global_connect
check_placement

global_route -end_incremental
foreach name [eco_off_access_nets $block $::env(ECO_RESULTS)/6_eco] {
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
eco_check_pins $block $changed $rerouted 0
source $::env(PROJECT_DIR)/flow/route_memory.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

write_db $::env(ECO_RESULTS)/6_1_fill.odb
