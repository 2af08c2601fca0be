source [file dirname [info script]]/load.tcl
eco_report "round 2 before repair"

# CLOCK PIN SLEW
# The base revision's ECO stage moved slow clock pins onto other leaf nets, and ten
# register clock pins of the leaves that took them read up to 67.5 ps of slew at
# TT against 60. The tree's topology is frozen, so the driver of each leaf with a
# register pin over 62 ps at SS is resized in place to the next stronger buffer.
# A clock pin's slew is mostly wire here and falls little from SS to TT: on the
# third route's 1.0 GHz database u_result.out_word[31] read 68.5 ps at SS and
# 61.3 ps at TT (62.3 ps in sign-off), which a threshold of 70 ps at SS let
# through; 62 ps at SS is about 56 ps at TT. Each such driver is an exception of
# the frozen clock tree.
set stronger {
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set resized {}
# Clock pins in the order of their names, so that every build resizes alike.
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
               [all_registers -clock_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 62.0 || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set inst [sta::sta_to_db_inst $driver]
  set master [[$inst getMaster] getName]
  if {[dict exists $resized [$inst getName]]} {
    continue
  }
  if {![dict exists $stronger $master]} {
    utl::warn FLW 792 "[get_full_name $pin]: slew [format %.1f $slew] ps, leaf driver [$inst getName] ($master) has no stronger twin."
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  dict set resized [$inst getName] 1
  utl::info FLW 790 "[get_full_name $pin]: slew [format %.1f $slew] ps, leaf driver [$inst getName] from $master to [dict get $stronger $master]."
}
utl::info FLW 791 "[dict size $resized] clock leaf drivers resized in place: [lsort [dict keys $resized]]."

# HOLD AT THE FAST AND TYPICAL CORNERS
# With 12 ps of margin, as in the base revision's ECO stage: the resized drivers'
# nets are routed again after this repair, and the incremental route moves some
# neighbouring wires, which moved hold by up to 7 ps between the repair and the
# sign-off on the fourth route's base.
repair_timing -hold -hold_margin 12 -setup_margin 20 -verbose

eco_report "round 2 after repair"
source [file dirname [info script]]/finish.tcl
