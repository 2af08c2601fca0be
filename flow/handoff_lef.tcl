set out $::env(HANDOFF_OUT)
set start [clock seconds]

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is obstructed over the extent of its shapes, so
# the chip reaches the block only through its pins.
write_abstract_lef -bloat_occupied_layers $out/mgt.lef

# PINS
# Every terminal of the block must be a pin of the abstract with a shape, and the
# supplies must be there as power and ground pins.
set file [open $out/mgt.lef]
set uses {}
set shaped {}
set pin ""
foreach line [split [read $file] \n] {
  switch -regexp -matchvar match -- $line {
    {^  PIN (\S+)$} {
      set pin [lindex $match 1]
    }
    {^  END } {
      set pin ""
    }
    {^\s+USE (\S+) ;} {
      if {$pin ne ""} {
        dict set uses $pin [lindex $match 1]
      }
    }
    {^\s+RECT } {
      if {$pin ne ""} {
        dict set shaped $pin 1
      }
    }
  }
}
close $file
foreach bterm [$block getBTerms] {
  if {![dict exists $shaped [$bterm getName]]} {
    utl::error FLW 771 "Terminal [$bterm getName] has no pin shape in the abstract."
  }
}
set supplies [dict filter $uses script {name use} {expr {$use in {POWER GROUND}}}]
foreach use {POWER GROUND} {
  if {$use ni [dict values $supplies]} {
    utl::error FLW 772 "The abstract has no pin with USE $use."
  }
}

puts "HANDOFF lef: [dict size $uses] pins, [dict size $supplies] of them supplies, [expr {[clock seconds] - $start}] s"
