# MEMORY FOR DETAILED ROUTING
# Detailed routing of the whole block takes up to 28 GB, and a second build on the
# same machine may be routing too. Sourced just before each detailed route of the
# flow and of the ECO stages: the router starts only once 32 GB are available, and
# the available memory is read again every 3 minutes.
proc wait_for_route_memory {} {
  while 1 {
    set meminfo [open /proc/meminfo]
    set found [regexp {MemAvailable:\s+(\d+) kB} [read $meminfo] -> available]
    close $meminfo
    if {!$found} {
      utl::error FLW 780 "No MemAvailable line in /proc/meminfo."
    }
    if {$available >= 32 * 1024 * 1024} {
      return
    }
    utl::info FLW 776 "[expr {$available / 1048576}] GB available, waiting for 32 GB before detailed routing."
    after 180000
  }
}
wait_for_route_memory
