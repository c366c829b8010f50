# TIMING STUDY
# Times a layout at one corner and mode, and groups its endpoints by path
# class: for each class, the endpoints, how many of them fail and the worst
# slack. It decides nothing and judges nothing; it writes the table for the
# speed grade's timing study (specification, section Speed grade).
#
# CHECK_SETTINGS  the flow's settings (cell and macro views)
# STUDY_DEF       the layout
# STUDY_SPEF      extracted parasitics; without it they are estimated from placement
# STUDY_SDC       the mode's constraints, read after CORE_PERIOD_NS is set
# STUDY_CORNER    slow or fast
# STUDY_DELAY     max (setup, recovery) or min (hold, removal)
# STUDY_CLOCKS    propagated (after the clock tree) or ideal
# STUDY_TABLE     where the table goes
# STUDY_LIST      optional: where each failing endpoint goes, with its class, slack and startpoint
set check_name "timing study"
source [file join [file dirname [info script]] check_report.tcl]

foreach name {CHECK_SETTINGS STUDY_DEF STUDY_SDC STUDY_CORNER STUDY_DELAY STUDY_CLOCKS STUDY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(STUDY_CORNER)
set delay $::env(STUDY_DELAY)
if {$corner ni {slow fast}} { stop "STUDY_CORNER $corner is not slow or fast" }
if {$delay ni {max min}} { stop "STUDY_DELAY $delay is not max or min" }
if {$::env(STUDY_CLOCKS) ni {propagated ideal}} { stop "STUDY_CLOCKS $::env(STUDY_CLOCKS) is not propagated or ideal" }
set spef [expr {[info exists ::env(STUDY_SPEF)] ? $::env(STUDY_SPEF) : ""}]
foreach file [concat $::env(CHECK_SETTINGS) $::env(STUDY_DEF) $::env(STUDY_SDC) $spef] {
    if {![file readable $file]} { stop "cannot read $file" }
}
source $::env(CHECK_SETTINGS)

if {[catch {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lib [set ::${corner}_libs] { read_liberty $lib }
    read_def $::env(STUDY_DEF)
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "extracted ([file tail $spef])"
    } else {
        source $::rc_script
        set_routing_layers -signal $::signal_layers
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set ::clock_tree_built [expr {$::env(STUDY_CLOCKS) eq "propagated"}]
    foreach sdc $::env(STUDY_SDC) { read_sdc $sdc }
} message]} {
    stop "cannot load the design: $message"
}

# CLASSES
# The first rule that matches a path names its class. Startpoints come first,
# since an SRAM read is the macro's clock-to-output whatever it feeds.
set classes {
    "slot read"            start {u_slot_bank.u_slot?.u_macro/*}
    "directory read"       start {u_directory.u_sram.u_macro/*}
    "parity read"          start {u_parity.*.u_macro/*}
    "reset"                end {*/RESET_B */SET_B}
    "ports in"             start_port {}
    "ports out"            end_port {}
    "SRAM inputs"          end {*.u_macro/*}
    "ingress CRC"          end {u_ingress.*crc*}
    "in-flight compare"    end {u_inflight*}
    "lookup"               end {u_lookup.*}
    "parity P and Q"       end {u_parity.p_* u_parity.q_*}
    "parity other"         end {u_parity.*}
    "ingress other"        end {u_ingress.*}
    "egress"               end {u_hit_egress.* u_format_egress.*}
    "slot control"         end {u_slot_control.*}
    "directory logic"      end {u_directory.*}
    "registers and bridge" end {u_registers.* u_apb_bridge.*}
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    foreach {class kind patterns} $::classes {
        switch $kind {
            start { if {[matches $start_name $patterns]} { return $class } }
            end { if {[matches $end_name $patterns]} { return $class } }
            start_port { if {[$start is_top_level_port]} { return $class } }
            end_port { if {[$end is_top_level_port]} { return $class } }
        }
    }
    return "other"
}

set paths [sta::find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { stop "no timed paths" }
set figures [dict create]
set worst_example [dict create]
set failing_list {}
foreach path $paths {
    set class [class_of $path]
    set slack [get_property $path slack]
    if {$slack < 0} {
        lappend failing_list [format "%-20s %+.3f %s -> %s" $class $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![dict exists $figures $class]} { dict set figures $class [list 0 0 1e9] }
    lassign [dict get $figures $class] count failing worst
    incr count
    if {$slack < 0} { incr failing }
    if {$slack < $worst} {
        set worst $slack
        dict set worst_example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    dict set figures $class [list $count $failing $worst]
}

set rows {}
set total_failing 0
foreach {class kind patterns} [concat $classes {other - -}] {
    if {![dict exists $figures $class]} continue
    lassign [dict get $figures $class] count failing worst
    incr total_failing $failing
    lappend rows [list $class $count $failing [format %+.3f $worst] [dict get $worst_example $class]]
}
set periods [join [lmap clock [all_clocks] { format "%s at %.2f ns" [get_name $clock] [get_property $clock period] }] ", "]
set out [open $::env(STUDY_TABLE) w]
puts $out "[file tail $::env(STUDY_DEF)], corner $corner, [expr {$delay eq "max" ? "setup and recovery" : "hold and removal"}],\
    $periods, $::env(STUDY_CLOCKS) clocks, parasitics $parasitics;\
    [llength $paths] endpoints, $total_failing failing."
puts $out ""
puts $out [table {Class Endpoints Failing "Worst ns" "Worst path"} $rows]
close $out
if {[info exists ::env(STUDY_LIST)] && $::env(STUDY_LIST) ne ""} {
    set out [open $::env(STUDY_LIST) w]
    puts $out [join $failing_list \n]
    close $out
}
puts "timing study: [llength $paths] endpoints, $total_failing failing, table in $::env(STUDY_TABLE)"
exit 0
