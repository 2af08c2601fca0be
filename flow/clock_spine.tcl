source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ORDER
# Every list that this stage edits, or names new cells and nets from, is taken in
# the order of the objects' names, so that every build takes the same decisions.
proc by_name {objects} {
  return [lmap entry [lsort -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $entry 1}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 800 "No master $name."
  }
  return $found
}

# GEOMETRY
# The spine runs along the band above the macro row, and the 16 columns of equal
# width split the core along the strip.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set spine_y 95.0
set columns 16
set pitch [expr {($core_x1 - $core_x0) / $columns}]
set leaf_cap 24
set branch_cap 8
set column_floor 100

# CELLS AND NETS
proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# A buffer named NAME whose output drives a new net NAME_clk, fed from the net given.
proc clock_buffer {name master_name input x y} {
  global block
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# A sink is {key x y iterm}, with the instance name as key and the pin's place in um.
proc sink_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [[$iterm getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# BISECTION
# A set larger than the cap is cut at the median of its wider side, until every
# part holds at most cap items. Ties in the coordinate fall to the key.
proc bisect {items cap} {
  if {[llength $items] <= $cap} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis [lsort -index 0 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $cap] [bisect [lrange $sorted $half end] $cap]]
}

# LOCAL TREE
# Leaves of at most leaf_cap sinks, each driven by a leaf buffer at its centroid,
# and, with a branch cap, groups of at most that many leaves under a branch buffer.
# Returns the branches as {instance sink-keys}, or one entry with an empty instance
# where the leaves hang on the input itself.
proc local_tree {name input sinks branch_cap {branch_master BUFx12_ASAP7_75t_SL}} {
  global leaf_cap
  set leaves {}
  set index 0
  foreach group [bisect $sinks $leaf_cap] {
    lassign [centroid $group] x y
    lappend leaves [list clock_leaf_${name}_$index $x $y $group]
    incr index
  }
  if {$branch_cap > 0} {
    set groups [bisect $leaves $branch_cap]
  } else {
    set groups [list $leaves]
  }
  set branches {}
  set index 0
  foreach group $groups {
    if {$branch_cap > 0} {
      lassign [centroid $group] x y
      set branch [clock_buffer clock_branch_${name}_$index $branch_master $input $x $y]
      set feed [output_net $branch]
      incr index
    } else {
      set branch ""
      set feed $input
    }
    set keys {}
    foreach leaf $group {
      lassign $leaf leaf_name x y members
      set leaf_net [output_net [clock_buffer $leaf_name BUFx12_ASAP7_75t_SL $feed $x $y]]
      foreach sink $members {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $leaf_net
        lappend keys [lindex $sink 0]
      }
    }
    lappend branches [list $branch $keys]
  }
  return $branches
}

# A driver moves to the centroid of the branches that it feeds.
proc move_to_branches {driver branches} {
  global dbu
  set points {}
  foreach entry $branches {
    lassign [[[lindex $entry 0] findITerm A] getAvgXY] found x y
    lappend points [list {} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  place_at $driver {*}[centroid $points]
}

# SINKS
# The core clock's registers, clock gates and SRAM clock pins, and the registers
# behind each clock gate.
set clock_net [$block findNet clk]
set registers {}
set gates {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend srams $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend registers [sink_of $iterm]
  }
}
set srams [by_name $srams]
set gates [by_name $gates]
set registers [lsort -index 0 $registers]
utl::info FLW 801 "clk: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs."

# TRUNK
# The root stands beside the pin, and one trunk buffer drives the spine's centre
# buffer in the middle, each net with one load. The trunk buffer stands at 57% of
# the way, where the two nets' extracted slews come out about equal: with it at
# half way (trial 12) the root's 110 um net read 7.9 fF and 35.9 ps at SS, and the
# trunk's 111 um net, along the busier middle of the band, 13.8 fF and 59.7 ps.
set middle [expr {($core_x0 + $core_x1) / 2}]
set quarter [expr {($core_x1 - $core_x0) / 4}]
set eighth [expr {$quarter / 2}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root [clock_buffer clock_root BUFx24_ASAP7_75t_SL $clock_net [expr {$core_x0 + 1.0}] $spine_y]
set trunk [clock_buffer clock_trunk BUFx24_ASAP7_75t_SL [output_net $root] \
             [expr {$core_x0 + 0.57 * ($middle - $core_x0)}] $spine_y]

# SPINE
# A binary tree along the strip: the centre buffer in the middle, spine roots an
# eighth out on each side, half-spine nodes at the quarters and quarter nodes at
# the eighths, each node in the middle of the part that it serves. No spine net
# reaches more than an eighth (57 um) to either side of its driver.
set centre [clock_buffer clock_spine_0 BUFx24_ASAP7_75t_SL [output_net $trunk] $middle $spine_y]
set spine_west [clock_buffer clock_spine_0_west BUFx24_ASAP7_75t_SL [output_net $centre] \
                  [expr {$middle - $eighth}] $spine_y]
set spine_east [clock_buffer clock_spine_0_east BUFx24_ASAP7_75t_SL [output_net $centre] \
                  [expr {$middle + $eighth}] $spine_y]
set half_nodes [list \
  [clock_buffer clock_spine_1_west BUFx24_ASAP7_75t_SL [output_net $spine_west] [expr {$core_x0 + $quarter}] $spine_y] \
  [clock_buffer clock_spine_1_east BUFx24_ASAP7_75t_SL [output_net $spine_east] [expr {$core_x0 + 3 * $quarter}] $spine_y]]
set quarter_nodes {}
for {set index 0} {$index < 4} {incr index} {
  set feed [output_net [lindex $half_nodes [expr {$index / 2}]]]
  lappend quarter_nodes [clock_buffer clock_spine_2_$index BUFx24_ASAP7_75t_SL $feed \
                           [expr {$core_x0 + ($index + 0.5) * $quarter}] $spine_y]
}
set spine_nets [lmap inst [concat [list $root $trunk $centre $spine_west $spine_east] $half_nodes $quarter_nodes] \
                  {output_net $inst}]

# COLUMNS
# Each register falls in the column under its clock pin. A column with fewer than
# column_floor registers joins the nearest column of its quarter that has more: its
# tree would be early by 20 ps or more with the weakest tap.
set column_sinks [dict create]
foreach sink $registers {
  set column [expr {min($columns - 1, max(0, int(([lindex $sink 1] - $core_x0) / $pitch)))}]
  dict lappend column_sinks $column $sink
}
foreach column [lsort -integer [dict keys $column_sinks]] {
  set count [llength [dict get $column_sinks $column]]
  if {$count >= $column_floor} {
    continue
  }
  set group [expr {$column / 4}]
  set best ""
  foreach other [lsort -integer [dict keys $column_sinks]] {
    if {$other == $column || $other / 4 != $group || [llength [dict get $column_sinks $other]] < $column_floor} {
      continue
    }
    if {$best eq "" || abs($other - $column) < abs($best - $column)} {
      set best $other
    }
  }
  if {$best ne ""} {
    dict set column_sinks $best [concat [dict get $column_sinks $best] [dict get $column_sinks $column]]
    dict unset column_sinks $column
    utl::info FLW 802 "Column $column ($count registers) joins column $best."
  }
}

# TAPS
# A tap stands at the centroid of its branches, down in the channel where its column
# has one, so that its own net reaches the branches with short wires.
set trees [dict create]
set tree_roots [dict create]
foreach column [lsort -integer [dict keys $column_sinks]] {
  set x [expr {$core_x0 + ($column + 0.5) * $pitch}]
  set feed [output_net [lindex $quarter_nodes [expr {$column / 4}]]]
  set tap [clock_buffer clock_tap_$column BUFx24_ASAP7_75t_SL $feed $x $spine_y]
  set branches [local_tree tap_$column [output_net $tap] [lsort -index 0 [dict get $column_sinks $column]] $branch_cap]
  move_to_branches $tap $branches
  dict set trees tap_$column $branches
  dict set tree_roots tap_$column $tap
}

# CLOCK GATES
# Each gate moves to the centroid of its registers along the strip, in the band, and
# drives one strong buffer beside it: an ICGx1 reaches 70 ps of slew at 6 fF. The
# registers of a gate lie in two clusters, west and east of the source address
# macro, so its tree has two BUFx24 branches of at most 8 leaves. The 8 gates stand
# 4 um apart, so that each keeps its buffer beside it. The gate driver hangs on the
# east spine root's net, at the level of the east half-spine node.
set gate_x {}
set gate_root_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sink_of $iterm]
    }
  }
  set sinks [lsort -index 0 $sinks]
  set index [lsearch $gates $gate]
  lassign [centroid $sinks] x y
  set x [expr {$x + 4.0 * ($index - ([llength $gates] - 1) / 2.0)}]
  lappend gate_x $x
  place_at $gate $x [expr {$spine_y - 2.0}]
  foreach sink $sinks {
    [lindex $sink 3] disconnect
  }
  set gate_root [clock_buffer clock_gate_root_$index BUFx24_ASAP7_75t_SL $gated_net $x [expr {$spine_y - 3.5}]]
  lappend gate_root_nets [output_net $gate_root]
  dict set trees gate_$index [local_tree gate_$index [output_net $gate_root] $sinks $branch_cap BUFx24_ASAP7_75t_SL]
  dict set tree_roots gate_$index $gate_root
}
set gate_center [expr {[tcl::mathop::+ {*}$gate_x] / [llength $gate_x]}]
set gate_driver [clock_buffer clock_gate_driver BUFx16f_ASAP7_75t_SL [output_net $spine_east] $gate_center $spine_y]
foreach gate $gates {
  [$gate findITerm CLK] connect [output_net $gate_driver]
}

# SRAM TAPS
# Each SRAM clock pin (25 fF) gets a BUFx12 beside it, on the side of the macro edge
# that carries the pin, which faces a channel. A tap in the band hangs on a spine
# net chosen for its lead: the quarter nodes' nets (level 0) or the SRAM nodes'
# nets (level 1), where every tap starts. A pin far below the band gets its
# tap beside it, fed by a BUFx12 in the band from the centre buffer's net (level 2).
# Each quarter's taps in the band hang on an SRAM node of their own, so that the
# SRAM stubs load neither the quarter nodes' nets nor one long net. The nodes of
# the two middle quarters hang on the centre buffer's net, a level before the
# half-spine nodes, and those of the outer quarters on the spine roots' nets, at
# the level of the half-spine nodes: an SRAM tap is two buffers from its node and a
# register four from the half-spine node, and the outer quarters' macros lie
# beyond the reach of the centre's net. A node or feed stands at the point of its
# feeding net's span nearest to the centroid of its loads.
set band_y [expr {$spine_y - 6.0}]
set node_feeds [list \
  [list $spine_west [expr {$core_x0 + $quarter}] [expr {$middle - $eighth}]] \
  [list $centre [expr {$middle - $eighth}] [expr {$middle - 1.0}]] \
  [list $centre [expr {$middle + 1.0}] [expr {$middle + $eighth}]] \
  [list $spine_east [expr {$middle + $eighth}] [expr {$core_x0 + 3 * $quarter}]]]
proc clamp {x low high} {
  return [expr {min($high, max($low, $x))}]
}
proc quarter_of {x} {
  global core_x0 quarter
  return [expr {min(3, max(0, int(($x - $core_x0) / $quarter)))}]
}
set sram_pins {}
foreach sram $srams {
  set iterm [$sram findITerm clk]
  lassign [sink_of $iterm] name pin_x pin_y
  set box [$sram getBBox]
  set side [expr {abs($pin_x * $dbu - [$box xMin]) < abs($pin_x * $dbu - [$box xMax]) ? -1.0 : 1.0}]
  lappend sram_pins [list $sram $iterm [expr {$pin_x + $side * 3.5}] $pin_y [expr {$pin_y < $band_y - 20.0}]]
}
set sram_nodes [dict create]
for {set index 0} {$index < 4} {incr index} {
  set points {}
  foreach entry $sram_pins {
    lassign $entry sram iterm tap_x pin_y below
    if {!$below && [quarter_of $tap_x] == $index} {
      lappend points [list {} $tap_x $pin_y]
    }
  }
  if {![llength $points]} {
    continue
  }
  lassign [lindex $node_feeds $index] driver low high
  set x [clamp [lindex [centroid $points] 0] $low $high]
  dict set sram_nodes $index [clock_buffer clock_sram_node_$index BUFx24_ASAP7_75t_SL [output_net $driver] \
                                $x [expr {$spine_y + 2.0}]]
}
proc spine_feed {level x} {
  global quarter_nodes sram_nodes centre
  set index [quarter_of $x]
  switch $level {
    0 { return [output_net [lindex $quarter_nodes $index]] }
    1 { return [output_net [dict get $sram_nodes $index]] }
    default { return [output_net $centre] }
  }
}
set sram_taps {}
set sram_levels {}
foreach entry $sram_pins {
  lassign $entry sram iterm tap_x pin_y below
  set index [lsearch $srams $sram]
  if {$below} {
    set span [lindex $node_feeds [expr {$tap_x < $middle ? 1 : 2}]]
    set feed [clock_buffer clock_sram_feed_$index BUFx12_ASAP7_75t_L [spine_feed 2 $tap_x] \
                [clamp $tap_x [lindex $span 1] [lindex $span 2]] $band_y]
    set tap [clock_buffer clock_sram_tap_$index BUFx12_ASAP7_75t_SL [output_net $feed] $tap_x $pin_y]
    dict set sram_levels [$sram getName] 2
  } else {
    set tap [clock_buffer clock_sram_tap_$index BUFx12_ASAP7_75t_SL [spine_feed 1 $tap_x] $tap_x $band_y]
    dict set sram_levels [$sram getName] 1
  }
  $iterm connect [output_net $tap]
  lappend sram_taps $tap
}

# APB CLOCK
set apb_net [$block findNet apb_clk]
set apb_sinks {}
foreach iterm [$apb_net getITerms] {
  lappend apb_sinks [sink_of $iterm]
  $iterm disconnect
}
set apb_pin [lindex [by_name [$apb_net getBTerms]] 0]
set apb_root [clock_buffer clock_apb_root BUFx12_ASAP7_75t_L $apb_net [expr {$core_x0 + 1.0}] \
                [expr {double([[$apb_pin getBBox] yMin]) / $dbu}]]
local_tree apb [output_net $apb_root] [lsort -index 0 $apb_sinks] 0

# WIRE RULES
# The trunk, spine, SRAM node and gate root nets run long along the strip, so they
# are routed with double spacing on the clock layers, which takes 38% off their
# capacitance in the extraction (0.113 against 0.182 fF/um on M4 in trial 7).
# The global-route estimate counts spacing as nothing and width as a lower
# resistance, which the extraction does not (23.0 against 21.8 Ohm/um on M4 for
# double and single width): with double width and spacing the estimate and the
# extraction agreed on the root's net (47.2 ps of slew at SS, trial 7), with
# double spacing alone the estimate read that net at 76.6 ps (trial 8). So the
# tree is timed and balanced on a global route with double width and spacing,
# and the nets then take the rule of double spacing alone, which the router can
# draw: a double-width wire breaks the rectangles-only rule of M4 and M5 where it
# meets a via (18 violations left on those nets by trial 7's route).
set long_nets [concat $spine_nets [lmap node [dict values $sram_nodes] {output_net $node}] $gate_root_nets]
create_ndr -name clock_spine_timing -spacing {M4:M7 *2} -width {M4:M7 *2}
create_ndr -name clock_spine -spacing {M4:M7 *2}
foreach net $long_nets {
  assign_ndr -ndr clock_spine_timing -net [$net getName]
}

# LEGALIZATION
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 803 "Built [dict size $trees] local trees and [llength $sram_taps] SRAM taps."

# TIMING ON THE GLOBAL ROUTE
# The tree is balanced on global-route parasitics, which give the long spine and
# column nets the layers and detours that the router will give them; the placement
# estimate put every clock wire on M5.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_tree.rpt
estimate_parasitics -global_routing

# Register latency at SS and FF in ps, midway between early and late, by instance.
proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] \
      [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Late arrival of the rising clock at an SRAM clock pin, SS and FF, in ps.
proc sram_arrival {sram} {
  set pin [get_pins [$sram getName]/clk]
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set found $corner [expr {$time * 1e12}]
    }
  }
  return [list [dict get $found slow] [dict get $found fast]]
}

# Worst slew at SS among the loads of a net, in ps.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      utl::error FLW 809 "No slew at [get_full_name $pin]."
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# BALANCE
# A local tree whose mean register latency at SS is more than 10 ps below the mean
# of all registers gets the next weaker root, as long as its loads' slew stays under
# 35 ps. Branches are left alone: a stronger branch loads its tap and slowed the
# whole column in trials. A round is kept only if it lowers the skew at SS, and SRAM
# taps move down to the quarter nodes' nets where they lead by more than 85 ps at FF.
set ladder {BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc step_master {inst step} {
  global ladder
  set position [lsearch $ladder [[$inst getMaster] getName]]
  set next [expr {$position + $step}]
  if {$position < 0 || $next < 0 || $next >= [llength $ladder]} {
    return 0
  }
  $inst swapMaster [master [lindex $ladder $next]]
  return 1
}

proc spread {latencies} {
  set values [lmap {name values} $latencies {lindex $values 0}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

sta::worst_slack_cmd max
for {set round 0} {$round < 4} {incr round} {
  set latencies [register_latencies]
  set target [mean [lmap {name values} $latencies {lindex $values 0}]]
  set target_fast [mean [lmap {name values} $latencies {lindex $values 1}]]
  set skew [spread $latencies]
  set weaker {}
  dict for {tree branches} $trees {
    set values {}
    foreach entry $branches {
      foreach key [lindex $entry 1] {
        lappend values [lindex [dict get $latencies $key] 0]
      }
    }
    set root [dict get $tree_roots $tree]
    if {[mean $values] - $target < -10.0 && [load_slew [output_net $root]] < 35.0} {
      lappend weaker $root
    }
  }
  set moves {}
  foreach sram $srams {
    lassign [sram_arrival $sram] slow fast
    set level [dict get $sram_levels [$sram getName]]
    if {$level == 1 && $target_fast - $fast > 85.0} {
      lappend moves $sram
    }
  }
  utl::info FLW 805 "Balance round $round: mean register latency [format %.1f $target] ps and skew\
    [format %.1f $skew] ps at SS, [llength $weaker] roots to weaken, [llength $moves] SRAM taps to move."
  if {![llength $weaker] && ![llength $moves]} {
    break
  }
  global_route -start_incremental
  set changed {}
  foreach root $weaker {
    if {[step_master $root -1]} {
      lappend changed $root
    }
  }
  foreach sram $moves {
    set tap [lindex $sram_taps [lsearch $srams $sram]]
    lassign [sink_of [$sram findITerm clk]] name pin_x pin_y
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [spine_feed 0 $pin_x]
    dict set sram_levels [$sram getName] 0
  }
  reroute
  set after [spread [register_latencies]]
  if {[llength $changed] && $after > $skew - 0.5} {
    utl::info FLW 810 "Round $round left the skew at [format %.1f $after] ps, its roots are restored."
    global_route -start_incremental
    foreach root $changed {
      step_master $root 1
    }
    reroute
    break
  }
}

# The SDC is read again on the global route's parasitics: its port delays refer to
# the register whose clock arrives nearest the mean, which the first reading chose
# with no wire parasitics (an APB register at the west end in trial 10, where the
# repair below then met 1,963 hold misses and added 2,948 hold buffers).
read_sdc $::env(FLOW_SDC)

# TREE REPORT
sta::worst_slack_cmd max
set latencies [register_latencies]
set all_slow [lmap {name values} $latencies {lindex $values 0}]
set all_fast [lmap {name values} $latencies {lindex $values 1}]
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report "Register latency of clk on the global route, midway between early and late (ps)"
puts $report [format "%-10s %6s %9s %9s %9s %9s %9s  %s" tree registers "min SS" "mean SS" "max SS" "mean FF" "skew SS" root]
dict for {tree branches} $trees {
  set slow {}
  set fast {}
  foreach entry $branches {
    foreach key [lindex $entry 1] {
      lassign [dict get $latencies $key] value_slow value_fast
      lappend slow $value_slow
      lappend fast $value_fast
    }
  }
  puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $tree [llength $slow] \
                  [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] [mean $fast] \
                  [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
                  [[[dict get $tree_roots $tree] getMaster] getName]]
}
set skew_slow [expr {[tcl::mathfunc::max {*}$all_slow] - [tcl::mathfunc::min {*}$all_slow]}]
set skew_fast [expr {[tcl::mathfunc::max {*}$all_fast] - [tcl::mathfunc::min {*}$all_fast]}]
puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" all [llength $all_slow] \
                [tcl::mathfunc::min {*}$all_slow] [mean $all_slow] [tcl::mathfunc::max {*}$all_slow] \
                [mean $all_fast] $skew_slow]
puts $report "skew at FF [format %.1f $skew_fast] ps"
puts $report ""
puts $report [format "%-26s %6s %11s %11s %9s %9s" "SRAM" level "arrival SS" "arrival FF" "lead SS" "lead FF"]
foreach sram $srams {
  lassign [sram_arrival $sram] slow fast
  puts $report [format "%-26s %6d %11.1f %11.1f %9.1f %9.1f" [$sram getName] \
                  [dict get $sram_levels [$sram getName]] $slow $fast \
                  [expr {[mean $all_slow] - $slow}] [expr {[mean $all_fast] - $fast}]]
}
puts $report ""
puts $report "Clock nets over 45 ps of slew at SS on the global route"
set over 0
foreach net [by_name [$block getNets]] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getType] ne "BLOCK" && [set slew [load_slew $net]] > 45.0} {
    puts $report [format "%-40s %-22s %8.1f" [$net getName] [[$driver getMaster] getName] $slew]
    incr over
  }
}
close $report
utl::info FLW 806 "Clock tree on the global route: mean [format %.1f [mean $all_slow]] ps and skew\
  [format %.1f $skew_slow] ps at SS, $over clock nets over 45 ps of slew."

# PORT REGISTERS
# A register on a port path must lie within 5% of the period of the mean register
# arrival. One more than 20 ps early at SS gets a BUFx2 at its clock pin.
set data_inputs [get_ports -filter "direction == input" {req_* res_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {req_* res_* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $latencies $name]} {
    dict set port_registers $name [lindex [dict get $latencies $name] 0]
  }
}
set port_mean [mean [dict values $port_registers]]
set delay_master [master BUFx2_ASAP7_75t_L]
set delayed 0
foreach name [lsort [dict keys $port_registers]] {
  set offset [expr {[dict get $port_registers $name] - $port_mean}]
  if {$offset >= -20.0} {
    continue
  }
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [sink_of $iterm] key x y
  set buffer [odb::dbInst_create $block $delay_master clock_port_delay_$delayed]
  set output [odb::dbNet_create $block clock_port_delay_${delayed}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  place_at $buffer $x $y
  utl::info FLW 807 "$name: [format %.1f [expr {-$offset}]] ps early at SS among the port registers, BUFx2 added."
  incr delayed
}
utl::info FLW 808 "[dict size $port_registers] port registers, mean [format %.1f $port_mean] ps at SS,\
  [format %.1f [expr {[tcl::mathfunc::max {*}[dict values $port_registers]] - [tcl::mathfunc::min {*}[dict values $port_registers]]}]] ps\
  apart, $delayed delayed."

# The rule that the router draws.
foreach net $long_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}

# TIMING REPAIR
# Repair runs on the placement estimate, as in the rest of the flow, with clock
# wires on M5.
detailed_placement
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
