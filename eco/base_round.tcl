# BASE REVISION: SECOND ECO PASS ON THE EXTRACTED RESULT
# Run by 'make eco' after flow/eco.tcl, on that stage's routed database, at the base
# revision's own period (no ECO_PERIOD). eco/load.tcl extracts the database in a
# session of its own and reads the parasitics before and after the SDC, as the
# sign-off does.
#
# Why a second pass: flow/eco.tcl repairs slew, setup and hold in one session on the
# parasitics that it extracted before any change. Where its slew repair put a buffer
# into a long net, the timer kept the whole extracted wire on the net ahead of the
# buffer and none after it, and the hold repair that followed read such a path about
# 40 ps slower than it is once routed: on the fourth route u_hash.key_e1[61] to
# u_way3.key_e2[61] D was left at -1.1 ps at FF in sign-off. Here every net is
# extracted as routed, so the hold repair reads the paths as the sign-off does.
source [file dirname [info script]]/load.tcl
eco_report "base round before repair"

# SRAM CLOCK LEAD
# Taps of SRAMs whose clock leads by under 40 ps at FF, resized in place; the hold
# repair below then sees the macros' new clock arrival.
source [file dirname [info script]]/sram_lead.tcl

# HOLD AT EVERY CORNER
# With the 12 ps margin of the first pass (ECO_HOLD_MARGIN). No hold buffer may take
# a path's setup slack at SS under 20 ps, so that the raise to 1.0 GHz, 41.7 ps
# shorter, starts at no worse than -21.7 ps on any path that this pass touches.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 20 -verbose

eco_report "base round after repair"
source [file dirname [info script]]/finish.tcl
