source [file dirname [info script]]/load.tcl
eco_report "round 1 before repair"

# SETUP AT THE SLOW CORNER
# Vt swaps and sizing first, then buffers for whatever is left. Cloning, pin swaps
# and buffer removal would change the netlist beyond what the frozen base allows.
# The 20 ps margin covers the difference between the estimate of the rerouted nets
# and their extracted parasitics.
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -verbose
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -verbose

# HOLD AT THE FAST AND TYPICAL CORNERS
repair_timing -hold -hold_margin 0 -setup_margin 20 -verbose

eco_report "round 1 after repair"
source [file dirname [info script]]/finish.tcl
