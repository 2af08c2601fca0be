# NETS ROUTED AGAIN AROUND THE CHANGED CELLS
# Sourced by flow/eco.tcl and eco/finish.tcl before their incremental detailed
# route.
#
# Why the neighbours' nets too: in a second clean build the base ECO stage's route
# stopped in its second optimization iteration with DRT-1231, "Pin
# u_walk.g_entry[4].source[71]$_DFF_P_/D does not have access point". That flop had
# not moved and its net, u_walk.write_source[71], had not been changed; the pass
# had placed the hold buffer hold18664 0.49 um to its left, where a DECAPx6 had
# stood, and two more in the rows above and below. Pin access was not lost: a
# pin_access run on the database just before that route, and the router's own,
# found no pin without an access point, and the flop's preferred access point for
# D was the same as in the routed database (on M1, 0.405 um into the cell). The
# flop's D pin, as its SE and SI pins, also has a shape on M2, and the flow's
# detailed route had reached it there, planar on M2, 0.297 um into the cell,
# which is not an access point. In an incremental route such a net keeps its old
# wire; when a worker of the search and repair rips it up, here because of the new
# buffers' wires beside it, it finds no access point where the old wire meets the
# pin and the router stops. The other clean build stopped the same way at
# u_hash.key_e1[7]$_DFF_P_/D, again a pin with an M2 shape.
#
# So the wires of every signal net that reaches a cell beside a changed cell are
# taken out too, and those nets are routed again from their access points. Beside
# means within 1 um along the row, in the changed cell's row or the rows above and
# below. Clock nets keep their wires: no register's clock pin has a shape on M2,
# and routing them again would move the clock after hold has been repaired.
proc eco_neighbour_nets {block changed} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry x0 x1 other
        if {$x1 < $left || $x0 > $right} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set found [$net getName] $other
          }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Takes out the wires of the named nets; returns how many had one.
proc eco_destroy_wires {block names} {
  set count 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# NETS REACHED OFF THEIR ACCESS POINTS
# Taking out the neighbours' nets was not enough: in a later clean build the
# route stopped the same way at u_walk.g_entry[1].port[4]$_DFF_P_/D, 2.7 um from
# the nearest changed cell, since a worker of the search and repair rips up the
# nets of its whole region. In that build's routed database 19,631 of the 23,475
# signal pins with an M2 shape were reached off their access points, on 11,994
# nets. So, once pin access has been run on the final placement, every net whose
# wire reaches a pin off its preferred access points loses its wire as well
# (scripts/off_access_nets.py reads them from a copy of the database). On that
# build's first pass this took out 11,455 more wires and the route converged to 0
# violations in 42 min at 8 threads, through the iteration where it had stopped.
#
# Only such pins within 8 um of a global-route guide of a net to be routed count.
# The search and repair rips up nets in the workers around its violations, which
# lie along the new wires; a worker is 7 global-route cells (4 um) square, so 8 um
# is two workers. In build A's first pass the failing pin lay inside a new net's
# guide, and the reach took 11,439 of the 11,455 nets; in a pass that changes a few
# cells it takes only the nets around them.
# Returns the names of those nets.
set ::eco_access_reach 8.0
set ::eco_project [file dirname [file dirname [file normalize [info script]]]]
proc eco_off_access_nets {block stem} {
  pin_access
  set copy ${stem}_access.odb
  set list ${stem}_off_access.txt
  file delete $list
  write_db $copy
  exec $::env(OPENROAD_EXE) -python -no_init -no_splash -exit $::eco_project/scripts/off_access_nets.py \
    $copy $list $::eco_access_reach > ${stem}_off_access.log 2>@1
  file delete $copy
  if {![file exists $list]} {
    utl::error FLW 781 "The search for nets reached off their access points wrote no list; see ${stem}_off_access.log."
  }
  set channel [open $list]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set names [lsearch -all -inline -not -exact $names ""]
  eco_destroy_wires $block $names
  utl::info FLW 782 "[llength $names] nets reach a pin off its access points; their wires are taken out too."
  return $names
}

# PIN ACCESS
# Before the route, the stage checks on its own what the steps above should have
# made: no signal net of a changed cell, or of a cell beside one, keeps a wire, and
# every pin of every net to be routed again has an access point. It stops here,
# with the nets and pins named, rather than in the router. Run on the database on
# which the second clean build's router stopped, it named u_walk.write_source[71]
# among the neighbours' nets that kept their wires.
proc eco_check_pins {block changed names {run_pin_access 1}} {
  set failures {}
  set required [eco_neighbour_nets $block $changed]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend required [$net getName]
      }
    }
  }
  foreach name [lsort -unique $required] {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      lappend failures "net $name still has its wire"
    }
  }
  if {$run_pin_access} {
    pin_access
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "net $name is not in the database"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend failures "net $name still has its wire"
    }
    foreach iterm [$net getITerms] {
      # A macro's pins are reached on their own layer and are not checked here.
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        lappend failures "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
      }
    }
  }
  if {[llength $failures]} {
    utl::error FLW 779 "[llength $failures] nets or pins not ready for the incremental route,\
      first [join [lrange $failures 0 4] {; }]."
  }
  utl::info FLW 778 "[llength $names] nets to route again, none of the changed cells' or their\
    neighbours' signal nets with a wire, every pin with an access point."
}
