set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set minimum_lead 35.0           ;# ps the SRAM clock must lead the registers at the fast corner

# DESIGN AT ONE CORNER
set process [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty $libraries/$sram.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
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

set port_cells {}
set request_inputs [get_ports -filter "direction == input" {req_* res_*}]
set result_outputs [get_ports -filter "direction == output" {req_* res_*}]
foreach cell [concat [get_fanout -from $request_inputs -endpoints_only -flat -only_cells] \
                    [get_fanin -to $result_outputs -startpoints_only -flat -only_cells]] {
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
summary "port registers" [lmap pin $port_registers {insertion $pin}]
summary "SRAM clock pins" [lmap sram $srams {insertion [get_pins $sram/clk]}]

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

if {$corner eq "fast" && [llength $late]} {
  puts "FAIL: [llength $late] SRAM clock pins lead the mean register arrival by less than $minimum_lead ps at the fast corner"
  exit 1
}
puts "clock report $corner: done"
