# CLOCK DRIVERS ON GLOBAL-ROUTE PARASITICS
# The clock tree is built and balanced on placement estimates, with every clock
# wire taken as M5. Once routed, some tree nets are far slower than that: on the
# third route clknet_5_15_0_clk_regs, a BUFx12 driving 16 leaf buffers 40 to 60 um
# away, gave them 110 to 130 ps of input slew in the placement estimate, 320 ps on
# the global route and 325 ps after detailed routing, against the buffers' limit of
# 320 ps. Leaves whose pins lie far from their driver show the same, at a smaller
# scale (clknet_leaf_5_clk_regs: 61 ps estimated, 79 ps routed at SS).
#
# The global route's parasitics already show both, so the drivers are strengthened
# here, before detailed routing, rather than on the routed database: a clock change
# made there moves the clock of every register below it after hold has been
# repaired (the third route's base ECO stage upsized this very driver and left four
# scan paths 8 ps short of hold at FF).
#
# A driver whose buffer loads read more than 260 ps at SS becomes a stronger
# buffer (a BUFx12 or BUFx16f a BUFx24, a BUFx6f a BUFx12), and so does a leaf
# driver whose register clock pins read more than 55 ps at SS. A clock pin's slew is
# mostly wire and falls only about a tenth from SS to TT, where its limit is 60 ps,
# and detailed routing moved it by up to 12 ps either way from the global route's
# figure on the third route (clknet_leaf_5_clk_regs: 66.8 ps on the global route,
# 79.1 ps routed). Decisions are taken on one timing of the whole tree and applied
# together, then judged again, up to three rounds, since a stronger leaf driver
# loads the net above it more. A leaf whose slew is mostly its wire stays over the
# limit with a BUFx24, and is split in two (below). The timing repair of the stage
# then runs again on the new tree, and the guides are written again.
#
# Nets and pins are taken in the order of their names, so that every build takes the
# same decisions in the same order and numbers the new leaves alike.
#
# ORFS sources this hook inside a procedure.
set block [ord::get_db_block]
proc by_name {objects} {
  return [lmap entry [lsort -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $entry 1}]
}
set buffer_limit 260.0
set pin_limit 55.0
set stronger {
  BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

# The driver of a clock net, and the worst slew at SS among its buffer loads and
# among its other clock pins. An inverter load is one of the tree builder's dummy
# loads, and a macro's clock pin has its own branch.
proc clock_driver_loads {net} {
  set driver ""
  set buffer_slew 0.0
  set pin_slew 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      utl::error FLW 765 "No slew at [get_full_name $pin]."
    }
    if {[string match BUF* [$master getName]]} {
      set buffer_slew [expr {max($buffer_slew, $slew)}]
    } elseif {![string match *INV* [$master getName]]} {
      set pin_slew [expr {max($pin_slew, $slew)}]
    }
  }
  return [list $driver $buffer_slew $pin_slew]
}

# The clock nets over either limit, each with its driver and loads' slews.
proc clock_nets_over {buffer_limit pin_limit} {
  sta::worst_slack_cmd max
  set over {}
  foreach net [by_name [[ord::get_db_block] getNets]] {
    if {[$net getSigType] eq "CLOCK"} {
      lassign [clock_driver_loads $net] driver buffer_slew pin_slew
      if {$driver ne "" && ($buffer_slew > $buffer_limit || $pin_slew > $pin_limit)} {
        lappend over [list $net $driver $buffer_slew $pin_slew]
      }
    }
  }
  return $over
}

# A leaf that is over the limit with a BUFx24 is split: the half of its clock pins
# that lies farther from the driver, taken along the wider side of the pins' box,
# moves to a new leaf driver of the same master, placed amid them and fed from the
# same tree net. The new leaf and its buffer are numbered after the tree builder's.
proc split_leaf {net driver} {
  set block [ord::get_db_block]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
    return ""
  }
  set sinks {}
  set iterms [lsort -index 0 [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] $iterm}]]
  foreach iterm [lmap entry $iterms {lindex $entry 1}] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 4} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set best_far -1
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set far [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$far > $best_far} {
      set best_far $far
      set moved $group
      set place [list $cx $cy]
    }
  }
  set index 0
  foreach other [$block getNets] {
    if {[regexp {^clknet_leaf_(\d+)_} [$other getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_${index}_$root]
  set output [odb::dbNet_create $block clknet_leaf_${index}_$root]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return "[llength $moved] of [llength $sinks] clock pins to [$output getName]"
}

# DESIGNED TREE
# The designed tree (flow/clock_spine.tcl) is built and balanced on global-route
# parasitics, so its clock cells are left as they are and the nets over the limits
# are only reported.
if {[$block findInst clock_root] ne "NULL"} {
  estimate_parasitics -global_routing
  foreach entry [clock_nets_over $buffer_limit $pin_limit] {
    lassign $entry net driver buffer_slew pin_slew
    utl::warn FLW 767 "[$net getName]: loads at [format %.1f $buffer_slew] ps (buffers) and\
      [format %.1f $pin_slew] ps (clock pins) at SS, left as built."
  }
  return
}

set resized 0
set split 0
for {set round 0} {$round < 3} {incr round} {
  set over [clock_nets_over $buffer_limit $pin_limit]
  if {![llength $over]} {
    break
  }
  set changes 0
  # The router follows new nets and moved cells from here on.
  global_route -start_incremental
  foreach entry $over {
    lassign $entry net driver buffer_slew pin_slew
    set master [[$driver getMaster] getName]
    set loads "loads at [format %.1f $buffer_slew] ps (buffers) and [format %.1f $pin_slew] ps (clock pins) at SS"
    if {[dict exists $stronger $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr resized
      incr changes
      utl::info FLW 760 "[$net getName]: $loads, driver [$driver getName] from $master to [dict get $stronger $master]."
      continue
    }
    set done ""
    if {$buffer_slew == 0.0} {
      set done [split_leaf $net $driver]
    }
    if {$done ne ""} {
      incr split
      incr changes
      utl::info FLW 766 "[$net getName]: $loads with a $master, split: $done."
    } else {
      utl::warn FLW 761 "[$net getName]: $loads, driver [$driver getName] ($master) has no stronger twin."
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_drivers_$round.rpt
  estimate_parasitics -global_routing
  if {!$changes} {
    break
  }
}
utl::info FLW 762 "Strengthened $resized clock drivers and split $split leaves on the global route's parasitics."

if {$resized || $split} {
  # The stage's own timing repair runs again on the new tree, to its end. Run on
  # the clock tree stage's database of the fourth route, with the global route made
  # in the session, repair_timing stopped at once with EST-0104 (inconsistent
  # parasitics state) after this hook's edits, again after a second global-route
  # estimate and after one more incremental route, and ran to its end once a
  # placement estimate had been made between the edits and the global-route
  # estimate. With the drivers resized but no leaf split it stopped the same way;
  # with no edit it did not stop. The resizing is done on the database
  # (swapMaster), outside the resizer, and the reading here is that the timer then
  # holds those nets for a parasitic update that only the resizer's own
  # incremental route gives; the placement estimate clears that, and the
  # global-route estimate after it gives every net its routed parasitics again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_repair.rpt
  estimate_parasitics -global_routing
  set left [clock_nets_over $buffer_limit $pin_limit]
  foreach entry $left {
    lassign $entry net driver buffer_slew pin_slew
    utl::warn FLW 763 "[$net getName]: loads still at [format %.1f $buffer_slew] ps (buffers) and\
      [format %.1f $pin_slew] ps (clock pins) at SS, driver [[$driver getMaster] getName]."
  }
  utl::info FLW 764 "[llength $left] clock nets left over the limits."
  write_guides $::env(RESULTS_DIR)/route.guide
}
