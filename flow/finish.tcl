source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_corners {slow typ fast}
read_db $::env(START_DB)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

# MODES
# Shift mode joins for hold, where both trees run on scan_clk and the tester
# drives the resets in step with it. Its scenes must exist before the
# parasitics are read, and the parasitics before the constraints, whose port
# budgets follow the mean clock arrival.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SCHEDULE TRIM
# The tree was scheduled on placement estimates, which miss the routed leaf
# wires by up to 0.1 ns. Each schedule cell whose sinks lie more than the aim
# from the plan is tried in its other sizes against the extracted wires. A
# swap keeps the nets and their parasitics, and the swapped cells are then
# placed and routed as an ECO.
set trim_aim 0.10
set trim_cells {
    sram_clock_root* {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    loop_capture_delay* {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd2_1}
}
set mean [dict create slow [unscheduled_mean slow] fast [unscheduled_mean fast]]

# Worst distance from the plan at both corners, with a clock slew over the
# limit at typical counted as a miss.
proc plan_error {pins plan} {
    set worst 0.0
    foreach corner {slow fast} {
        dict for {name offset} [group_offsets $pins $corner [dict get $::mean $corner]] {
            set worst [expr {max($worst, abs($offset - $plan))}]
        }
    }
    set slew [worst_slew $pins typ]
    if {$slew > $::clock_slew_limit} { set worst [expr {$worst + 1.0 + $slew}] }
    return $worst
}

set swapped {}
foreach {pattern options} $trim_cells {
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        set pins [sinks_below [$block findInst $name]]
        set plan [dict get $schedule_plan [expr {[string match sram_clock_root* $name] ? "sram_clock" : "loop_capture"}]]
        set standing [get_property $cell ref_name]
        set best_error [plan_error $pins $plan]
        if {$best_error <= $trim_aim} continue
        set best_option $standing
        set first_error $best_error
        unset_dont_touch $cell
        foreach option $options {
            replace_cell $cell $option
            set error [plan_error $pins $plan]
            if {$error < $best_error} {
                set best_error $error
                set best_option $option
            }
        }
        replace_cell $cell $best_option
        set_dont_touch $cell
        puts [format "trim %s: %s %.3f ns from plan, %s %.3f ns" $name $standing $first_error $best_option $best_error]
        if {$best_option ne $standing} { lappend swapped [$block findInst $name] }
    }
}

# ECO ROUTE
# Hold is repaired again on the extracted wires, in both modes, since the
# swaps moved clock arrivals. Nets of swapped or moved cells lose their wires
# and are routed anew.
set before_hold [sta::worst_slack -min -scene fast]
set before_shift [sta::worst_slack -min -scene shift_fast]
foreach inst [$block getInsts] { set placed([$inst getName]) [$inst getLocation] }
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {[info exists placed($name)] && $placed($name) eq [$inst getLocation] && $inst ni $swapped} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.txt]

# SAVE
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells */sg13g2_fill_*] $out/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# REPORTS
set drc_markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set schedule_misses [report_schedule $out/schedule.txt]
write_paths $out
write_summary $out/summary.txt [list \
    [format "%-28s %d" "schedule cells resized" [llength $swapped]] \
    [format "%-28s %d" "nets routed again" [dict size $touched]] \
    [format "%-28s %.3f ns" "hold WNS before ECO (fast)" $before_hold] \
    [format "%-28s %.3f ns" "shift hold before ECO (fast)" $before_shift] \
    [format "%-28s %.3f ns" "shift hold WNS (fast)" [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %.3f ns" "shift hold WNS (slow)" [sta::worst_slack -min -scene shift_slow]] \
    [format "%-28s %d" "router DRC markers" $drc_markers] \
    [format "%-28s %d" "antenna violations" $antennas] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
