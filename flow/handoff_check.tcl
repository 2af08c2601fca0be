set out $::env(HANDOFF_OUT)
set corners {fast typical slow}
set check_load 5.0              ;# fF at which the clock-to-output arcs are compared, the SDC's output load

# VIEWS
set views {mgt.gds mgt.lef netlist/mgt.v netlist/mgt_physical.v constraints/func.sdc constraints/shift.sdc}
foreach corner $corners {
  lappend views spef/mgt_$corner.spef lib/mgt_$corner.lib
}
foreach view $views {
  if {![file exists $out/$view] || [file size $out/$view] == 0} {
    utl::error FLW 781 "$out/$view is missing or empty."
  }
}

# LIBERTY
# Each model becomes a dict of its pins' directions and a dict of its tables, keyed by
# pin, related pin, timing type and table name, each an index list and a value list.
proc read_model {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set tables {}
  set cell ""
  set pin ""
  set table ""
  set index {}
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^\s*cell \("?([^")]+)"?\)} {
        set cell [lindex $match 1]
      }
      {^\s*bus\(} {
        set pin ""
      }
      {^\s*pin\("([^"]+)"\)} {
        set pin [lindex $match 1]
      }
      {^\s*direction : (\w+)} {
        if {$pin ne ""} {
          dict set pins $pin [lindex $match 1]
        }
      }
      {^\s*timing\(\)} {
        set related ""
        set type ""
      }
      {^\s*related_pin : "([^"]+)"} {
        set related [lindex $match 1]
      }
      {^\s*timing_type : (\w+)} {
        set type [lindex $match 1]
      }
      {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)} {
        set table [lindex $match 1]
        set index {}
      }
      {^\s*index_1\("([^"]*)"\);} {
        set index [regexp -all -inline -- $number [lindex $match 1]]
      }
      {^\s*values\(} {
        if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> values]} {
          utl::error FLW 782 "$path: a table that this check cannot read: [string trim $line]"
        }
        if {$table ne ""} {
          dict set tables [list $pin $related $type $table] [list $index [regexp -all -inline -- $number $values]]
          set table ""
        }
      }
    }
  }
  if {$cell ne "mgt" || ![dict size $tables]} {
    utl::error FLW 783 "$path holds no timing tables of a cell mgt."
  }
  return [list $pins $tables]
}

# A table's value at one load, linear between its points and beyond its ends.
proc lookup {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

foreach corner $corners {
  lassign [read_model $out/lib/mgt_$corner.lib] pins($corner) tables($corner)
}

# PINS AND ARCS
# The three models must have the same pins and arcs, and the signal pins must be
# those of the abstract.
set file [open $out/mgt.lef]
set lef_pins {}
foreach {match name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;} [read $file]] {
  if {$use ni {POWER GROUND}} {
    lappend lef_pins $name
  }
}
close $file
set model_pins {}
dict for {pin direction} $pins(slow) {
  if {$pin ni {VDD VSS}} {
    lappend model_pins $pin
  }
}
if {[lsort $model_pins] ne [lsort $lef_pins]} {
  utl::error FLW 784 "The models have [llength $model_pins] signal pins and the abstract [llength $lef_pins], and they differ."
}
foreach corner {fast typical} {
  if {[lsort [dict keys $tables($corner)]] ne [lsort [dict keys $tables(slow)]]} {
    utl::error FLW 785 "The $corner model has other arcs than the slow model."
  }
}

# CLOCK TO OUTPUT
# Every output is driven from a register, and its delay must fall from the slow to
# the typical to the fast model.
set outputs 0
dict for {pin direction} $pins(slow) {
  if {$direction ne "output"} {
    continue
  }
  set clocked [dict filter $tables(slow) script {key table} {expr {[lindex $key 0] eq $pin && [lindex $key 2] eq "rising_edge"}}]
  if {![dict size $clocked]} {
    utl::error FLW 786 "Output $pin has no clock-to-output arc."
  }
  dict for {key table} $clocked {
    set delays {}
    foreach corner $corners {
      set delay [lookup [dict get $tables($corner) $key] $check_load]
      lappend delays $delay
      dict lappend clock_to_output($corner) [lindex $key 1] $delay
    }
    lassign $delays fast typical slow
    if {!($fast < $typical && $typical < $slow)} {
      utl::error FLW 787 "[join $key /]: [format {%.1f, %.1f and %.1f ps} $fast $typical $slow] at FF, TT and SS do not rise in that order."
    }
  }
  incr outputs
}

# SUMMARY
foreach corner $corners {
  dict for {clock delays} $clock_to_output($corner) {
    puts [format "HANDOFF check: %-8s %-8s clock to output at %.0f fF %6.1f to %6.1f ps" $corner $clock $check_load \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
  foreach clock {clk apb_clk} {
    set insertion {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      foreach table {cell_rise cell_fall} {
        lappend insertion [lindex [dict get $tables($corner) [list $clock "" $type $table]] 1 0]
      }
    }
    puts [format "HANDOFF check: %-8s %-8s clock tree path %6.1f to %6.1f ps" $corner $clock \
      [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]]
  }
}
puts "HANDOFF check: [llength $model_pins] signal pins, $outputs outputs, [dict size $tables(slow)] tables in each model"
