source [file dirname [info script]]/load.tcl
eco_report "round 3 before repair"

# SRAM CLOCK LEAD
# Taps of SRAMs whose clock leads by under 40 ps at FF, resized in place.
source [file dirname [info script]]/sram_lead.tcl

# SETUP AND HOLD
# As in round 1 for setup; hold with the 12 ps margin of round 2.
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -verbose
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -verbose
repair_timing -hold -hold_margin 12 -setup_margin 20 -verbose

eco_report "round 3 after repair"
source [file dirname [info script]]/finish.tcl
