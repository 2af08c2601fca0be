set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set period $::env(HANDOFF_PERIOD)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start [clock seconds]

# DESIGN AT THREE CORNERS
# The port delays count from the register nearest the mean clock arrival at every
# corner loaded, so all three are loaded.
define_corners slow typical fast
foreach corner {slow typical fast} process {SS TT FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner [glob $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
    read_liberty -corner $corner $libraries/$sram.lib
  }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/spef/mgt_$corner.spef
}

# CONSTRAINTS
# The functional SDC keeps a clk_period that is set before it is read.
set clk_period $period
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "func" && abs([get_property [get_clocks clk] period] - $period) > 0.05} {
  utl::error FLW 774 "clk has a period of [get_property [get_clocks clk] period] ps, not $period ps."
}

file mkdir $out/constraints
write_sdc -no_timestamp $out/constraints/$mode.sdc

# SLACK
foreach corner {slow typical fast} {
  puts [format "HANDOFF sdc %s %-8s setup %8.1f ps  hold %8.1f ps" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts "HANDOFF sdc: $mode mode with clk at [format %.1f [get_property [get_clocks clk] period]] ps, [expr {[clock seconds] - $start}] s"
