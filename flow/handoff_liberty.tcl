set out $::env(HANDOFF_OUT)
set logs $::env(HANDOFF_LOGS)
set corner $::env(HANDOFF_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]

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
read_db $::env(HANDOFF_DATABASE)
read_spef $out/spef/mgt_$corner.spef

# PARASITICS
# A driver with loads but no parasitics would leave its net without wire delay in
# the model. Drivers of unloaded nets (unused SRAM outputs, unread ports, spare
# ties) are expected.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> unannotated partial]} {
  utl::error FLW 778 "The parasitic annotation report gives no counts of unannotated drivers."
}
if {$partial > 0} {
  utl::error FLW 779 "$partial drivers are only partly annotated at the $corner corner."
}
set drivers {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
  lappend drivers $name
}
if {[llength $drivers] != $unannotated} {
  utl::error FLW 780 "The annotation report counts $unannotated unannotated drivers and lists [llength $drivers]."
}
set bare 0
foreach name $drivers {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  # An unconnected pin, such as the output of a clock tree's dummy load, has the net NULL.
  if {$net in {"" NULL}} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    utl::warn FLW 775 "[get_full_name $net] drives $loads loads and has no parasitics."
    incr bare
  }
}
if {$bare > 0} {
  utl::error FLW 776 "$bare loaded nets have no parasitics at the $corner corner."
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model is written from the functional SDC of this revision without its
# set_driving_cell lines. A driving cell would add its delay at every input,
# at clk too, and so to every clock-to-output arc and every check.
set file [open $out/constraints/func.sdc]
set lines [split [read $file] \n]
close $file
set model_sdc $logs/model_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}] \n]
close $file
read_sdc $model_sdc

# With no driver and no input transition every input port has a slew of zero.
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0.0} {
    utl::error FLW 777 "Input [get_full_name $port] has a slew of [get_property $port slew_max] ps, so a driver is still set."
  }
}

# MODEL
# write_timing_model leaves out the timing derates of the SDC.
file mkdir $out/lib
write_timing_model -library_name mgt_$corner -cell_name mgt $out/lib/mgt_$corner.lib

puts "HANDOFF liberty: $corner model, [expr {[clock seconds] - $start}] s"
