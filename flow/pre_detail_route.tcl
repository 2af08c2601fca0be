# FILLER AND DECAP
# Every free site is filled before detailed routing, so that the router sees the
# M1 shapes inside the decap cells. Decap placed after routing can break spacing
# to wires that already run there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source $::env(PROJECT_DIR)/flow/route_memory.tcl
