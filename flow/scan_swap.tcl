set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The reset synchronizers stay plain flops and join no chain, so that test mode
# can bypass them while the chains shift.
set plain_pattern {(^|\.)(u_core_reset|u_apb_reset|u_core_half_reset)\.}

set swapped 0
set kept 0
set by_master {}
# Instances are taken in the order of their names, so that the new instances are
# created in the same order in every build.
set by_name [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]]
foreach entry $by_name {
  set inst [lindex $entry 1]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $plain_pattern $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

  # Swap by a new instance, since SDFH has two more pins than DFFHQN.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  incr swapped
  dict incr by_master "$master_name -> [$scan_master getName]"
}

set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
puts $report "scan flops $swapped"
puts $report "plain synchronizer flops $kept"
dict for {pair count} $by_master {
  puts $report "$pair $count"
}
close $report
utl::info FLW 710 "Swapped $swapped flops to scan flops, kept $kept synchronizer flops plain."
