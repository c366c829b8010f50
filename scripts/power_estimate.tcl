set check_name "power estimate"
source [file join [file dirname [info script]] check_report.tcl]

# INPUTS
foreach name {FLOW_SETTINGS SDC_FILE ESTIMATE_STAGE ESTIMATE_DB ESTIMATE_DUMP ESTIMATE_TABLE ESTIMATE_SCOPE
        ESTIMATE_FLOOR ESTIMATE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set stage $::env(ESTIMATE_STAGE)
if {$stage ni {place cts route final}} { stop "stage $stage is not place, cts, route or final" }
set spef [expr {[info exists ::env(ESTIMATE_SPEF)] ? $::env(ESTIMATE_SPEF) : ""}]
set scope $::env(ESTIMATE_SCOPE)
set floor $::env(ESTIMATE_FLOOR)
if {![string is double -strict $floor]} { stop "ESTIMATE_FLOOR $floor is not a number" }
foreach file [concat $::env(FLOW_SETTINGS) $::env(SDC_FILE) $::env(ESTIMATE_DB) $::env(ESTIMATE_DUMP) \
        $::env(ESTIMATE_TABLE) $spef] {
    if {![file readable $file]} { stop "cannot read $file" }
}
file delete -force $::env(ESTIMATE_REPORT)
source $::env(FLOW_SETTINGS)

# DESIGN
# Power is estimated at the typical corner, with the cells' and the SRAMs'
# typical views, in the functional mode. Clocks are propagated once the
# clock tree is built.
if {[catch {
    foreach lib $typ_libs { read_liberty $lib }
    read_db $::env(ESTIMATE_DB)
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_sdc $::env(SDC_FILE)
} message]} {
    stop "cannot load the design: $message"
}
set block [ord::get_db_block]

# PARASITICS
# Extracted parasitics when a SPEF is given, the global routes or guides
# where the database keeps them, and the placement otherwise.
proc has_guides {block} {
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} { return 1 }
    }
    return 0
}

if {[catch {
    source $rc_script
    set_routing_layers -signal $signal_layers
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "extracted, [file tail $spef]"
    } elseif {[has_guides $block]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from the global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from the placement"
    }
} message]} {
    stop "cannot set the parasitics: $message"
}

# ACTIVITY FROM THE DUMP
# Register, port and wire names of the RTL reach the nets that synthesis
# kept, through an option of the router that its hook sets. The tool carries
# the rest through the logic and the clock gates.
set vcd_options {}
run_hook activity
if {[catch { read_vcd {*}$vcd_options -scope $scope $::env(ESTIMATE_DUMP) } message]} {
    stop "cannot read the dump: $message"
}

# ACTIVITY BY CELL NAME
# A register whose output net the placer or the tree builder renamed (port
# and repair buffers) keeps its RTL name in the cell name, and the SRAMs and
# the RTL's own clock gate and mux cells keep theirs too. Their output pins
# take each bit's density (per ns, the libraries' time unit) and duty from
# the dump's table, so that these registers do not fall back to a guessed
# activity.
proc plain_name {name} {
    string map {\\ ""} $name
}

set bits [dict create]
set table [open $::env(ESTIMATE_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] signal toggles density duty
    dict set bits $signal [list $density $duty]
}
close $table
if {[dict size $bits] == 0} { stop "$::env(ESTIMATE_TABLE) holds no signal" }

set register_cells [all_registers -cells]
set register_count 0
set register_named 0
foreach cell $register_cells {
    set name [plain_name [get_full_name $cell]]
    if {![regexp {^(.+)\$_} $name -> signal]} continue
    incr register_count
    if {![dict exists $bits $signal]} continue
    lassign [dict get $bits $signal] density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "Q"} {
            set_power_activity -pins $pin -density $density -duty $duty
        } elseif {$port eq "Q_N"} {
            set_power_activity -pins $pin -density $density -duty [expr {1.0 - $duty}]
        }
    }
    incr register_named
}

set macro_cells {}
foreach master $sram_masters { lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *] }
set named_cells [concat $macro_cells [get_cells -quiet *.u_cell]]
set named_pins 0
foreach cell $named_cells {
    set name [plain_name [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
        set signal $name.[get_property $pin lib_pin_name]
        if {![dict exists $bits $signal]} continue
        lassign [dict get $bits $signal] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr named_pins
    }
}

# ANNOTATION
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
set sources {}
foreach {all source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
        lappend sources "$source $count"
    }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} { stop "the annotation report counts no pins" }
set share [expr {100.0 * $annotated / $pins}]

# POWER BY CLASS
# Values are in watts from the tool and in milliwatts in the report. The
# groups come in the order total, sequential, combinational, clock, macro,
# pad, each as internal, switching, leakage and total.
if {[catch { set design [sta::design_power [sta::cmd_scene]] } message]} {
    stop "cannot compute the power: $message"
}
set classes {total sequential combinational clock macro pad}
foreach class $classes values [lmap {internal switching leakage total} $design { list $internal $switching $leakage $total }] {
    dict set power $class [lmap value $values { expr {1000.0 * $value} }]
}
set class_sum 0.0
foreach class [lrange $classes 1 end] { set class_sum [expr {$class_sum + [lindex [dict get $power $class] 3]}] }
set total [lindex [dict get $power total] 3]
if {$total <= 0.0 || abs($class_sum - $total) > 1e-6 * $total + 1e-9} {
    stop [format "the classes add up to %.4f mW against a total of %.4f mW" $class_sum $total]
}

# REGISTER GROUPS AND MACROS
# A register group is every bit of one RTL register, named without its bit
# index. Each macro is a group of its own.
proc add_power {groups key kind values} {
    if {![dict exists $groups $key]} { dict set groups $key [list $kind 0 0.0 0.0 0.0 0.0] }
    lassign [dict get $groups $key] kind cells internal switching leakage total
    lassign $values add_internal add_switching add_leakage add_total
    dict set groups $key [list $kind [incr cells] [expr {$internal + 1000.0 * $add_internal}] \
        [expr {$switching + 1000.0 * $add_switching}] [expr {$leakage + 1000.0 * $add_leakage}] \
        [expr {$total + 1000.0 * $add_total}]]
    return $groups
}

set groups [dict create]
foreach cell $register_cells {
    if {[get_property $cell ref_name] in $sram_masters} continue
    set name [plain_name [get_full_name $cell]]
    regsub {\$_.*$} $name "" name
    regsub {\[\d+\]$} $name "" name
    set kind [expr {[get_property $cell ref_name] eq $clock_gate_cell ? "clock gate" : "register"}]
    set groups [add_power $groups $name $kind [sta::instance_power $cell [sta::cmd_scene]]]
}
foreach cell $macro_cells {
    set groups [add_power $groups [plain_name [get_full_name $cell]] macro [sta::instance_power $cell [sta::cmd_scene]]]
}
set ranked [lsort -real -decreasing -index 6 [lmap {name values} $groups { list $name {*}$values }]]

# REPORT
set summary [format "POWER estimate %s: total %.2f mW (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f), annotated %.1f%%" \
    $stage $total [lindex [dict get $power clock] 3] [lindex [dict get $power sequential] 3] \
    [lindex [dict get $power combinational] 3] [lindex [dict get $power macro] 3] $share]
set floor_met [expr {$share >= $floor}]

set report [open $::env(ESTIMATE_REPORT) w]
puts $report "Power estimate, stage $stage"
puts $report ""
puts $report "database     $::env(ESTIMATE_DB)"
puts $report "activity     $::env(ESTIMATE_DUMP), scope $scope"
puts $report "parasitics   $parasitics"
puts $report "corner       typical ($typ_corner), functional mode, clk_core $core_period ns"
puts $report ""
puts $report [table {class internal_mW switching_mW leakage_mW total_mW share} [lmap class $classes {
    lassign [dict get $power $class] internal switching leakage class_total
    list $class [format %.3f $internal] [format %.3f $switching] [format %.4f $leakage] [format %.3f $class_total] \
        [format "%.1f%%" [expr {100.0 * $class_total / $total}]]
}]]
puts $report ""
puts $report [format "annotated pins      %d of %d (%.1f%%): %s" $annotated $pins $share [join $sources ", "]]
puts $report [format "registers by name   %d of %d register cells take their output activity from the table" \
    $register_named $register_count]
puts $report [format "macro and gate pins %d pins of %d SRAM and RTL clock cells" $named_pins [llength $named_cells]]
puts $report ""
puts $report "Highest register groups and macros"
puts $report [table {group kind cells internal_mW switching_mW leakage_mW total_mW} [lmap row [lrange $ranked 0 19] {
    lassign $row name kind cells internal switching leakage group_total
    list $name $kind $cells [format %.3f $internal] [format %.3f $switching] [format %.4f $leakage] [format %.3f $group_total]
}]]
puts $report ""
puts $report [format "annotated share %.1f%% against a floor of %.1f%%: %s" $share $floor \
    [expr {$floor_met ? "met" : "NOT MET, the estimate is not valid"}]]
puts $report $summary
close $report
puts $summary

verdict annotation $floor_met [format "%.1f%% of the pins take activity from the dump, floor %.1f%%" $share $floor]
verdict report [file exists $::env(ESTIMATE_REPORT)] $::env(ESTIMATE_REPORT)
finish
