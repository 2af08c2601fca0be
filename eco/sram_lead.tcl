# SRAM CLOCK LEAD
# Sourced by a round after eco/load.tcl, on that round's input database and its
# extraction. Each SRAM clock must lead the mean register arrival by at least 35 ps
# at FF, so that the macros' 50 ps of hold is covered (design review R10). On the
# fourth route's base u_way1.u_key led by 32.8 ps: the clock tree stage had placed
# its tap for a mean register arrival of 283.9 ps at FF in the placement estimate,
# and the leaves that the global route stage strengthened and split brought the
# routed mean to 273.4 ps. Its hold at the macro's inputs was still met (+40.1 ps).
#
# The clock report at FF, run on the round's input and its extraction in a session
# of its own, gives each SRAM's lead. The tap of each SRAM under 40 ps, a BUFx4 that
# drives the macro's clock pin (25 fF, 36 ps at FF), is resized in place to a BUFx8.
# In the 1.0 GHz revision the frozen clock tree lists each such tap as an exception.
# Setup into the macro loses what the clock gains, so the round repairs setup and
# hold after this.
set project [file dirname [file dirname [file normalize [info script]]]]
set report ${eco_stem}_clock_fast.rpt
set status [catch {
  exec sh -c "cd $project && CLOCK_CORNER=fast CLOCK_DATABASE=$eco_input CLOCK_SPEF=$::env(EXTRACT_SPEF)\
    CLOCK_PERIOD=[expr {[info exists clk_period] ? $clk_period : ""}] FLOW_HOME=[file dirname $::env(SCRIPTS_DIR)] $::env(OPENROAD_EXE) -no_init -no_splash\
    -threads $::env(NUM_CORES) -exit scripts/clock_report.tcl > $report 2>&1"
} message]
# The report exits with an error when a lead is under 35 ps, which is what this
# step mends; any other stop leaves the table incomplete and is caught below.
set leads {}
set table 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[string match "SRAM clock pin *" $line]} {
    set table 1
  } elseif {$table && [regexp {^(\S+)/clk\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> sram arrival lead]} {
    dict set leads $sram $lead
  } elseif {$table} {
    set table 0
  }
}
close $channel
if {[dict size $leads] != 14} {
  utl::error FLW 793 "The clock report at FF gave [dict size $leads] SRAM leads, not 14; see $report ($message)."
}

set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set resized {}
dict for {sram lead} $leads {
  if {$lead >= 40.0} {
    continue
  }
  set net [[[$block findInst $sram] findITerm clk] getNet]
  set tap ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "" || [[$tap getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
    utl::warn FLW 794 "$sram: clock [format %.1f $lead] ps ahead at FF, but its clock pin is not driven by a BUFx4 tap."
    continue
  }
  $tap swapMaster $tap_master
  lappend resized [$tap getName]
  utl::info FLW 795 "$sram: clock [format %.1f $lead] ps ahead of the mean register arrival at FF,\
    tap [$tap getName] from BUFx4 to BUFx8."
}
utl::info FLW 796 "[llength $resized] SRAM clock taps resized in place: [lsort $resized]."
