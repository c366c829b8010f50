source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_corners {slow fast}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router stops with an error where usage cannot be brought within the
# tracks. Edges over the adjusted capacity, which holds tracks in reserve for
# the detailed router, are only counted.
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt

set overflow 0
set overflow_edges 0
if {[file exists $out/congestion.rpt]} {
    set congestion [open $out/congestion.rpt]
    foreach line [split [read $congestion] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
            incr overflow_edges
        }
    }
    close $congestion
}
puts "global route: $overflow tracks over the adjusted capacity on $overflow_edges gcell edges"

# TIMING AT GLOBAL ROUTE
# Setup far from met is not worth a detailed route.
set route_setup_floor -0.3
estimate_parasitics -global_routing
set global_setup [sta::worst_slack -max -scene slow]
set global_hold [sta::worst_slack -min -scene fast]
puts [format "global route: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $global_setup $global_hold]
if {$global_setup < $route_setup_floor} {
    write_paths $out
    error [format "setup WNS %.3f ns at global route is below %.2f ns, see %s/setup_paths.txt" \
        $global_setup $route_setup_floor $out]
}

# REPAIR AT GLOBAL ROUTE
foreach inst [$block getInsts] { set before_repair([$inst getName]) 1 }
if {$global_setup < 0 || $global_hold < 0.1} {
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
    estimate_parasitics -global_routing
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![info exists before_repair([$inst getName])]} { lappend repair_cells $inst }
}

# ANTENNAS
repair_antennas sg13g2_antennanp
check_antennas -report_file $out/antenna_global.txt

# FILL
# Fill cells alone, no decap: IHP's decap cells break rule M1.b. They go in
# before detailed routing, so the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.txt]

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$design.odb
write_def $out/$design.def

# EXTRACTION
extract $out/$design.spef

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
    [format "%-28s %.3f ns" "setup WNS at global route" $global_setup] \
    [format "%-28s %.3f ns" "hold WNS at global route" $global_hold] \
    [format "%-28s %d tracks on %d edges" "over adjusted capacity" $overflow $overflow_edges] \
    [format "%-28s %d" "repair cells at global route" [llength $repair_cells]] \
    [format "%-28s %d" "router DRC markers" $drc_markers] \
    [format "%-28s %d" "antenna violations" $antennas] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
