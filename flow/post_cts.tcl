# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own on the tree net whose arrival brings
# the SRAM clock about 65 ps ahead of the mean register arrival at the slow corner.
# That covers the macros' 50 ps of hold at the fast corner, and the paths into the
# macros keep enough setup slack to pay for it. A tap is chosen by the arrival at
# the driver of its net plus an estimate for the tap buffer and the wire to the
# macro. The tree offers only a few levels, and taps load the nets that they hang
# on, so a tap that lands outside 40 to 120 ps ahead of the mean register arrival,
# measured again after each round, is chosen again with its error, up to four
# times. The SRAM side is its late arrival, so the lead is counted conservatively.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set early 65.0
set early_window {40.0 120.0}
set tap_delay 90.0              ;# ps of the tap buffer into the macro pin, measured
set wire_delay 0.25             ;# ps per um from the tap net's driver to the macro

proc slow_arrival {pin} {
  set latest -1e30
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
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

sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk slow]

# Arrival at the driver of every net of the tree
set drivers {}
foreach net [tree_nets [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      lappend drivers [list $net [slow_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] $x $y]
    }
  }
}

set taps {}
set tap_number 0
foreach sram [dict keys $::sram_clock_nets] {
  set pin [[$block findInst $sram] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_number]
  set tap_net [odb::dbNet_create $block sram_clock_$tap_number]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  $tap setLocation [expr {$pin_x - [[$tap getMaster] getWidth]}] $pin_y
  $tap setPlacementStatus PLACED
  dict set taps $sram [list $tap 0.0]
  incr tap_number
}

set pending [dict keys $taps]
for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
  foreach sram $pending {
    lassign [dict get $taps $sram] tap correction
    set pin [[$block findInst $sram] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set target [expr {$register_mean - $early - $correction}]
    set best ""
    set best_error 1e30
    foreach driver $drivers {
      lassign $driver net arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set error [expr {abs($arrival + $tap_delay + $wire_delay * $distance - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  # The taps load the nets that they hang on, which moves the registers too.
  set register_mean [mean_clock_arrival clk slow]
  set pending {}
  dict for {sram entry} $taps {
    lassign $entry tap correction
    set lead [expr {$register_mean - [slow_arrival [get_pins $sram/clk]]}]
    if {$lead < [lindex $early_window 0] || $lead > [lindex $early_window 1]} {
      lappend pending $sram
      dict set taps $sram [list $tap [expr {$correction + $early - $lead}]]
    }
  }
}

set report [open $::env(REPORTS_DIR)/4_sram_clock_taps.rpt w]
puts $report [format "%-28s %-36s %10s %10s" sram "tap net" "clock (ps)" "early (ps)"]
dict for {sram entry} $taps {
  set tap [lindex $entry 0]
  set arrival [slow_arrival [get_pins $sram/clk]]
  puts $report [format "%-28s %-36s %10.1f %10.1f" $sram [[[$tap findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
}
puts $report "mean register arrival [format %.1f $register_mean] ps at the slow corner"
close $report

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
