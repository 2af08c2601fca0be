# CHANGED CELLS
# A Vt swap keeps the footprint and the pin shapes, so a swapped cell stays where it
# is and keeps its wires. New and resized cells are placed again and their nets
# are routed again.
# Cells, fillers and rows are taken in the order of their names (rows by their
# place), so that every build makes the same edits in the same order.
set moved {}
set swapped 0
foreach inst [lmap entry [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {lindex $entry 1}] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend moved $inst
    continue
  }
  lassign [dict get $before $name] master status
  set current [[$inst getMaster] getName]
  regsub {_ASAP7_75t_\w+$} $master {} old_base
  regsub {_ASAP7_75t_\w+$} $current {} new_base
  if {$current ne $master && $old_base ne $new_base} {
    lappend moved $inst
  } else {
    if {$current ne $master} {
      incr swapped
    }
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set removed {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  utl::error FLW 771 "[llength $removed] cells of the round's input were removed, first [lindex $removed 0]."
}

# PLACEMENT
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
utl::info FLW 772 "[llength $moved] new or resized cells placed, $swapped Vt swaps left in place."

# NETS TO ROUTE AGAIN
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
source [file join [file dirname [info script]] reroute.tcl]
set neighbours 0
foreach name [eco_neighbour_nets $block $moved] {
  if {![dict exists $rerouted $name]} {
    dict set rerouted $name 1
    incr neighbours
  }
}
eco_destroy_wires $block [dict keys $rerouted]
utl::info FLW 773 "[dict size $rerouted] nets to route again, $neighbours of them only beside a changed cell."

# FILL
# Filled before routing, as in the flow, so that the router sees the M1 shapes of
# the decap cells. Every filler or decap cell goes back to its old place unless a
# new or moved cell overlaps it.
set taken {}
foreach inst $moved {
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
utl::info FLW 774 "Put back $restored of [llength $fillers] filler and decap cells."

# The sites left free are filled row by row from the widest plain filler down.
# filler_placement is not used: after a legalization it took the restored cells'
# sites for free and filled them a second time.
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
set prefix [regsub {^\d+_} [file tail $eco_stem] {}]_filler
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
          set inst [odb::dbInst_create $block $master ${prefix}_$added]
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
utl::info FLW 775 "Filled the free sites with $added plain filler cells."
global_connect
check_placement

# ROUTING
global_route -end_incremental
foreach name [eco_off_access_nets $block $eco_stem] {
  dict set rerouted $name 1
}
eco_check_pins $block $moved [dict keys $rerouted] 0

source [file join [file dirname [file dirname [file normalize [info script]]]] flow route_memory.tcl]
set drc_report $::env(REPORTS_DIR)/[file tail $eco_stem]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

write_db $eco_output
write_sdc ${eco_stem}.sdc

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  utl::error FLW 777 "$violations routing violations left; see $drc_report."
}
