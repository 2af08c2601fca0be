set block [ord::get_db_block]
set chain_count 32
set chain_limit 500
set strip_width 4.32            ;# width of the strips of the serpentine walk, in um

# CLOCK OF EACH SCAN FLOP
# A flop's clock is found by walking from its clock pin back through clock gates
# and buffers to a clock port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

set flops {clk {} apb_clk {}}
set dbu [$block getDbUnitsPerMicron]
# Flops are taken in the order of their names; every later sort by position is
# stable, so equal positions stay in that order in every build.
foreach entry [lsort -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {$clock ni {clk apb_clk}} {
    utl::error FLW 720 "Scan flop [$inst getName] is clocked from '$clock', not from clk or apb_clk."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst [$clock_net getName]]
}

# CHAIN ORDER
# Chain 0 takes the APB flops. The core flops are cut into slabs along the strip,
# one slab a chain, so that every chain stays local. Inside a slab the flops behind
# one clock gate, and the free ones, each form a run walked in strips, alternately
# up and down, and the runs follow each other by their mean position. A chain then
# changes clock branch only a few times, and its shift paths see little skew.
proc serpentine {members strip_width} {
  set strips {}
  foreach member $members {
    dict lappend strips [expr {int(floor([lindex $member 0] / $strip_width))}] $member
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set column [lsort -real -index 1 [dict get $strips $strip]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

proc by_branch {members strip_width} {
  set branches {}
  foreach member $members {
    dict lappend branches [lindex $member 3] $member
  }
  set runs {}
  foreach net [lsort [dict keys $branches]] {
    set run [dict get $branches $net]
    set centre [expr {[tcl::mathop::+ {*}[lmap member $run {lindex $member 0}]] / [llength $run]}]
    lappend runs [list $centre [serpentine $run $strip_width]]
  }
  set order {}
  foreach run [lsort -real -index 0 $runs] {
    lappend order {*}[lindex $run 1]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would then
# reach a port directly from an asynchronous sample.
proc avoid_first_stage_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *first_stage* [[lindex $order $i 2] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set moved [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $moved
  }
  return $order
}

set chains [list [serpentine [dict get $flops apb_clk] $strip_width]]
set core_flops [lsort -real -index 0 [dict get $flops clk]]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [by_branch [lrange $core_flops $first $last] $strip_width]
}

# STITCH
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {/ _} "[[$iterm getInst] getName]_scan_out"]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report [format "%-6s %-8s %6s %-10s %s" chain clock length inverting "first / last"]
puts $table "chain\tclock\tposition\tinstance"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [avoid_first_stage_end [lindex $chains $chain]]
  set length [llength $order]
  if {$length == 0 || $length > $chain_limit} {
    utl::error FLW 721 "Scan chain $chain has $length flops, the limit is $chain_limit."
  }
  set clock [expr {$chain == 0 ? "apb_clk" : "clk"}]

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  set position 0
  foreach member $order {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
    puts $table "$chain\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # The RTL drives each scan output low. That net and its tie cell are dropped and
  # the port is moved to the last flop of the chain.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_output getNet]
  $scan_output disconnect
  if {$tied ne "NULL"} {
    set drivers {}
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  $scan_output connect $previous

  set inverting [expr {$length % 2 ? "yes" : "no"}]
  set first_name [[lindex $order 0 2] getName]
  set last_name [[lindex $order end 2] getName]
  puts $report [format "%-6d %-8s %6d %-10s %s / %s" $chain $clock $length $inverting $first_name $last_name]
}
close $table
close $report
utl::info FLW 722 "Stitched $chain_count scan chains: [llength [dict get $flops apb_clk]] apb_clk flops, $total clk flops."
