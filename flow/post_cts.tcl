# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ORDER
# Every list of objects that this hook edits, or names new cells and nets from, is
# taken in the order of the objects' names, so that every build takes the same
# decisions in the same order. A sort of the objects themselves would follow their
# handles, that is memory addresses.
proc by_name {objects} {
  return [lmap entry [lsort -index 0 [lmap object $objects {list [$object getName] $object}]] {lindex $entry 1}]
}
proc by_full_name {objects} {
  return [lmap entry [lsort -unique -index 0 [lmap object $objects {list [get_full_name $object] $object}]] \
            {lindex $entry 1}]
}

# LONG LEAF NETS
# Where the tree builder left a leaf net of flops spread wider than 70 um, such as
# one of a walk context's gated clock that spanned 93 um with two flops, its far
# clock pin came to 62 ps of slew at the typical corner against 60. The driver of
# each such leaf becomes the stronger BUFx16f.
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set long_leaves 0
foreach net [by_name [[ord::get_db_block] getNets]] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set leaf 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [$master getName]] || [$master getType] eq "BLOCK"} {
      set leaf 0
    } elseif {[string match *INV* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      # An inverter that drives nothing is one of the tree builder's dummy loads.
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || !$leaf || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
                  / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$span > 70.0} {
    $driver swapMaster $leaf_master
    incr long_leaves
  }
}
utl::info FLW 734 "Gave $long_leaves clock leaf nets wider than 70 um a BUFx16f driver."
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock pin gets a branch of its own from a point of the register tree,
# chosen so that the SRAM clock leads the mean register arrival by at least 40 ps
# at the fast corner, which is about 65 to 90 ps at the slow corner. That covers
# the macros' 50 ps of hold at every corner, and the paths into the macros keep
# enough setup slack to pay for it. The lead is judged at the fast corner, where a
# lead made of buffer delay is smallest, and the SRAM side is its late arrival.
#
# A branch ends in a tap buffer at the macro's clock pin. Where the tree point lies
# farther than 30 um from the pin, the branch is a line of repeaters at most 60 um
# apart, run through the strip above the macro row, so that no wire of the branch
# is long. A tap that had hung by one wire on a tree net 120 um away lost 110 ps to
# that wire once routed, against 40 ps in the placement estimate. At the east end
# no tree point within 100 um arrives early enough, so a line is needed there.
# Each branch is measured after placement and chosen again, up to five times, if
# its fast lead lies outside the window; its measured delay then replaces the
# estimate.
#
# ORFS sources this hook inside a procedure, so the variables that the procedures
# below share are made global here.
global register_mean dbu taps points fast_aim fast_window line_y direct_reach repeater_pitch \
  repeater_master tap_fast wire_fast stage_fast
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set fast_aim 55.0                ;# ps of lead aimed at, fast corner
set fast_window {40.0 85.0}      ;# ps of lead accepted, fast corner
set direct_reach 30.0            ;# um within which the tap hangs on the tree net itself
set repeater_pitch 60.0          ;# um between repeaters of a line
# The lines run 6 um below the top of the core, above the 84 um macro row.
set line_y [expr {[[$block getCoreArea] yMax] - round(6.0 * $dbu)}]
# First estimates at the fast corner, in ps: the tap buffer into the macro pin, a
# direct tap's wire per um, and a repeater stage.
set tap_fast 45.0
set wire_fast 0.15
set stage_fast 14.0

# Late arrival of the rising clock at a pin, per corner, in ps.
proc corner_arrivals {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set found $corner [sta::time_sta_ui $time]
    }
  }
  if {![dict exists $found slow] || ![dict exists $found fast]} {
    utl::error FLW 731 "No clock arrival at [get_full_name $pin] at both corners."
  }
  return $found
}

# The tree below a net, through clock and port buffers but not through clock gates.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # The tree builder's dummy loads drive nothing.
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

# The path of a line from a tree point to a macro pin, through the strip above the
# macro row, as a list of corners.
proc line_path {x y pin_x pin_y} {
  global line_y
  return [list [list $x $y] [list $x $line_y] [list $pin_x $line_y] [list $pin_x $pin_y]]
}

proc path_length {corners} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Points along the path, every step from its start, short of its end.
proc path_points {corners step} {
  set found {}
  set walked 0
  set next $step
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length && $length > 0} {
      set f [expr {double($next - $walked) / $length}]
      lappend found [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
      set next [expr {$next + $step}]
    }
    incr walked $length
  }
  return $found
}

sta::worst_slack_cmd max
set register_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]

# Tree points: every buffer pin of a tree net that drives further tree buffers, with
# its arrivals. Leaf nets arrive too late to give a lead.
set points {}
foreach net [tree_nets [$block findNet clk]] {
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inner 1
    }
  }
  if {!$inner} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend points [list [$net getName] [corner_arrivals $pin] $x $y [get_full_name $pin]]
  }
}
# By pin name, so that of two points equally near the aim the same one wins in every build.
set points [lsort -index 4 $points]

# The branch from a point to an SRAM: the repeater positions, empty for a direct tap.
proc branch_repeaters {point pin_x pin_y} {
  global dbu direct_reach repeater_pitch
  lassign $point net arrivals x y
  set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
  if {$distance <= $direct_reach} {
    return {}
  }
  set corners [line_path $x $y $pin_x $pin_y]
  set step [expr {round($repeater_pitch * $dbu)}]
  set count [expr {int(ceil(double([path_length $corners]) / $step)) - 1}]
  set count [expr {max($count, 1)}]
  set step [expr {[path_length $corners] / ($count + 1)}]
  return [lrange [path_points $corners $step] 0 [expr {$count - 1}]]
}

# The predicted fast lead of a branch from a point, with the SRAM's correction.
proc predicted_lead {point pin_x pin_y correction} {
  global register_mean dbu tap_fast wire_fast stage_fast
  lassign $point net arrivals x y
  set repeaters [branch_repeaters $point $pin_x $pin_y]
  if {[llength $repeaters]} {
    set branch [expr {[llength $repeaters] * $stage_fast + $tap_fast}]
  } else {
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set branch [expr {$wire_fast * $distance + $tap_fast}]
  }
  return [expr {[dict get $register_mean fast] - [dict get $arrivals fast] - $branch - $correction}]
}

# The point whose branch comes nearest the aim, among those not yet tried.
proc choose_point {sram} {
  global taps points fast_aim fast_window
  lassign [dict get $taps $sram] tap correction tried
  lassign [[[[ord::get_db_block] findInst $sram] findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1e30
  foreach point $points {
    if {[lindex $point 4] in $tried} {
      continue
    }
    set lead [predicted_lead $point $pin_x $pin_y $correction]
    if {$lead < [lindex $fast_window 0] || $lead > [lindex $fast_window 1]} {
      continue
    }
    set repeaters [llength [branch_repeaters $point $pin_x $pin_y]]
    # Among points of about the same lead, the branch with fewer repeaters wins.
    set error [expr {abs($lead - $fast_aim) + 5.0 * $repeaters}]
    if {$error < $best_error} {
      set best $point
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 732 "No point of the register tree gives $sram a lead of [join $fast_window { to }] ps at the fast corner."
  }
  return $best
}

# Build the branch of an SRAM from a point, removing its earlier repeaters.
proc build_branch {sram point} {
  global taps dbu repeater_master
  set block [ord::get_db_block]
  lassign [dict get $taps $sram] tap correction tried
  set index [string range [$tap getName] [string length sram_clock_tap_] end]
  foreach inst [by_name [$block getInsts]] {
    if {[string match "sram_clock_line_${index}_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [[[$block findInst $sram] findITerm clk] getAvgXY] found pin_x pin_y
  set net [$block findNet [lindex $point 0]]
  set stage 0
  foreach position [branch_repeaters $point $pin_x $pin_y] {
    lassign $position x y
    set repeater [odb::dbInst_create $block $repeater_master sram_clock_line_${index}_$stage]
    # Sign-off reads the layout flat and refuses a net named like an instance.
    set output [odb::dbNet_create $block sram_clock_line_net_${index}_$stage]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net $output
    incr stage
  }
  $input connect $net
  return $stage
}

set taps {}
set tap_number 0
foreach sram [lsort [dict keys $::sram_clock_nets]] {
  set pin [[$block findInst $sram] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_number]
  set tap_net [odb::dbNet_create $block sram_clock_$tap_number]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  $tap setLocation [expr {$pin_x - [[$tap getMaster] getWidth]}] $pin_y
  $tap setPlacementStatus PLACED
  # tap instance, correction of the prediction in ps, points already tried
  dict set taps $sram [list $tap 0.0 {}]
  incr tap_number
}

set pending [dict keys $taps]
set chosen {}
for {set pass 0} {$pass < 5 && [llength $pending]} {incr pass} {
  foreach sram $pending {
    set point [choose_point $sram]
    lassign [dict get $taps $sram] tap correction tried
    dict set taps $sram [list $tap $correction [concat $tried [list [lindex $point 4]]]]
    build_branch $sram $point
    dict set chosen $sram $point
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set pending {}
  dict for {sram entry} $taps {
    lassign $entry tap correction tried
    set point [dict get $chosen $sram]
    lassign [[[$block findInst $sram] findITerm clk] getAvgXY] found pin_x pin_y
    set lead [expr {[dict get $register_mean fast] - [dict get [corner_arrivals [get_pins $sram/clk]] fast]}]
    if {$lead < [lindex $fast_window 0] || $lead > [lindex $fast_window 1]} {
      # The error of this branch's prediction corrects the next choice.
      set correction [expr {$correction + [predicted_lead $point $pin_x $pin_y $correction] - $lead}]
      lappend pending $sram
    }
    dict set taps $sram [list $tap $correction $tried]
  }
}

set report [open $::env(REPORTS_DIR)/4_sram_clock_taps.rpt w]
puts $report [format "%-26s %-40s %9s %9s %9s %9s" sram "tree point" repeaters "clk (ps)" "slow (ps)" "fast (ps)"]
dict for {sram entry} $taps {
  set point [dict get $chosen $sram]
  set index [string range [[lindex $entry 0] getName] [string length sram_clock_tap_] end]
  set repeaters [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_line_${index}_*]]
  set at_sram [corner_arrivals [get_pins $sram/clk]]
  puts $report [format "%-26s %-40s %9d %9.1f %9.1f %9.1f" $sram [lindex $point 4] $repeaters \
    [dict get $at_sram slow] [expr {[dict get $register_mean slow] - [dict get $at_sram slow]}] \
    [expr {[dict get $register_mean fast] - [dict get $at_sram fast]}]]
}
puts $report "mean register arrival [format %.1f [dict get $register_mean slow]] ps at the slow corner,\
  [format %.1f [dict get $register_mean fast]] ps at the fast corner; the last two columns are the leads"
if {[llength $pending]} {
  puts $report "outside the fast window of [join $fast_window { to }] ps: [join $pending {, }]"
}
close $report
if {[llength $pending]} {
  utl::warn FLW 733 "SRAM clock taps outside the fast window: [join $pending {, }]"
}

# PORT REGISTERS
# A register on a port path must be clocked within 5% of the period of the mean
# register arrival. The ends of the scan chains count as well, since scan_in and
# scan_out are timed in functional mode, and a chain can end on a walk-context
# register under a shallow gated subtree (64 ps early at SS on the second route).
# Arrivals are taken midway between early and late, as the port budgets take the
# mean. A register more than 15 ps early gets BUFx2 stages at its clock pin, and
# one more than 15 ps late moves to the net of its own tree whose driver, within
# 40 um or else 80 um, brings it nearest the mean. Two passes, since each changes
# the mean.
#
# A leaf takes at most four moved pins over both passes, and none once it drives
# 20 clock pins (the tree builder's leaves drive 12 on average). Without that cap
# the third route's balancing hung 44 pins on one leaf (clknet_leaf_275_clk_regs),
# whose pins then read 163 ps of slew at SS once routed and came 40 ps late; the
# ECO stage had to move them again, and the leaves that took them broke the clock
# pin slew limit at TT. A late register that finds no leaf under the cap stays
# where it is and is reported.
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    utl::error FLW 735 "No clock arrival at [get_full_name $pin] at the slow corner."
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

set data_inputs [get_ports -filter "direction == input" {req_* res_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {req_* res_* scan_out*}]
set port_pins {}
foreach cell [by_full_name [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                              [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]]] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne "" && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_pins $pin
  }
}
set port_reach [expr {round(40.0 * $dbu)}]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
set move_cap 4
set fanout_cap 20
set taken {}
for {set pass 0} {$pass < 2} {incr pass} {
  sta::worst_slack_cmd max
  set port_mean [mean_clock_arrival clk slow]
  set leaves {}
  foreach net [by_name [$block getNets]] {
    if {[regexp {^clknet_(?:leaf_)?\d+(?:_\d+)*_(clk_regs|u_.*)$} [$net getName] -> root]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lassign [$iterm getAvgXY] found x y
          dict lappend leaves $root [list $net $x $y [slow_arrival $driver_pin]]
        }
      }
    }
  }
  set moved 0
  set early 0
  set late 0
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set offset [expr {[slow_arrival $pin] - $port_mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {$offset < -15.0} {
      set count [expr {max(1, int(round((-$offset - 5.0) / 15.0)))}]
      $iterm disconnect
      lassign [$inst getLocation] x y
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master port_clock_delay_${delayed}_$stage]
        set output [odb::dbNet_create $block port_clock_delay_net_${delayed}_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
      }
      $iterm connect $net
      utl::info FLW 736 "[get_full_name $pin]: [format %.1f [expr {-$offset}]] ps early at SS, $count BUFx2 added."
      incr delayed
    } elseif {$offset > 15.0 && [regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set wire 0.0
      foreach leaf [dict get $leaves $root] {
        if {[lindex $leaf 0] eq $net} {
          set wire [expr {$offset + $port_mean - [lindex $leaf 3]}]
        }
      }
      set best ""
      set best_offset $offset
      foreach reach [list $port_reach [expr {2 * $port_reach}]] {
        foreach leaf [dict get $leaves $root] {
          lassign $leaf candidate x y arrival
          set estimate [expr {$arrival + $wire - $port_mean}]
          set name [$candidate getName]
          if {([dict exists $taken $name] && [dict get $taken $name] >= $move_cap)
              || [llength [$candidate getITerms]] - 1 >= $fanout_cap} {
            continue
          }
          if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && abs($estimate) < abs($best_offset) - 5.0} {
            set best $candidate
            set best_offset $estimate
          }
        }
        if {$best ne ""} {
          break
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict incr taken [$best getName]
        incr moved
        utl::info FLW 737 "[get_full_name $pin]: [format %.1f $offset] ps late at SS on [$net getName],\
          moved to [$best getName] ([format %+.1f $best_offset] ps estimated)."
      } else {
        utl::warn FLW 738 "[get_full_name $pin]: [format %.1f $offset] ps late at SS, no earlier leaf within reach\
          and under the cap."
      }
    }
  }
  utl::info FLW 739 "Pass $pass, [llength $port_pins] port registers from [format %.1f $early] to\
    [format %+.1f $late] ps of the mean at SS: $delayed delayed so far, $moved moved to an earlier leaf."
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
