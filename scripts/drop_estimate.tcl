set database $::env(DROP_DATABASE)
set net_name $::env(DROP_NET)
set out $::env(DROP_OUT)
set supply 0.7

# RESISTANCES
# Per square for metal and per cut for vias, as in the grid derivation of the
# physical design notes. The platform gives M8 and M9 none.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# Planned macro power in W, by master
set macro_watts {fakeram_256x64 0.003 fakeram_256x128 0.005 fakeram7_256x256 0.009}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# INSTANCE POWER
# Standard cells take their power from a sign-off power report of an earlier
# database, matched by instance name; cells that it does not name draw nothing.
set watts [dict create]
set report [open $::env(DROP_POWER)]
gets $report
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set watts $name $total
}
close $report
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [dict get $macro_watts $master]
  } elseif {[dict exists $watts [string map {\\ {}} [$inst getName]]]} {
    set power [dict get $watts [string map {\\ {}} [$inst getName]]]
    incr matched
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
utl::report "[format %.1f [expr {$total * 1000}]] mW on $matched standard cells and the macros"

# FEED POINTS
# The bump contacts of the sign-off configuration, 1.6 um squares on M9, become
# the only pin of the net.
set net [$block findNet $net_name]
set config [open $::env(DROP_CONFIG)]
set text [read $config]
close $config
set start [string first "sources.$net_name = \[" $text]
if {$start < 0} {
  utl::error FLW 771 "No sources.$net_name in $::env(DROP_CONFIG)."
}
set points [string range $text $start [string first "\n\]" $text $start]]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $dbu)}]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net drop_source]
}
set pin [odb::dbBPin_create $port]
set count 0
foreach {point layer x y} [regexp -all -inline {\["(M9)", ([0-9.]+), ([0-9.]+)\]} $points] {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr count
}
if {$count == 0} {
  utl::error FLW 770 "No feed points for $net_name in $::env(DROP_CONFIG)."
}
$pin setPlacementStatus FIRM
utl::report "$count feed points on $net_name"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
# The deck writer stops with map::at once the resistors are written, ahead of the
# sinks, which the path search does not need; an empty deck is an error there.
catch {write_pg_spice -net $net_name $out/$net_name.sp}
