# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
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
# Both root muxes pass scan_clk and the reset synchronizers are bypassed. scan_en stays free, so
# capture paths between the clk_core and pclk trees get their hold checks under scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The muxes deselect clk_core in test mode, and the SoC stops it for the whole test session.
set_case_analysis 0 [get_ports clk_core]
# The muxes deselect pclk in test mode, and the SoC stops it for the whole test session.
set_case_analysis 0 [get_ports pclk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# SCAN_CLK PORTS
# The tester drives and samples every port on scan_clk. Each side gets 40% of the period outside.
set scan_clock [at_mean_arrival scan_clk]
set outside 16.0

# With the synchronizers bypassed, both resets reach the flops directly and the tester moves them in
# step with scan_clk like scan_en.
set test_inputs [get_ports {scan_in* scan_en rst_core_n presetn}]
set_input_delay {*}$scan_clock -max $outside $test_inputs
set_input_delay {*}$scan_clock -min 0.0 $test_inputs
set_output_delay {*}$scan_clock -max $outside [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Functional ports matter only in the capture cycle, where the tester drives and samples them alike.
set functional_inputs [get_ports {
    dec_valid dec_data* dec_last dec_tag* dec_status*
    bm_tready
    lkp_req_valid lkp_req_tag* lkp_req_id* lkp_rsp_ready
    fmt_ready
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
}]
set functional_outputs [get_ports {
    dec_ready
    bm_tvalid bm_tdata* bm_tlast bm_tuser* bm_tid*
    lkp_req_ready lkp_rsp_valid lkp_rsp_id* lkp_rsp_status*
    fmt_valid fmt_data* fmt_last fmt_kind* fmt_tag*
    apb_prdata* apb_pready apb_pslverr apb_irq
}]
set_input_delay {*}$scan_clock -max $outside $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs
set_output_delay {*}$scan_clock -max $outside $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs
