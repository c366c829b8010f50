# KIT
set design sector_cache
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set typ_corner typ_1p20V_25C
set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C

set slot_master RM_IHPSG13_1P_512x64_c2_bm_bist
set directory_master RM_IHPSG13_1P_256x48_c2_bm_bist
set parity_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_masters [list $slot_master $directory_master $parity_master]

# SRAM views come from the PDK. The platform's copies of the single-port
# views state the output load limit in farads under a picofarad unit, a limit
# that no wire meets.
set sram_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib]
foreach master $sram_masters { lappend slow_libs $sram_dir/lib/${master}_$slow_corner.lib }
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_$typ_corner.lib]
foreach master $sram_masters { lappend typ_libs $sram_dir/lib/${master}_$typ_corner.lib }
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master $sram_masters { lappend fast_libs $sram_dir/lib/${master}_$sram_fast_corner.lib }

set rc_script $platform_dir/setRC.tcl
set site CoreSite
set site_size {0.48 3.78}                ;# um, width and row height of CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# SYNTHESIS
set clock_gate_cell sg13g2_slgcp_1
set synth_dont_use {
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# FLOORPLAN
# The outline is fixed, derived once from the netlist of the frozen RTL
# (specification, section Floorplan, Outline): cells and macros fill 53% of a
# core 1.4 times as wide as it is tall, with the core corner at whole sites
# and rows 10 um in from the die edge. Die and core are in um.
set die_outline {0 0 2179.68 1564.92}
set core_outline {10.08 11.34 2169.60 1553.58}
set target_utilization 0.53
set aspect_ratio 1.4
# The floorplan stops if the netlist's sized area would fill the fixed core
# outside these shares.
set utilization_limits {0.51 0.55}
set core_margin 10.0
set macro_halo 20.0
set bank_channel 120.0
# Vertical wires cannot cross an SRAM, so the gap between the bank columns
# carries the channel's traffic. At 100 um it overflowed by 5,900 tracks.
set column_gap 280.0
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
# A level that keeps the pins of an earlier layout names a table of their
# layers and boxes, which the floorplan reads in place of the pin placer.
set pin_table {}

# SCAN
set scan_chain_count 8
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_cell sg13g2_dllrq_1

# POWER GRID
set rail_width 0.44
set top1_width 4.0
set top1_pitch 90.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# PLACEMENT
set pnr_dont_use {
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_*
}
set place_density 0.62

# A speed grade puts each register that captures an SRAM output right in
# front of its pin, where the placer otherwise leaves it near its readers.
set capture_beside_macros 0
# Registers that an SRAM output reaches through logic, by pattern and macro,
# go in front of that macro's output pins as well.
set capture_near_macros {}
# Input registers, by pattern, that stand at their port's pin.
set capture_near_ports {}
# A level may buffer at its pin an input whose one load stands farther than
# this (um, 0 for none).
set port_buffer_reach 0
# With a reach, a buffer that the placement left on such an input within the
# reach is kept in place like the port buffers (0 or 1).
set port_buffer_keep 0
set port_buffer_cell sg13g2_buf_2

# Spare cells, for metal-only changes. A cluster holds each kind by count,
# and its inputs are tied low. The mix follows the cells that synthesis uses
# most: nand2, xnor2 and nor2 lead the two-input gates.
set spare_mix {
    nand sg13g2_nand2_1 1
    nor sg13g2_nor2_1 1
    xnor sg13g2_xnor2_1 1
    inv sg13g2_inv_1 2
    mux sg13g2_mux2_1 1
    buf sg13g2_buf_2 1
    flop sg13g2_dfrbpq_1 1
}
set spare_share 0.015                   ;# of the placed cell area
set spare_share_limits {0.01 0.02}
set spare_bin 180.0                     ;# um, square bins of the density map
set spare_bin_floor 1000.0              ;# um2 of logic that earns a bin a cluster
set spare_reach 200.0                   ;# um, Manhattan, from any unit's cell to a cluster
set spare_tie_fanout 8
# A level may add a cluster at each unit cell that the area rule leaves out of
# reach, this far inside it.
set spare_reach_clusters 0
set spare_reach_margin 20.0

# CLOCK TREE
# clk_core runs at 8.47 ns unless a speed grade sets CORE_PERIOD_NS, as the
# constraints do.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.47}]

# Offsets in ns from the mean arrival at the unscheduled clk_core flops
set schedule_plan {sram_clock -0.25 loop_capture 0.25}
set loop_capture_patterns {
    u_parity.p_sum_q* u_parity.q_sum_q* u_lookup.decision_q*
    u_slot_control.pin_count_q* u_slot_control.victim_q*
}

# A level may drive the sink clusters with a smaller buffer than the tree's,
# and bound each cluster's span (um, 0 for the tree builder's own).
set cts_leaf_buffer ""
set cts_leaf_span 0

# A level may give setup slack above this margin (ns) back as smaller cells
# once the tree is built, on this share of the paths (percent, 0 for none).
set recover_power_percent 0
set recover_power_margin 0.4

# The SRAM clock spines of release 1.1 stand where their straight lines put
# them. A derivative whose spines cross a macro moves each repeater off it.
set spine_clear_of_macros 0
# A spine whose straight line crosses a macro is laid on that line (straight).
# A level may instead turn it once onto a path clear of the macros (turn), or
# leave out the nodes whose line to the root crosses one (avoid).
set spine_macro_crossing straight

# FINISH
# Release 1.1 repairs only hold after the schedule trim.
set finish_repair_design 0
# Setup is repaired on the extracted wires only where a level asks for it.
set finish_repair_setup 0

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# HOOKS
# A stage sources the tool's own settings for a step when the make include
# names a hook folder holding a script of that name.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { return }
    set script $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $script]} { uplevel #0 [list source $script] }
}
