# SCHEDULED GROUP PATHS
# Worst setup slack into and out of each loop_capture register at slow, and
# hold slack into and out of them at fast and slow, over the paths that cross
# the group's boundary. On a placed layout with ideal clocks the clock
# plan of a group is taken from these figures (specification, section Speed
# grade, Clock plan): a late capture adds to the paths in and takes from the
# paths out, and at fast it takes from hold into the group. On a routed layout
# with each corner's parasitics the clocks are propagated.
#
# CHECK_SETTINGS  the flow's settings (cell and macro views, loop_capture_patterns)
# STUDY_DEF       the layout
# STUDY_SDC       the mode's constraints, read after CORE_PERIOD_NS is set
# STUDY_TABLE     where the table goes
# STUDY_SPEF_SLOW, STUDY_SPEF_FAST  optional, both or neither: extracted parasitics
set check_name "schedule paths"
source [file join [file dirname [info script]] check_report.tcl]

foreach name {CHECK_SETTINGS STUDY_DEF STUDY_SDC STUDY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set spefs {}
foreach corner {slow fast} {
    set name STUDY_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} { dict set spefs $corner $::env($name) }
}
if {[dict size $spefs] == 1} { stop "STUDY_SPEF_SLOW and STUDY_SPEF_FAST go together" }
foreach file [concat $::env(CHECK_SETTINGS) $::env(STUDY_DEF) $::env(STUDY_SDC) [dict values $spefs]] {
    if {![file readable $file]} { stop "cannot read $file" }
}
source $::env(CHECK_SETTINGS)
if {![info exists ::loop_capture_patterns] || ![llength $::loop_capture_patterns]} {
    stop "the settings name no loop_capture registers"
}

# LOAD
# Both corners in one session: each figure below is read at one corner only.
if {[catch {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
    }
    read_def $::env(STUDY_DEF)
    if {[dict size $spefs]} {
        dict for {corner spef} $spefs { read_spef -corner $corner $spef }
        set parasitics "extracted, clocks propagated"
        set ::clock_tree_built 1
    } else {
        source $::rc_script
        set_routing_layers -signal $::signal_layers
        estimate_parasitics -placement
        set parasitics "estimated from placement, ideal clocks"
        set ::clock_tree_built 0
    }
    foreach sdc $::env(STUDY_SDC) { read_sdc $sdc }
} message]} {
    stop "cannot load the design: $message"
}

# A path inside the group sees the same late clock at both ends, so only
# paths that cross the group's boundary are counted: into the group from
# ports and from registers and macros outside it, and out of it to any
# endpoint outside it.
set group_cells [dict create]
foreach pattern $::loop_capture_patterns {
    foreach cell [get_cells $pattern] { dict set group_cells [get_full_name $cell] 1 }
}
if {![dict size $group_cells]} { stop "the loop_capture patterns match no register" }

proc in_group {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    dict exists $::group_cells [get_full_name [get_property $pin instance]]
}

set outside_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
    if {![in_group $pin]} { lappend outside_starts $pin }
}

proc worst_crossing {side args} {
    if {$side eq "in"} { lappend args -from $::outside_starts }
    set paths [sta::find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1]
    set best ""
    foreach path $paths {
        if {$side eq "out" && [in_group [get_property $path endpoint]]} continue
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} { set best $path }
    }
    if {$best eq ""} { return [list "" "none"] }
    list [format %+.3f [get_property $best slack]] \
        "[get_full_name [get_property $best startpoint]] -> [get_full_name [get_property $best endpoint]]"
}

# PATHS
# Data pins are D and the scan input SCD.
set rows {}
foreach pattern $::loop_capture_patterns {
    set cells [get_cells $pattern]
    if {![llength $cells]} { stop "$pattern matches no register" }
    set data_pins [concat [get_pins $pattern/D] [get_pins $pattern/SCD]]
    set clock_pins [get_pins $pattern/CLK]
    if {[llength $data_pins] != 2 * [llength $cells] || [llength $clock_pins] != [llength $cells]} {
        stop "$pattern: [llength $cells] registers, [llength $data_pins] D and SCD and [llength $clock_pins] CLK pins"
    }
    foreach {title side corner delay options} [list \
        "setup in"  in  slow max [list -to $data_pins] \
        "setup out" out slow max [list -from $clock_pins] \
        "hold in"   in  fast min [list -to $data_pins] \
        "hold out"  out fast min [list -from $clock_pins] \
        "hold in"   in  slow min [list -to $data_pins] \
        "hold out"  out slow min [list -from $clock_pins]] {
        lassign [worst_crossing $side -corner $corner -path_delay $delay {*}$options] slack example
        if {$slack eq ""} { stop "no $title path of $pattern at $corner" }
        lappend rows [list $pattern [llength $cells] $title $corner $slack $example]
    }
}

set out [open $::env(STUDY_TABLE) w]
puts $out "[file tail $::env(STUDY_DEF)], parasitics $parasitics,\
    clk_core at [format %.2f [get_property [get_clocks clk_core] period]] ns"
puts $out ""
puts $out [table {Registers Count Paths Corner "Worst ns" "Worst path"} $rows]
close $out
puts "schedule paths: [llength $rows] figures, table in $::env(STUDY_TABLE)"
exit 0
