set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set targets [expr {[info exists ::env(CLOCK_TREE_TARGETS)] ? $::env(CLOCK_TREE_TARGETS) : "0"}]
set database $::env(CLOCK_DATABASE)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set minimum_lead 35.0           ;# ps the SRAM clock must lead the registers at the fast corner

if {$mode ni {func shift} || $targets ni {0 1}} {
  utl::error FLW 743 "CLOCK_MODE takes func or shift and CLOCK_TREE_TARGETS 0 or 1, not '$mode' and '$targets'."
}

# A placed database has no SPEF and is timed on a placement estimate only when
# CLOCK_ESTIMATE is 1, so that a missing SPEF cannot pass as an estimate.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"}]
if {![file exists $database]} {
  utl::error FLW 744 "No database $database."
}
if {!$estimate && ($spef eq "" || ![file exists $spef])} {
  utl::error FLW 744 "No SPEF '$spef' for $database. A placed database takes CLOCK_ESTIMATE=1."
}

# DESIGN AT ONE CORNER
# The sequential libraries are run-time copies whose clock gates pass the clock
# whatever SE is (scripts/clock_gate_liberty.py), as the sign-off's timing reads
# them. With the kit's files no clock passes the gates in shift mode. The ECO
# rounds' lead check gives no copies and reads the kit's files, which time the
# functional mode the same.
set process [dict get {slow SS typical TT fast FF} $corner]
set sequential [expr {[info exists ::env(CLOCK_SEQUENTIAL)] ? $::env(CLOCK_SEQUENTIAL) : ""}]
if {$sequential eq "" && $mode eq "shift"} {
  utl::error FLW 745 "The shift mode needs the run-time copies of the sequential libraries (CLOCK_SEQUENTIAL)."
}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    if {$group eq "SEQ" && $sequential ne ""} {
      set copy $sequential/asap7sc7p5t_SEQ_${vt}_${process}.lib
      if {![file exists $copy]} {
        utl::error FLW 745 "No run-time copy $copy."
      }
      read_liberty $copy
    } else {
      read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty $libraries/$sram.lib
}
read_db $database
# The 1.0 GHz revision gives its period, which the SDC takes when it is set.
if {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
  set clk_period $::env(CLOCK_PERIOD)
}
set ::clock_tree_built 1

# The SDC counts the port budgets from the register nearest the mean clock arrival,
# which it picks when it is read, so the parasitics come first: read before them,
# it picked a register whose unloaded tree was near the mean, and the setup spread
# of the fourth route's base read 18.6 ps at SS on port paths where sign-off read
# 60.7 ps. The SPEF is read again after the SDC for the loads that the SDC sets.
if {$estimate} {
  read_sdc constraints/$mode.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  read_sdc constraints/$mode.sdc
  read_spef $spef
  set parasitics [file tail $spef]
}
sta::worst_slack_cmd max

# ARRIVALS
# A leaf's insertion delay is midway between its early and late arrival, as sign-off
# counts the mean register arrival. An SRAM's lead is counted from its late arrival.
proc arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    utl::error FLW 740 "No clock arrives at [get_full_name $pin]."
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

proc insertion {pin} {
  return [expr {([arrival $pin min] + [arrival $pin max]) / 2}]
}

proc is_flop {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc summary {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
  return [list $mean [expr {$high - $low}]]
}

# LEAVES
set registers {}
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_flop $cell]} {
    lappend registers $pin
    dict set register_pins [get_full_name $cell] $pin
  }
}

# Registers on port paths: every register that a data input reaches or that reaches
# an output, the scan chain ends too, since scan_in and scan_out are timed in
# functional mode.
set port_registers {}
if {$mode eq "func"} {
  set data_inputs [get_ports -filter "direction == input" {req_* res_* scan_in*}]
  set data_outputs [get_ports -filter "direction == output" {req_* res_* scan_out*}]
  set port_cells {}
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                      [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
    lappend port_cells [get_full_name $cell]
  }
  foreach cell [lsort -unique $port_cells] {
    if {[dict exists $register_pins $cell]} {
      lappend port_registers [dict get $register_pins $cell]
    }
  }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 14 || ($mode eq "func" && [llength $port_registers] == 0)} {
  utl::error FLW 741 "Found [llength $srams] SRAMs and [llength $port_registers] port registers."
}

# TABLE
puts ""
puts "Clock insertion delay of clk at the $corner corner, $mode mode, [file tail $database], $parasitics"
puts [format "%-22s %6s %9s %9s %9s %9s" leaves count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
lassign [summary "all registers" [lmap pin $registers {insertion $pin}]] register_mean register_skew
if {$mode eq "func"} {
  set port_mean [lindex [summary "port registers" [lmap pin $port_registers {insertion $pin}]] 0]
}
summary "SRAM clock pins" [lmap sram $srams {insertion [get_pins $sram/clk]}]

set late {}
set short {}
if {$mode eq "func"} {
  # PORT REGISTER SPREAD
  # Registers on port paths must lie near their mean arrival, so the farthest ones are listed.
  set spread {}
  foreach pin $port_registers {
    lappend spread [list [expr {[insertion $pin] - $port_mean}] [get_full_name $pin]]
  }
  set spread [lsort -real -index 0 $spread]
  puts ""
  puts "Port registers farthest from their mean arrival of [format %.1f $port_mean] ps"
  foreach entry [concat [lrange $spread 0 2] [lrange $spread end-2 end]] {
    puts [format "%+9.1f ps  %s" {*}$entry]
  }

  puts ""
  puts [format "%-34s %16s %12s" "SRAM clock pin" "late arrival (ps)" "ahead (ps)"]
  foreach sram [lsort $srams] {
    set sram_arrival [arrival [get_pins $sram/clk] max]
    set lead [expr {$register_mean - $sram_arrival}]
    puts [format "%-34s %16.1f %12.1f" $sram/clk $sram_arrival $lead]
    if {$lead < $minimum_lead} {
      lappend late $sram
    }
  }

  # HOLD AT THE SRAM INPUTS
  # The early SRAM clock is there for the macros' hold, so the worst hold slack of
  # each macro's inputs is shown at every corner.
  puts ""
  puts [format "%-28s %6s %16s  %s" "SRAM" inputs "worst hold (ps)" "at pin"]
  foreach sram [lsort $srams] {
    set worst 1e30
    set worst_pin ""
    set inputs 0
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      incr inputs
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_property $pin lib_pin_name]
      }
    }
    if {$worst_pin eq ""} {
      utl::error FLW 742 "No input of $sram has a hold check."
    }
    puts [format "%-28s %6d %16.1f  %s" $sram $inputs $worst $worst_pin]
    if {$worst < 0} {
      lappend short $sram
    }
  }

  # SETUP SLACK SPREAD
  # The 1.0 GHz revision takes 41.7 ps from every internal path, so the setup slack
  # is shown in 10 ps bins from 0 to 60 ps at the slow corner.
  if {$corner eq "slow"} {
    set bins [dict create]
    set endpoints 0
    set lowest 1e30
    foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells $srams] -filter "direction == input"] [all_outputs]] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      incr endpoints
      set lowest [expr {min($lowest, $slack)}]
      if {$slack < 0} {
        set bin "below 0"
      } elseif {$slack < 60} {
        set low [expr {int($slack / 10) * 10}]
        set bin [format "%2d to %2d" $low [expr {$low + 10}]]
      } else {
        set bin "60 and more"
      }
      dict incr bins $bin
    }
    puts ""
    puts "Setup slack of $endpoints timed endpoints at the slow corner, worst [format %.1f $lowest] ps"
    foreach bin {"below 0" " 0 to 10" "10 to 20" "20 to 30" "30 to 40" "40 to 50" "50 to 60" "60 and more"} {
      set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
      puts [format "%-12s %6d" $bin $count]
    }
  }
}

# CLOCK TREE
# Each clock's tree from its port through buffers, inverters and the clock gates'
# CLK to GCLK, down to the register and SRAM clock pins and any other load. A tree
# builder's dummy inverter has no output net and ends the walk.
proc clock_tree {port srams} {
  set found {}
  set nets [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[$lib_cell is_buffer] || [$lib_cell is_inverter]} {
        set kind "buffers and inverters"
      } elseif {[get_property $cell is_clock_gate] && [get_property $load lib_pin_name] eq "CLK"} {
        set kind "clock gates"
      } elseif {[get_full_name $cell] in $srams} {
        set kind "SRAM clock pins"
      } elseif {[get_property $load is_register_clock]} {
        set kind "register clock pins"
      } else {
        set kind "other loads"
      }
      dict set found $load $kind
      if {$kind ni {"buffers and inverters" "clock gates"}} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[$output net] ne "NULL"} {
        dict set found $output $kind
        lappend nets [$output net]
      }
    }
  }
  return $found
}

set tree [dict merge [clock_tree clk $srams] [clock_tree apb_clk $srams]]
if {![dict size $tree]} {
  utl::error FLW 746 "No clock tree pins found from clk and apb_clk."
}

# Every register and SRAM clock pin must lie on a walked tree and every tree pin
# must carry a clock, or the slews below would leave part of the tree out.
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree $pin]} {
    incr missing
  }
}
set unclocked 0
dict for {pin kind} $tree {
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
if {$missing || $unclocked} {
  utl::error FLW 746 "$missing register clock pins lie off the walked trees, and $unclocked tree pins carry no clock."
}

# CLOCK TREE SLEW
set slew_limit 60.0
set slews {}
set kinds {}
set slews_over 0
dict for {pin kind} $tree {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    utl::error FLW 747 "No slew at [get_full_name $pin]."
  }
  lappend slews [list $slew [get_full_name $pin]]
  dict incr kinds $kind
  if {$slew > $slew_limit} {
    incr slews_over
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_slew [lindex $slews 0 0]
puts ""
puts "Clock tree slew of clk and apb_clk at the $corner corner, $mode mode"
puts [format "%-22s %6s" "clock tree pins" count]
foreach kind {"buffers and inverters" "clock gates" "register clock pins" "SRAM clock pins" "other loads"} {
  puts [format "%-22s %6d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts [format "%-22s %6d" "all pins read" [dict size $tree]]
puts [format "%-22s %6d" "over [format %.0f $slew_limit] ps" $slews_over]
puts ""
puts [format "%9s  %s" "slew (ps)" "worst pins"]
foreach entry [lrange $slews 0 4] {
  puts [format "%9.1f  %s" {*}$entry]
}

# SKEW ON THE WORST PATHS
# The skew term of the worst setup and of the worst hold path between two register
# or SRAM clock pins is the capture arrival less the launch arrival, plus the clock
# reconvergence pessimism removed for setup and less it for hold, so that a positive
# term helps setup and costs hold. The pessimism is read from the path's report,
# whose slack must be that of the path found.
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

if {$mode eq "func"} {
  set rows {}
  foreach {check side launch_side capture_side} {setup max max min hold min min max} {
    set found ""
    foreach end [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
                   -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] {
      if {![$end is_check]} {
        continue
      }
      set end_pin [$end pin]
      set launch_pin [clock_pin [get_cells -of_objects [[[$end path] start_path] pin]]]
      set capture_pin [clock_pin [get_cells -of_objects $end_pin]]
      if {$launch_pin ne "" && $capture_pin ne ""} {
        set found $end
        break
      }
    }
    if {$found eq ""} {
      utl::error FLW 748 "No $check check between two clock pins."
    }
    set slack [sta::time_sta_ui [$found slack]]
    set launch [arrival $launch_pin $launch_side]
    set capture [arrival $capture_pin $capture_side]
    if {abs($capture - [sta::time_sta_ui [$found target_clk_delay]]) > 0.05} {
      utl::error FLW 748 "The $check capture arrival at [get_full_name $capture_pin] is [format %.2f $capture] ps,\
        the path's is [format %.2f [sta::time_sta_ui [$found target_clk_delay]]] ps."
    }
    sta::redirect_string_begin
    report_checks -path_delay $side -from $launch_pin -to $end_pin -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $text -> crpr]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported]
        || abs($reported - $slack) > 0.01} {
      utl::error FLW 748 "The $check report from [get_full_name $launch_pin] to [get_full_name $end_pin] gives no\
        reconvergence pessimism or another slack than [format %.3f $slack] ps."
    }
    set crpr [expr {abs($crpr)}]
    set skew_term [expr {$check eq "setup" ? $capture - $launch + $crpr : $capture - $launch - $crpr}]
    lappend rows [format "%-6s %11.1f %12.1f %13.1f %10.1f %15.1f" $check $slack $launch $capture $crpr $skew_term]
    lappend rows "       from [get_full_name $launch_pin] to [get_full_name $end_pin]"
  }
  puts ""
  puts "Skew term on the worst paths at the $corner corner"
  puts [format "%-6s %11s %12s %13s %10s %15s" check "slack (ps)" "launch (ps)" "capture (ps)" "CRPR (ps)" "skew term (ps)"]
  puts [join $rows \n]
}

# CLOCK TREE TARGETS
# The designed tree must meet these at SS in skew and mean insertion delay of the
# clk registers and in slew at every clock tree pin in both modes. They fail the
# report only with CLOCK_TREE_TARGETS=1, and are shown at TT and FF as well.
set skew_limit 60.0
set mean_limit 350.0
set judged [expr {$targets && $corner eq "slow"}]
set figures {}
if {$mode eq "func"} {
  lappend figures "register skew" $register_skew $skew_limit ""
  lappend figures "mean register insertion" $register_mean $mean_limit ""
}
lappend figures "clock tree slew" $worst_slew $slew_limit " ($slews_over of [dict size $tree] pins over)"
puts ""
if {$judged} {
  puts "Clock tree targets at the $corner corner, $mode mode, judged"
} elseif {$corner ne "slow"} {
  puts "Clock tree targets at the $corner corner, $mode mode, not judged (judged at the slow corner only)"
} else {
  puts "Clock tree targets at the $corner corner, $mode mode, not judged (CLOCK_TREE_TARGETS=0)"
}
puts [format "%-24s %10s %10s  %s" target "value (ps)" "limit (ps)" result]
set missed {}
foreach {target value limit note} $figures {
  puts [format "%-24s %10.1f %10.1f  %s" $target $value $limit [expr {$value > $limit ? "missed" : "met"}]]
  if {$value > $limit} {
    lappend missed [list "$target of [format %.1f $value] ps over the [format %.0f $limit] ps target" $note]
  }
}

set failed 0
if {$judged} {
  foreach {target note} [concat {*}$missed] {
    puts "FAIL: $target at the $corner corner, $mode mode$note"
    set failed 1
  }
}
if {$corner eq "fast" && [llength $late]} {
  puts "FAIL: [llength $late] SRAM clock pins lead the mean register arrival by less than $minimum_lead ps at the fast corner"
  set failed 1
}
if {[llength $short]} {
  puts "FAIL: [llength $short] SRAMs have a hold miss at their inputs at the $corner corner: [join $short {, }]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock report $corner $mode: done"
