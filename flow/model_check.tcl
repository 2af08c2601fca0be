set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set model $::env(CHECK_MODEL)
set model_early $::env(CHECK_MODEL_EARLY)
set top $::env(CHECK_TOP)
set points $::env(CHECK_POINTS)
set clock_transitions $::env(CHECK_CLOCK_TRANSITIONS)
set result $::env(CHECK_OUT)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]
source [file dirname [info script]]/model_timing.tcl

# DESIGN
set process [dict get {slow SS typical TT fast FF} $corner]
model_read_libraries $libraries $::env(MODEL_SEQUENTIAL) $process

# The timer of the sweep and of the sign-off, OpenROAD's, with the platform's
# LEF for the cells and the abstract for the models. The netlist is its own top. A
# SPEF read below a hierarchical instance leaves the nets of the block's ports
# without parasitics, because their drivers or loads are the top's ports. The
# models sit in a top of one instance with the same ports.
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
if {$view eq "netlist"} {
  foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
      fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x256.lef] {
    read_lef $lefs/$lef
  }
  read_verilog $views/netlist/mgt.v
  link_design mgt
  read_spef $views/spef/mgt_$corner.spef
  model_check_annotation $corner
} elseif {$view eq "model"} {
  read_lef $views/mgt.lef
  read_liberty -max $model
  read_liberty -min $model_early
  read_verilog $top
  link_design mgt_check_top
} else {
  error "CHECK_VIEW is $view, not netlist or model"
}

# CONTEXT
# The mode's SDC of the hand-off without its port delays, drivers, loads and clock
# uncertainty, and a delay of 0 at every port of a clock. The model view has no
# objects inside the block, so the commands that name them are left out there, and
# the model's arcs are not derated again: they carry the derates already.
set commands [model_sdc_commands $views/constraints/$mode.sdc]
set port_clocks [model_port_clocks $commands]
set context [file rootname $result].sdc
set file [open $context w]
set left_out 0
foreach command [model_context_commands $commands 0] {
  if {[regexp {^current_design\s} $command]} {
    continue
  }
  if {$view eq "model" && [regexp {\[get_(cells|pins|nets) } $command]} {
    incr left_out
    continue
  }
  puts $file $command
}
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  if {$clock ne ""} {
    puts $file "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
}
if {$view eq "model"} {
  puts $file "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */mgt\]"
  puts $file "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */mgt\]"
}
close $file
read_sdc $context

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}
set constants {}
foreach command $commands {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $command -> ports]} {
    lappend constants {*}$ports
  }
}
set data_inputs {}
set inputs {}
set outputs {}
set resets {}
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  if {[dict exists $clock_ports $port]} {
    continue
  }
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    lappend data_inputs $port
  }
  if {[dict exists $port_clocks $port] && $port ni $constants} {
    set clock [lindex [dict get $port_clocks $port] 1]
    if {$clock eq ""} {
      lappend resets $port
    } elseif {$direction eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}

# The SDC's loads, for its own context
set sdc_loads {}
foreach command $commands {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $command -> load ports]} {
    foreach port $ports {
      dict set sdc_loads $port $load
    }
  }
}

set tsv [open $result w]
foreach clock [all_clocks] {
  puts $tsv [join [list period [get_full_name $clock] [get_property $clock period]] \t]
}
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  puts $tsv [join [list pin $port $direction [expr {$clock eq "" ? "-" : $clock}]] \t]
}
dict for {port clock} $clock_ports {
  puts $tsv [join [list pin $port clock $clock] \t]
}
# An input that drives nothing in the block has no timing to compare.
if {$view eq "netlist"} {
  foreach port $inputs {
    if {[lindex [model_port_net $port] 1] == 0} {
      puts $tsv [join [list unread $port] \t]
    }
  }
}

# POINTS
# The timer reduces a net's parasitics once, with the pin loads of that moment,
# and keeps the reduction when a load changes later. The netlist view therefore
# reads the SPEF again after every change of the loads, and the contexts go by
# load.
set contexts {}
foreach point $points {
  lassign $point transition load
  foreach clock_transition $clock_transitions {
    lappend contexts [list $transition $clock_transition $load]
  }
}
lappend contexts {driver driver sdc}
lassign [model_sdc_driver $commands] driver_cell driver_pin
set loaded ""
set reread 1
proc apply_context {entry} {
  global clock_ports data_inputs outputs sdc_loads mode driver_cell driver_pin view views corner loaded reread
  lassign $entry transition clock_transition load
  set driven [get_ports [concat [dict keys $clock_ports] $data_inputs]]
  if {$transition eq "driver"} {
    set_input_transition 0 $driven
    set_driving_cell -lib_cell $driver_cell -pin $driver_pin $driven
    foreach port $outputs {
      if {![dict exists $sdc_loads $port]} {
        error "the $mode SDC sets no load on $port"
      }
      set_load -pin_load [dict get $sdc_loads $port] [get_ports $port]
    }
  } else {
    set_input_transition $transition [get_ports $data_inputs]
    set_input_transition $clock_transition [get_ports [dict keys $clock_ports]]
    set_load -pin_load $load [get_ports $outputs]
  }
  if {$view eq "netlist" && $reread && $load ne $loaded} {
    read_spef $views/spef/mgt_$corner.spef
    set loaded $load
  }
}
set index 0
foreach entry $contexts {
  apply_context $entry
  puts $tsv [join [list context $index {*}$entry] \t]
  foreach port $inputs {
    puts $tsv [join [list input $index $port {*}[model_port_figures $port input] \
      [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]] \t]
  }
  foreach port $outputs {
    puts $tsv [join [list output $index $port {*}[model_port_figures $port output]] \t]
  }
  dict for {port clock} $clock_ports {
    if {$view eq "netlist"} {
      lassign [model_tree_range $clock] early late
      set pin [sta::get_port_pin [get_ports $port]]
    } else {
      set early -
      set late -
      set pin [get_pins u_mgt/$port]
    }
    # the clock at the block's pin: the top's port in the netlist view, the model's pin
    puts $tsv [join [list clock $index $port $early $late \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] \t]
  }
  incr index
}

# RESET BOUNDS
# The block's own bounds on the wires from the resets, at every context, timed
# last because their input delays of no clock also time the paths from the
# resets through the flops' asynchronous pins, which the models leave out.
if {$view eq "netlist"} {
  set bounds [file rootname $result]_resets.sdc
  set file [open $bounds w]
  puts $file [join [model_context_commands $commands 0 1] \n]
  close $file
  read_sdc $bounds
  # the bounds run from the inputs, which the output loads leave alone
  set reread 0
  set index 0
  foreach entry $contexts {
    apply_context $entry
    foreach port $resets {
      puts $tsv [join [list bound $index $port [get_property [get_ports $port] slack_max]] \t]
    }
    incr index
  }
}
close $tsv
puts "CHECK $view: $mode mode at the $corner corner, [llength $contexts] contexts, [llength $inputs] inputs, [llength $outputs] outputs, $left_out commands on objects inside the block left out, [expr {[clock seconds] - $start}] s"
