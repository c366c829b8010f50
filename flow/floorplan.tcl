source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline is fixed in the settings. The cells and macros of the
# synthesized netlist, before scan flops and repair buffers, must fill the
# core within the limits, or the outline no longer fits the netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
lassign $core_outline core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set sizing [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_limits lowest highest
if {$sizing < $lowest || $sizing > $highest} {
    error [format "the netlist fills %.1f%% of the fixed core of %.2f by %.2f um, outside %.0f%% to %.0f%%:\
cells %.0f um2, macros %.0f um2" [expr {100 * $sizing}] $core_width $core_height [expr {100 * $lowest}] \
        [expr {100 * $highest}] $cell_area $macro_area]
}
foreach {value step name} [list $core_left $site_width "core west edge" $core_bottom $row_height "core south edge" \
        $core_width $site_width "core width" $core_height $row_height "core height"] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "$name $value um is not a whole number of sites or rows"
    }
}
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Buffers of synthesis were chosen before cells had places. Placement and
# repair buffer again where needed.
remove_buffers

# TRACKS
# Metal1 to Metal5 get the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# SCAN FLOPS
# The constraints are read once the scan flops stand, because rebuilding a
# flop drops the exceptions that name it.
source $::env(FLOW_DIR)/scan_replace.tcl
read_sdc $::env(SDC_FILE)

# MACROS AND PINS
source $::env(FLOW_DIR)/macros.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# SAVE
write_db $out/$design.odb
write_def $out/$design.def

# REPORTS
set report [open $out/floorplan.txt w]
puts $report [format "synthesized cell area   %.1f um2" $cell_area]
puts $report [format "macro area              %.1f um2" $macro_area]
puts $report [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %.2f x %.2f um" [lindex $die_outline 2] [lindex $die_outline 3]]
puts $report [format "utilization at sizing   %.1f %%" [expr {100.0 * $sizing}]]
close $report
report_design_area
