set results $::env(FLOW_RESULTS)
set stage $::env(FLOW_STAGE)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# DESIGN AND CORNERS
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
    read_liberty -corner $corner $libraries/$sram.lib
  }
}
read_db $results/$stage.odb
read_sdc $results/$::env(FLOW_SDC_NAME)
# The routed design has extracted parasitics, the earlier stages an estimate.
if {[info exists ::env(FLOW_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(FLOW_CLOCK_WIRES)]} {
    set_wire_rc -clock -layer $::env(FLOW_CLOCK_WIRES)
  }
  estimate_parasitics -placement
}

# SLACK
puts "STAGE $stage"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# WORST PATHS
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -digits 1 -fields {fanout slew}
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

# AREA AND CELLS
report_design_area
set counts {}
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict incr counts macro
    continue
  }
  switch -glob $master {
    TAPCELL* { dict incr counts tap; continue }
    FILLER* - DECAP* { dict incr counts filler; continue }
    BUF* - HB* { dict incr counts buffer }
    INV* { dict incr counts inverter }
    SDF* { dict incr counts scan_flop }
    DFF* { dict incr counts plain_flop }
    ICG* { dict incr counts clock_gate }
    TIE* { dict incr counts tie }
    default { dict incr counts logic }
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts "cells without taps, fill and macros $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
dict for {kind count} $counts {
  puts "  $kind $count"
}
