# CLOCKS
# clk_core runs at 8.47 ns in releases 1.1 to 2.0. The speed grade of release 2.1 sets
# CORE_PERIOD_NS to 7.50 in its modes and its flow.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.47}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Both root muxes pass clk_core and pclk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# The scan flops and clock gates follow their functional inputs while scan_en is low.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk low outside test, and the muxes do not select it here anyway.
set_case_analysis 0 [get_ports scan_clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# CLK_CORE INTERFACES
set core_clock [at_mean_arrival clk_core]

set decoder_inputs [get_ports {dec_valid dec_data* dec_last dec_tag* dec_status*}]
set_input_delay {*}$core_clock -max 5.5 $decoder_inputs
set_input_delay {*}$core_clock -min 0.0 $decoder_inputs
set_output_delay {*}$core_clock -max 5.5 [get_ports dec_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dec_ready]

set buffer_manager_outputs [get_ports {bm_tvalid bm_tdata* bm_tlast bm_tuser* bm_tid*}]
set_input_delay {*}$core_clock -max 3.8 [get_ports bm_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports bm_tready]
set_output_delay {*}$core_clock -max 3.8 $buffer_manager_outputs
set_output_delay {*}$core_clock -min 0.0 $buffer_manager_outputs

set lookup_inputs [get_ports {lkp_req_valid lkp_req_tag* lkp_req_id* lkp_rsp_ready}]
set lookup_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_id* lkp_rsp_status*}]
set_input_delay {*}$core_clock -max 4.2 $lookup_inputs
set_input_delay {*}$core_clock -min 0.0 $lookup_inputs
set_output_delay {*}$core_clock -max 4.2 $lookup_outputs
set_output_delay {*}$core_clock -min 0.0 $lookup_outputs

set formatter_outputs [get_ports {fmt_valid fmt_data* fmt_last fmt_kind* fmt_tag*}]
set_input_delay {*}$core_clock -max 3.4 [get_ports fmt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports fmt_ready]
set_output_delay {*}$core_clock -max 3.4 $formatter_outputs
set_output_delay {*}$core_clock -min 0.0 $formatter_outputs

# Scan ports carry no data in this mode. They keep the scan share of 40% of the period, so the
# chains must start and end on clk_core flops.
set_input_delay {*}$core_clock -max 3.4 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3.4 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# PCLK INTERFACE
set apb_clock [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# INTERRUPT
# apb_irq leaves a clk_core register and the processor reads it through its own synchronizer.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_ports apb_irq]
# No hold requirement at the processor's synchronizer, which samples apb_irq at any phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_ports apb_irq]

# APB CROSSING
set bridge_to_core [get_cells {u_apb_bridge.request_q* u_apb_bridge.held_write_q* u_apb_bridge.held_address_q* u_apb_bridge.held_write_data_q*}]
set bridge_to_apb [get_cells {u_apb_bridge.ack_q* u_apb_bridge.core_ready_q* u_apb_bridge.held_read_data_q* u_apb_bridge.held_error_q*}]

# Every crossing bound is the largest whole ns under one clk_core period, at most 8.0 ns (7.0 ns at
# 7.50 ns), so a level that leaves its register has settled before the second edge of the
# receiving synchronizer.
set crossing_bound [expr {min(8.0, ceil($core_period) - 1.0)}]

# The request line crosses through u_request_sync, and the address, write flag and write data it
# qualifies stay held in pclk registers until the acknowledge returns.
set_max_delay -ignore_clock_latency $crossing_bound -from $bridge_to_core -to [get_clocks clk_core]
# The two clocks have no fixed phase, so hold across the handshake has no meaning.
set_false_path -hold -from $bridge_to_core -to [get_clocks clk_core]
# The acknowledge and the core-ready level cross through u_ack_sync and u_core_ready_sync, and the
# read data and error they qualify stay held in clk_core registers until the request falls.
set_max_delay -ignore_clock_latency $crossing_bound -from $bridge_to_apb -to [get_clocks pclk]
# The two clocks have no fixed phase, so hold across the handshake has no meaning.
set_false_path -hold -from $bridge_to_apb -to [get_clocks pclk]

# LOCKUP LATCHES
# Latches exist only as scan lockups, added where a chain passes between the two trees. With scan_en
# low their paths into the other tree carry nothing, and they are bounded like the bridge.
set lockups [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
if {[llength $lockups]} {
    # Lockup output into the other tree, unused while scan_en is low.
    set_max_delay -ignore_clock_latency $crossing_bound -from $lockups
    # Hold between the trees is checked in shift mode, where both run on scan_clk.
    set_false_path -hold -from $lockups
}

# RESETS
set reset_inputs [get_ports {rst_core_n presetn}]
# Both resets are asserted at any time and released through a synchronizer of their own domain.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
# Removal is judged at the synchronizers' outputs, so the raw inputs need no hold check.
set_false_path -hold -from $reset_inputs
