# CLOCKS
# The 1.0 GHz revision sets clk_period before this file is read.
if {![info exists clk_period]} {
  set clk_period 1041.7
}
set apb_period 8000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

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
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode, which bypasses the reset synchronizers, is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set core_outputs [get_ports {req_ready res_valid res_tag[*] res_mask[*] res_flags[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 5 $core_outputs
set_load 10 $apb_outputs
set_load 5 [get_ports {scan_out[*]}]

# PORT DELAYS
source /opt/signoff/sdc.tcl

# Core request and result ports
set core_inputs [get_ports {req_valid req_tag[*] req_port[*] req_prune req_vlan[*] req_ipv6 req_group[*] req_source[*] res_ready}]
set core_budget [expr {0.40 * $clk_period}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_budget [expr {0.45 * $apb_period}]
set apb_clock [at_mean_arrival apb_clk]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chain 0 holds the APB flops and chains 1 to 31 the core flops, so each scan port
# is timed to its own chain's clock with the budget of that clock's other ports.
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
set_input_delay {*}$apb_clock -max $apb_budget $apb_scan_inputs
set_input_delay {*}$apb_clock -min 0 $apb_scan_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_scan_outputs
set_output_delay {*}$apb_clock -min 0 $apb_scan_outputs
set_input_delay {*}$core_clock -max $core_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RESETS
# Both resets are sampled by two-flop synchronizers in their own domain, which take
# any arrival. Each reset gets an input delay of no clock, so that its wire is timed
# at all, and a bound of one cycle of its clock. Hold is not checked because the
# synchronizer resolves a change at any time.
set_input_delay 0 [get_ports {rst_n apb_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK CROSSINGS
# The APB crossing is a four-phase handshake. Request, acknowledge and the APB reset
# pass two-flop synchronizers, and the address, data and read words are held stable
# while their handshake is high, for at least two cycles of the receiving clock.
# Every crossing wire is bounded to one core clock period, so the held words settle
# before the synchronized handshake samples them, and hold is left unchecked because
# the receiving clock has no phase relation to the launch.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
