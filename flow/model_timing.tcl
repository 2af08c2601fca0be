# One corner's libraries: the kit's cells in the two threshold voltages that the
# block uses, the sequential ones from the run-time copies in $sequential whose
# clock gates pass the clock whatever SE is (scripts/clock_gate_liberty.py), and
# the SRAMs.
proc model_read_libraries {libraries sequential process} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
    set copy $sequential/asap7sc7p5t_SEQ_${vt}_${process}.lib
    if {![file exists $copy]} {
      error "model_read_libraries: no run-time copy $copy"
    }
    read_liberty $copy
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
    read_liberty $libraries/$sram.lib
  }
}

# The SDC's commands, one element each, with continued lines joined and every run
# of white space made one space.
proc model_sdc_commands {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend commands $line
    }
  }
  return $commands
}

# The SDC's port delays as a dict: port -> {direction clock}. An input delay of no
# clock (the resets) gives the clock "". A port with delays on two clocks fails.
proc model_port_clocks {commands} {
  set found {}
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay\s} $command -> direction]} {
      continue
    }
    set clock ""
    regexp {\s-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> ports]} {
      error "model_port_clocks: a port delay that names no ports as write_sdc does: $command"
    }
    foreach port $ports {
      if {[dict exists $found $port] && [dict get $found $port] ne [list $direction $clock]} {
        error "model_port_clocks: $port has delays on [lindex [dict get $found $port] 1] and on $clock"
      }
      dict set found $port [list $direction $clock]
    }
  }
  return $found
}

# The SDC without the commands that the sweep or the check sets itself: the port
# delays of a clock, drivers, loads, input transitions and, with uncertainty 0, the
# clock uncertainty. With resets 0, also without the resets' input delays of no
# clock and the exceptions from them, so that no path from a reset is timed; with
# resets 1 only those commands are given, to time the resets' bounds.
proc model_context_commands {commands {uncertainty 1} {resets 0}} {
  set reset_ports {}
  dict for {port entry} [model_port_clocks $commands] {
    if {[lindex $entry 0] eq "input" && [lindex $entry 1] eq ""} {
      lappend reset_ports $port
    }
  }
  set kept {}
  foreach command $commands {
    set reset 0
    if {[regexp {^set_input_delay\s} $command] && ![regexp {\s-clock\s} $command]} {
      set reset 1
    }
    # -from [get_ports {a}] or -from [list [get_ports {a}] [get_ports {b}]]
    if {[regexp {\s-from (\[get_ports \{[^\}]+\}\]|\[list( \[get_ports \{[^\}]+\}\])+\])} $command -> from]} {
      set reset 1
      foreach {match ports} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
        foreach port $ports {
          if {$port ni $reset_ports} {
            set reset 0
          }
        }
      }
    }
    if {$resets} {
      if {$reset} {
        lappend kept $command
      }
      continue
    }
    if {$reset} {
      continue
    }
    if {[regexp {^set_(input|output)_delay\s} $command]} {
      continue
    }
    if {[regexp {^(set_driving_cell|set_load|set_input_transition)\s} $command]} {
      continue
    }
    if {!$uncertainty && [regexp {^set_clock_uncertainty\s} $command]} {
      continue
    }
    lappend kept $command
  }
  return $kept
}

# The SDC's driver of the inputs, one lib cell and pin for every input.
proc model_sdc_driver {commands} {
  set drivers {}
  foreach command $commands {
    if {[regexp {^set_driving_cell\s} $command]} {
      if {![regexp {\s-lib_cell (\S+) -pin \{?([^\s\}]+)\}?\s} $command -> cell pin]} {
        error "model_sdc_driver: a driver that this script cannot read: $command"
      }
      lappend drivers [list $cell $pin]
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 1} {
    error "model_sdc_driver: the SDC sets [llength $drivers] kinds of driver, not one"
  }
  return [lindex $drivers 0]
}

# Each clock's earliest (early) and latest (late) arrival of its rising edge at the
# clock pins of its flops, in ps. The SRAM clock pins lead the flops by design and
# are left out.
proc model_tree_range {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} {
    error "model_tree_range: $clock reaches no flop"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The total capacitance of a port's net at its larger edge, in fF, and the number of
# its loads, as report_net gives them.
proc model_port_net {port} {
  with_output_to_variable report [list report_net -digits 5 $port]
  if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $report -> low high]
      || ![regexp {Number of loads: (\d+)} $report -> loads]
      || ![regexp -line "^ [string map {[ \\[ ] \\]} $port] (input|output) port( pin \\S+)?( \\(\[^)\]*\\))?$" $report]} {
    error "model_port_net: report_net gives no capacitance or loads of the net of port $port"
  }
  return [list [expr {$high eq "" ? $low : $high}] $loads]
}

# One line of figures of a port: the slacks of a rise and a fall at the port, late
# (setup) and early (hold), and for an output also its transitions.
proc model_port_figures {port direction} {
  set port [get_ports $port]
  set figures {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend figures [get_property $port $property]
  }
  if {$direction eq "output"} {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend figures [get_property $port $property]
    }
  }
  return $figures
}

# Every net with loads has parasitics, in full. A driver with loads but no
# parasitics would leave its net without wire delay. Drivers of unloaded nets
# (unused SRAM outputs, unread ports, spare ties) are expected.
proc model_check_annotation {corner} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> unannotated partial]} {
    error "The parasitic annotation report gives no counts of unannotated drivers."
  }
  if {$partial > 0} {
    error "$partial drivers are only partly annotated at the $corner corner."
  }
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
    lappend drivers $name
  }
  if {[llength $drivers] != $unannotated} {
    error "The annotation report counts $unannotated unannotated drivers and lists [llength $drivers]."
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
      puts "[get_full_name $net] drives $loads loads and has no parasitics."
      incr bare
    }
  }
  if {$bare > 0} {
    error "$bare loaded nets have no parasitics at the $corner corner."
  }
}
