# DRIVER CURVE
# The transition that the SDC's driver of the inputs makes into a lumped load, at
# one corner, over a grid of loads, for scripts/write_model.py. A netlist of
# ports without loads takes each load as a pin load on a port of its own.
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
puts $file "endmodule"
close $file
read_verilog $netlist
link_design driver_curve
set_driving_cell -lib_cell $cell -pin $pin [all_inputs]
set file [open $logs/driver_$corner.tsv w]
foreach port $ports load $loads {
  set_load -pin_load $load [get_ports $port]
}
foreach port $ports load $loads {
  puts $file [join [list curve $load [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]] \t]
}
close $file
puts "HANDOFF driver: $cell/$pin at the $corner corner, [llength $loads] loads to $top fF"
