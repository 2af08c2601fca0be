set out $::env(HANDOFF_OUT)
set logs $::env(HANDOFF_LOGS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set transitions $::env(MODEL_TRANSITIONS)
set loads $::env(MODEL_LOADS)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]
source [file dirname [info script]]/model_timing.tcl

# DESIGN AT ONE CORNER
# One corner's libraries only: with several corners loaded, a view written for
# the fast corner can take the slow delays.
set process [dict get {slow SS typical TT fast FF} $corner]
model_read_libraries $libraries $::env(MODEL_SEQUENTIAL) $process
read_db $::env(HANDOFF_DATABASE)
read_spef $out/spef/mgt_$corner.spef
model_check_annotation $corner

# CONTEXT
# The mode's SDC without its port delays, drivers, loads and clock uncertainty,
# which are the chip's, and with a delay of 0 at every port of a clock, so that a
# slack at a port is the period less the block's own requirement or delay there.
# The resets' input delays of no clock and their bounds are left out too: the
# models give the resets no arc, and the model check times the bounds.
set commands [model_sdc_commands $out/constraints/$mode.sdc]
set port_clocks [model_port_clocks $commands]
set context $logs/model_${mode}_${corner}.sdc
set file [open $context w]
puts $file [join [model_context_commands $commands 0] \n]
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  if {$clock ne ""} {
    puts $file "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
}
close $file
read_sdc $context

set clock_ports {}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set clock_of [get_full_name $source] [get_full_name $clock]
  }
}
set constants {}
foreach command $commands {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $command -> ports]} {
    lappend constants {*}$ports
  }
}

# PORTS
# Each port's role: a clock, a port of a clock, a port with an input delay of no
# clock (a reset), a constant of the mode, or an input that drives nothing. The capacitance is that of the
# port's net with its SPEF.
set tsv [open $logs/model_${mode}_${corner}.tsv w]
puts $tsv [join [list axis transition {*}$transitions] \t]
puts $tsv [join [list axis load {*}$loads] \t]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $tsv [join [list area [expr {double([$die dx]) / $dbu * [$die dy] / $dbu}]] \t]
foreach clock [all_clocks] {
  puts $tsv [join [list period [get_full_name $clock] [get_property $clock period]] \t]
}
set inputs {}
set outputs {}
set resets {}
set data_inputs {}
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set direction [get_property [get_ports $port] direction]
  lassign [model_port_net $port] capacitance fanout
  set clock ""
  if {$port in $clock_ports} {
    set role clock
    set clock $port
  } elseif {$port in $constants} {
    set role constant
  } elseif {$direction eq "input" && $fanout == 0} {
    set role unread
  } elseif {[dict exists $port_clocks $port]} {
    set clock [lindex [dict get $port_clocks $port] 1]
    set role [expr {$clock eq "" ? "reset" : "data"}]
  } else {
    error "$port has no delay, clock or constant in the $mode SDC"
  }
  if {$role eq "clock"} {
    set clock [dict get $clock_of $port]
  }
  puts $tsv [join [list pin $port $direction $role [expr {$clock eq "" ? "-" : $clock}] $capacitance] \t]
  if {$direction eq "input" && $role ne "clock"} {
    lappend data_inputs $port
  }
  if {$role eq "data"} {
    if {$direction eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {$role eq "reset"} {
    lappend resets $port
  }
}

# Each input of a clock must end only at that clock's registers, and each output
# start only at them, or a slack at the port would belong to another check.
set middle [expr {[llength $transitions] / 2}]
set_input_transition [lindex $transitions $middle] [get_ports [concat $clock_ports $data_inputs]]
set_load -pin_load [lindex $loads $middle] [get_ports $outputs]
foreach port [concat $inputs $outputs] {
  set clock [lindex [dict get $port_clocks $port] 1]
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    }
    foreach end $ends {
      foreach which {startpoint_clock endpoint_clock} {
        set other [get_property $end $which]
        if {$other in {"" NULL} || [get_full_name $other] ne $clock} {
          error "$port of $clock has a $side path [expr {$which eq "startpoint_clock" ? "from" : "to"}] [expr {$other in {"" NULL} ? "no clock" : [get_full_name $other]}]"
        }
      }
    }
  }
}

# SWEEP
# The timer reduces a net's parasitics once, with the pin loads of that moment,
# and keeps the reduction when a load changes later, so the SPEF is read again
# after every change of the output loads. The loads are therefore the outer loop.
# The inputs are timed at the first load only, since no path runs from an input
# to an output. The clock transition retimes the whole block, and the input
# transitions move only the inputs' paths.
for {set k 0} {$k < [llength $loads]} {incr k} {
  set_load -pin_load [lindex $loads $k] [get_ports $outputs]
  read_spef $out/spef/mgt_$corner.spef
  for {set j 0} {$j < [llength $transitions]} {incr j} {
    set_input_transition [lindex $transitions $j] [get_ports $clock_ports]
    if {$k == 0} {
      foreach clock [all_clocks] {
        puts $tsv [join [list tree $j [get_full_name $clock] {*}[model_tree_range $clock]] \t]
      }
      for {set i 0} {$i < [llength $transitions]} {incr i} {
        set_input_transition [lindex $transitions $i] [get_ports $data_inputs]
        foreach port $inputs {
          puts $tsv [join [list input $i $j $port {*}[model_port_figures $port input]] \t]
        }
      }
    }
    foreach port $outputs {
      puts $tsv [join [list output $k $j $port {*}[model_port_figures $port output]] \t]
    }
  }
}

# SDC DRIVER
# The transition and the slacks at each input, and the clocks' arrival at the
# flops, with the SDC's driver in front of every input, which sees the port's wire
# through its resistance. scripts/write_model.py gives each pin the lumped
# capacitance at which the same driver gives the model the same slacks and
# arrivals, from the curve of flow/model_driver.tcl.
lassign [model_sdc_driver $commands] driver_cell driver_pin
puts $tsv [join [list driver $driver_cell $driver_pin] \t]
set driven [get_ports [concat $clock_ports $data_inputs]]
set_input_transition 0 $driven
set_driving_cell -lib_cell $driver_cell -pin $driver_pin $driven
read_spef $out/spef/mgt_$corner.spef
foreach port [concat $clock_ports $data_inputs] {
  set figures [list [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
  if {$port in $inputs} {
    lappend figures {*}[model_port_figures $port input]
  }
  puts $tsv [join [list driven $port {*}$figures] \t]
}
foreach clock [all_clocks] {
  puts $tsv [join [list driventree [get_full_name $clock] {*}[model_tree_range $clock]] \t]
}
close $tsv

puts "HANDOFF model sweep: $mode mode at the $corner corner, [llength $inputs] inputs, [llength $outputs] outputs, [llength $resets] resets, [llength $transitions] x [llength $loads] points, [expr {[clock seconds] - $start}] s"
