set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set minimum_lead 35.0           ;# ps the SRAM clock must lead the registers at the fast corner

# DESIGN AT ONE CORNER
set process [dict get {slow SS typical TT fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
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
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  read_sdc constraints/func.sdc
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
  read_sdc constraints/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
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
  return $mean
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
set data_inputs [get_ports -filter "direction == input" {req_* res_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {req_* res_* scan_out*}]
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                    [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
  lappend port_cells [get_full_name $cell]
}
set port_registers {}
foreach cell [lsort -unique $port_cells] {
  if {[dict exists $register_pins $cell]} {
    lappend port_registers [dict get $register_pins $cell]
  }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 14 || [llength $port_registers] == 0} {
  utl::error FLW 741 "Found [llength $srams] SRAMs and [llength $port_registers] port registers."
}

# TABLE
puts ""
puts "Clock insertion delay of clk at the $corner corner, [file tail $database], $parasitics"
puts [format "%-22s %6s %9s %9s %9s %9s" leaves count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set register_mean [summary "all registers" [lmap pin $registers {insertion $pin}]]
set port_mean [summary "port registers" [lmap pin $port_registers {insertion $pin}]]
summary "SRAM clock pins" [lmap sram $srams {insertion [get_pins $sram/clk]}]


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
set late {}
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
set short {}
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

set failed 0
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
puts "clock report $corner: done"
