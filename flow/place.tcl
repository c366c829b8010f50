source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)

# DESIGN
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

# FIRST PLACEMENT
# Only the scan order depends on it.
global_placement -density $place_density

# SCAN CHAINS
# The constraints are read again once the lockup latches exist, because
# their exceptions name them.
source $::env(FLOW_DIR)/scan_stitch.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# Every tied macro pin gets a tie cell of its own beside it, in place of one
# tie cell with a buffer tree.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# SETUP REPAIR
# Placement leaves small drivers on some long wires, which synthesis could
# not foresee. They are sized and buffered before the clock tree is built.
repair_timing -setup

# LEGAL PLACEMENT
# The repair puts new cells where their pins pull them, some of them over a
# macro, and legalization then moved such cells up to 226 um (a placed WNS of
# -2.339 ns from +0.414 ns at the repair). A second repair on the legal
# placement mends those paths, and its own cells move at most a row.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# SAVE
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out/paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]

# CONGESTION
# A global route of the placement estimates the congestion. Its result is
# not saved.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
set overflow_edges 0
set congestion [open $out/congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr overflow_edges
    }
}
close $congestion

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out/summary.txt w]
puts $summary [format "cells                   %d" $cell_count]
puts $summary [format "cell area               %.1f um2" $cell_area]
puts $summary [format "macro area              %.1f um2" $macro_area]
puts $summary [format "utilization             %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS (slow)        %.3f ns" $setup_wns]
puts $summary [format "setup TNS (slow)        %.3f ns" $setup_tns]
puts $summary [format "route overflow          %d tracks on %d gcell edges" $overflow $overflow_edges]
puts $summary [format "scan chains             %s flops, %d lockup latches" [join $lengths /] $lockup_count]
close $summary
