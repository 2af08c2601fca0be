set out $::env(HANDOFF_OUT)
set logs $::env(HANDOFF_LOGS)
set corner $::env(HANDOFF_CORNER)
set step $::env(MODEL_DRIVER_STEP)
set top $::env(MODEL_DRIVER_TOP)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source [file dirname [info script]]/model_timing.tcl

set process [dict get {slow SS typical TT fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
  }
}
lassign [model_sdc_driver [model_sdc_commands $out/constraints/func.sdc]] cell pin

# LUMPED LOADS
# Each port drives the input of one buffer and takes its load as a pin load, so
# the arrival at the buffer is the driver's delay. The SDC's derates of all cells
# apply, as in the sweep.
set loads {}
for {set i 0} {$i * $step <= $top} {incr i} {
  lappend loads [format %.2f [expr {$i * $step}]]
}
set netlist $logs/driver_$corner.v
set file [open $netlist w]
set ports {}
for {set i 0} {$i < [llength $loads]} {incr i} {
  lappend ports p$i
}
puts $file "module driver_curve ([join $ports {, }]);"
puts $file "  input [join $ports {, }];"
foreach port $ports {
  puts $file "  $cell load_$port (.A($port));"
}
puts $file "endmodule"
close $file
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $netlist
link_design driver_curve
foreach command [model_sdc_commands $out/constraints/func.sdc] {
  if {[regexp {^set_timing_derate -(cell|net)_delay -(early|late) [0-9.]+$} $command]} {
    eval $command
  }
}
create_clock -name driver -period 10000
set_input_delay 0 -clock driver [all_inputs]
set_driving_cell -lib_cell $cell -pin $pin [all_inputs]
foreach port $ports load $loads {
  set_load -pin_load $load [get_ports $port]
}

# CURVE
# The total load of each port's net, then the transition at the port and the
# delay to the buffer, late and early, for a rise and a fall.
set file [open $logs/driver_$corner.tsv w]
foreach port $ports {
  set load [lindex [model_port_net $port] 0]
  set figures [list $load]
  foreach property {slew_max_rise slew_max_fall} {
    lappend figures [get_property [get_ports $port] $property]
  }
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend figures [get_property [get_pins load_$port/A] $property]
  }
  foreach property {slew_min_rise slew_min_fall} {
    lappend figures [get_property [get_ports $port] $property]
  }
  puts $file [join [list curve {*}$figures] \t]
}
close $file
puts "HANDOFF driver: $cell/$pin at the $corner corner, [llength $loads] loads to $top fF"
