# CLOCKS
# Both clocks come from the tester at 100 MHz while the chains shift.
set tester_period 10000.0

create_clock -name clk -period $tester_period [get_ports clk]
create_clock -name apb_clk -period $tester_period [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 240 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set core_outputs [get_ports {req_ready res_valid res_tag[*] res_mask[*] res_flags[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 5 $core_outputs
set_load 10 $apb_outputs
set_load 5 [get_ports {scan_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl

set tester_budget [expr {0.40 * $tester_period}]
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# Scan ports
# Chain 0 holds the APB flops and chains 1 to 31 the core flops.
set apb_scan_inputs [get_ports {scan_in[0]}]
set apb_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$apb_clock -max $tester_budget $apb_scan_inputs
set_input_delay {*}$apb_clock -min 0 $apb_scan_inputs
set_output_delay {*}$apb_clock -max $tester_budget $apb_scan_outputs
set_output_delay {*}$apb_clock -min 0 $apb_scan_outputs
set_input_delay {*}$core_clock -max $tester_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $tester_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Functional ports
# The tester holds these steady while the chains shift.
set core_inputs [get_ports {req_valid req_tag[*] req_port[*] req_prune req_vlan[*] req_ipv6 req_group[*] req_source[*] res_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$core_clock -max $tester_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $tester_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max $tester_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $tester_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
# In test mode both resets pass the bypassed synchronizers and reach every flop of
# their domains, and the APB reset also reaches the core half. The tester holds
# them inactive while the chains shift and changes them only between shifts, with
# no phase relation to either clock. Each gets an input delay of no clock, so that
# its wires are timed at all, and a bound of one tester period. Hold is not checked
# because no flop samples a reset edge while the chains shift.
set_input_delay 0 [get_ports {rst_n apb_rst_n}]
set_max_delay $tester_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# No chain crosses between the clocks, but the functional crossing wires stay in the
# netlist. The APB crossing is a four-phase handshake whose held words are stable for
# at least two cycles of the receiving clock, so every crossing wire that starts at a
# register keeps the functional bound of one core clock period, and hold is left
# unchecked because the receiving clock has no phase relation to the launch. The APB
# reset also reaches the core half through both bypassed synchronizers, and that path
# keeps ordinary timing against the tester period.
set crossing_bound 1041.7
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_registers -to [get_clocks clk]
set_false_path -hold -from $apb_registers -to [get_clocks clk]
