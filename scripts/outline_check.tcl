# TARGETS
set utilization_tolerance 0.01
set aspect_target 1.4
set aspect_tolerance 0.02   ;# share of the target

set check_name "outline"
source [file join [file dirname [info script]] check_report.tcl]

proc microns {value} { expr {double($value) / $::dbu} }

# INPUTS
foreach name {CHECK_SETTINGS OUTLINE_DEF OUTLINE_NETLIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict input 0 "$name is not set or names no readable file"
        finish
    }
}
if {[catch {
    source $::env(CHECK_SETTINGS)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_def $::env(OUTLINE_DEF)
} message]} {
    verdict input 0 "cannot read the settings, LEF or DEF: $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
set utilization_target [planned_utilization settings_plan]
if {$utilization_target eq ""} { finish }
set limit_low [format %.2f [expr {$utilization_target - 0.02}]]
set limit_high [format %.2f [expr {$utilization_target + 0.02}]]
verdict settings_plan [expr {abs($target_utilization - $utilization_target) < 1e-6 && abs($aspect_ratio - $aspect_target) < 1e-6
        && [lindex $utilization_limits 0] >= $limit_low - 1e-6 && [lindex $utilization_limits 1] <= $limit_high + 1e-6}] \
    "target_utilization $target_utilization, aspect_ratio $aspect_ratio, utilization_limits {$utilization_limits}\
(plan $utilization_target and $aspect_target, limits within $limit_low to $limit_high)"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    verdict input 0 "[file tail $::env(OUTLINE_DEF)] has no rows, so no core"
    finish
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
verdict outline_aspect [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um, width/height %.3f (%.1f +/- %.0f%%)" \
        [microns [$die dx]] [microns [$die dy]] $core_width $core_height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

# The die and core are the fixed outline of the settings, to the nanometre.
set fixed_ok 1
foreach {box want} [list $die $die_outline $core $core_outline] {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wanted $want {
        if {abs([microns $value] - $wanted) > 0.0005} { set fixed_ok 0 }
    }
}
verdict outline_fixed $fixed_ok [format "die %.2f x %.2f um, core from (%.2f, %.2f) to (%.2f, %.2f) um; settings: die {%s}, core {%s}" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]] $die_outline $core_outline]

# The core corner is snapped to whole sites and rows, so each margin is at
# least the setting and the opposite edges match.
set west [microns [expr {[$core xMin] - [$die xMin]}]]
set east [microns [expr {[$die xMax] - [$core xMax]}]]
set south [microns [expr {[$core yMin] - [$die yMin]}]]
set north [microns [expr {[$die yMax] - [$core yMax]}]]
set margins_ok [expr {min($west, $east, $south, $north) >= $core_margin && $west == $east && $south == $north}]
verdict core_margins $margins_ok [format "west %.2f, east %.2f, south %.2f, north %.2f um (at least %.1f, opposite edges equal)" \
    $west $east $south $north $core_margin]

# SIZING
# The core was sized for the synthesized netlist, before scan flops, the
# clock tree and repair buffers came in.
set cell_area 0.0
set macro_area 0.0
set unknown [dict create]
set netlist [open $::env(OUTLINE_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} continue
    if {$cell in {module input output inout wire assign}} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        dict incr unknown $cell
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist
if {$cell_area <= 0 || [dict size $unknown] > 0} {
    verdict input 0 "[file tail $::env(OUTLINE_NETLIST)]: cell area $cell_area um2, cells without LEF {[dict keys $unknown]}"
    finish
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The plan is judged to one point; the floorplan's own stop at the settings'
# limits is wider, for a netlist that changes after the outline was fixed.
verdict sizing_utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance + 1e-9}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; plan %.0f%% +/- %.0f point)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# FINAL FILL
set final_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set final_area [expr {$final_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "NOTE final_utilization: %.1f%% of the core with every cell and macro of %s" \
    [expr {100 * $final_area / $core_area}] [file tail $::env(OUTLINE_DEF)]]
finish
