source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_input $::env(ECO_ROUND_INPUT)
set eco_output $::env(ECO_ROUND_OUTPUT)
set eco_stem [file rootname $eco_output]
read_db $eco_input
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own: the extractor rewrites the encoding of the
# wires in the database that it reads, and a router run after it in the same
# session met 850,000 violations on the base revision.
set ::env(EXTRACT_DATABASE) $eco_input
set ::env(EXTRACT_SPEF) ${eco_stem}_input.spef
file delete $::env(EXTRACT_SPEF)
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file dirname [info script]]/extract.tcl > ${eco_stem}_extract.log 2>@1
if {![file exists $::env(EXTRACT_SPEF)]} {
  utl::error FLW 770 "The extraction of $eco_input wrote no SPEF; see ${eco_stem}_extract.log."
}

# CONSTRAINTS
# The period is ECO_PERIOD, 1000.0 for the 1.0 GHz revision's rounds; without it,
# the SDC's own (the base revision's 960 MHz). The parasitics are read before the SDC,
# as the sign-off reads them, so that the port budgets' reference register is the
# one of the extracted clock tree, and again after it, since a load that the SDC
# sets after a SPEF is timed wrongly until the SPEF is read again.
if {[info exists ::env(ECO_PERIOD)] && $::env(ECO_PERIOD) ne ""} {
  set clk_period $::env(ECO_PERIOD)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# REPORT
# Slack at each corner, the failing endpoints at the slow corner by path group, the
# electrical limits, and the cells changed so far in this round.
proc path_group {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  return [get_name [$end target_clk]]
}

proc eco_report {label} {
  global before block
  puts "ECO $label"
  foreach corner $::env(CORNERS) {
    puts [format "  %-8s setup %8.1f ps  hold %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set failing {}
  set worst {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set group [path_group $end]
    set slack [sta::time_sta_ui [$end slack]]
    dict incr failing $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  dict for {group count} $failing {
    puts [format "  failing at slow: %-12s %5d endpoints, worst %8.1f ps" $group $count [dict get $worst $group]]
  }
  if {![dict size $failing]} {
    puts "  failing at slow: none"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

  set counts {new 0 resized 0 vt_swapped 0}
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict incr counts new
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      regsub {_ASAP7_75t_\w+$} [lindex [dict get $before $name] 0] {} old_base
      regsub {_ASAP7_75t_\w+$} $master {} new_base
      dict incr counts [expr {$old_base eq $new_base ? "vt_swapped" : "resized"}]
    }
  }
  puts [format "  cells changed in this round: %d new, %d resized, %d Vt swapped; SLVT %.1f%% of %d cells" \
    [dict get $counts new] [dict get $counts resized] [dict get $counts vt_swapped] \
    [expr {100.0 * $slvt / $cells}] $cells]
}

# STARTING POINT
# The filler and decap cells are taken out so that new and larger cells find room,
# and each is put back after legalization where no new or moved cell stands.
set before {}
set fillers {}
foreach inst [lmap entry [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {lindex $entry 1}] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
