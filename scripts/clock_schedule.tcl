# TARGETS
# Offsets in ns from the mean arrival at the unscheduled clk_core flops.
set plan_tolerance 0.15
# Every sink keeps this margin inside its window, so that a different
# extraction or a small ECO does not move it out.
set window_margin 0.025
set offset_limit 0.8
set insertion_limit 2.7
set skew_limit 0.6
set corners {slow fast}

# SINK GROUPS
source [file join [file dirname [info script]] schedule_groups.tcl]
set plan $::schedule_plan

set check_name "clock schedule"
source [file join [file dirname [info script]] check_report.tcl]

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc summary_of {values} {
    list [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# MEASUREMENT
# One corner per session. The result is a dict written to SCHEDULE_RESULT.
proc measure {corner} {
    foreach name {CHECK_SETTINGS SCHEDULE_DEF SCHEDULE_RESULT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    }
    if {$corner ni $::corners} { stop "corner $corner is not one of $::corners" }
    set spef [expr {[info exists ::env(SCHEDULE_SPEF)] ? $::env(SCHEDULE_SPEF) : ""}]
    foreach file [list $::env(CHECK_SETTINGS) $::env(SCHEDULE_DEF)] {
        if {![file readable $file]} { stop "cannot read $file" }
    }
    if {[catch { uplevel #0 [list source $::env(CHECK_SETTINGS)] } message]} {
        stop "cannot read the settings: $message"
    }

    # A folder of parasitics holds one extraction for each corner, named by its library corner.
    if {$spef ne "" && [file isdirectory $spef]} {
        set spef [file join $spef [set ::${corner}_corner].spef]
    }
    if {$spef ne "" && ![file readable $spef]} { stop "cannot read $spef" }

    if {[catch {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::sram_lefs { read_lef $lef }
        foreach lib [set ::${corner}_libs] { read_liberty $lib }
        read_def $::env(SCHEDULE_DEF)
    } message]} {
        stop "cannot load the design: $message"
    }

    # Clocks are created here rather than read from the mode constraints, so
    # that the arrivals carry no derate and no port budget. The clock ports
    # keep the driver that the constraints give every input.
    foreach port {clk_core pclk test_mode scan_en} {
        if {[get_ports -quiet $port] eq ""} { stop "[file tail $::env(SCHEDULE_DEF)] has no port $port" }
    }
    create_clock -name clk_core -period $::core_period [get_ports clk_core]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_core pclk}]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]

    # The estimate prices clock wires by the routing layers when it knows
    # them. Without them it takes the platform's clock wire RC, which moved
    # the SRAM pins of the clock tree database 0.15 ns apart.
    if {[catch {
        if {$spef ne ""} {
            read_spef $spef
            set parasitics "extracted ([file tail $spef])"
        } else {
            source $::rc_script
            set_routing_layers -signal $::signal_layers
            estimate_parasitics -placement
            set parasitics "estimated from placement"
        }
    } message]} {
        stop "no parasitics: $message"
    }

    # SRAM CLOCK PINS
    set block [ord::get_db_block]
    set core_sinks [dict create]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        dict set core_sinks [get_full_name $pin] $pin
    }
    set sram_pins {}
    foreach {pattern terminal count} $::sram_clock_pins {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::sram_masters} continue
            if {![string match $pattern [$inst getName]]} continue
            set iterm [$inst findITerm $terminal]
            if {$iterm ne "NULL"} { lappend found [sta::db_to_sta_pin $iterm] }
        }
        if {[llength $found] != $count} {
            stop "[llength $found] pins match $pattern/$terminal, expected $count"
        }
        lappend sram_pins {*}$found
    }
    foreach pin $sram_pins {
        if {![dict exists $core_sinks [get_full_name $pin]]} { stop "[get_full_name $pin] is not clocked by clk_core" }
    }

    # FLOPS
    set groups [dict create sram_clock $sram_pins loop_capture {} unscheduled {}]
    set pattern_hits [dict create]
    dict for {name pin} $core_sinks {
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] in $::sram_masters} continue
        set group unscheduled
        foreach pattern $::loop_capture_patterns {
            if {[string match $pattern [get_full_name $inst]]} {
                set group loop_capture
                dict incr pattern_hits $pattern
                break
            }
        }
        dict lappend groups $group $pin
    }
    foreach pattern $::loop_capture_patterns {
        if {![dict exists $pattern_hits $pattern]} { stop "no clk_core flop matches $pattern" }
    }
    dict set groups pclk [all_registers -clock pclk -edge_triggered -clock_pins]

    # ARRIVALS
    # Without derate the early and late arrivals agree, and their middle is taken.
    set library [set ::${corner}_corner]
    if {$corner eq "fast" && $::sram_fast_corner ne $::fast_corner} { append library " (SRAMs at $::sram_fast_corner)" }
    set result [dict create corner $corner library $library def [file tail $::env(SCHEDULE_DEF)] parasitics $parasitics]
    dict for {group pins} $groups {
        if {[llength $pins] == 0} { stop "no sinks in $group" }
        set arrivals {}
        foreach pin $pins {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                stop "no rising clock edge reaches [get_full_name $pin]"
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        dict set result $group [list [llength $pins] {*}[summary_of $arrivals]]
    }

    set out [open $::env(SCHEDULE_RESULT) w]
    puts $out $result
    close $out
    puts "clock schedule at $corner: [dict get $result def], parasitics [dict get $result parasitics]"
    exit 0
}

# REPORT
# Judges both corners and writes the hand-off table.
proc report {} {
    foreach name {SCHEDULE_RESULTS SCHEDULE_TABLE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    }
    set results [dict create]
    foreach file $::env(SCHEDULE_RESULTS) {
        if {![file readable $file]} { stop "cannot read $file" }
        set handle [open $file]
        set result [read $handle]
        close $handle
        dict set results [dict get $result corner] $result
    }
    foreach corner $::corners {
        if {![dict exists $results $corner]} { stop "no result for the $corner corner" }
    }

    set group_rows [dict create]
    set tree_rows {}
    foreach corner $::corners {
        set result [dict get $results $corner]
        lassign [dict get $result unscheduled] - base

        dict for {group planned} $::plan {
            lassign [dict get $result $group] count mean low high
            set offset [expr {$mean - $base}]
            set low_offset [expr {$low - $base}]
            set high_offset [expr {$high - $base}]
            set worst [expr {max(abs($low_offset - $planned), abs($high_offset - $planned))}]
            set ok [expr {$worst <= $::plan_tolerance + 1e-9 && max(abs($low_offset), abs($high_offset)) <= $::offset_limit}]
            verdict ${group}_$corner $ok [format "%d sinks, offset %.3f ns (%.3f to %.3f), plan %.2f, %.3f ns from plan at worst" \
                $count $offset $low_offset $high_offset $planned $worst]
            set inside [expr {$::plan_tolerance - $worst}]
            set kept [expr {$inside >= $::window_margin - 1e-9}]
            verdict ${group}_margin_$corner $kept \
                [format "the sink nearest an edge of the window lies %.0f ps inside it (at least %.0f ps)" \
                    [expr {1000 * $inside}] [expr {1000 * $::window_margin}]]
            dict lappend group_rows $group [list $corner $count [format %+.2f $planned] [format %.3f [expr {$base + $planned}]] \
                [format %+.3f $offset] [format %+.3f $low_offset] [format %+.3f $high_offset] \
                [format %.3f $mean] [format %.3f $low] [format %.3f $high] [format %.0f [expr {1000 * $inside}]] \
                [expr {$ok && $kept ? "met" : "missed"}]]
        }
        foreach clock {clk_core pclk} {
            if {$clock eq "clk_core"} {
                set flops unscheduled
                set latest [tcl::mathfunc::max {*}[lmap group {unscheduled sram_clock loop_capture} {
                    lindex [dict get $result $group] 3
                }]]
            } else {
                set flops pclk
                set latest [lindex [dict get $result pclk] 3]
            }
            lassign [dict get $result $flops] count mean low high
            set skew [expr {$high - $low}]
            verdict ${clock}_insertion_$corner [expr {$latest <= $::insertion_limit}] \
                [format "latest arrival %.3f ns (limit %.1f)" $latest $::insertion_limit]
            verdict ${clock}_skew_$corner [expr {$skew <= $::skew_limit}] \
                [format "%d unscheduled flops, skew %.3f ns (limit %.1f)" $count $skew $::skew_limit]
            lappend tree_rows [list $clock $corner $count [format %.3f $mean] [format %.3f $skew] [format %.3f $latest] \
                [expr {$latest <= $::insertion_limit && $skew <= $::skew_limit ? "met" : "missed"}]]
        }
    }

    set group_header {Corner Sinks "Plan offset" "Plan latency" "Offset mean" "Offset low" "Offset high" \
        "Latency mean" "Latency low" "Latency high" "Margin ps" Result}
    set group_text {}
    set sinks [dict create \
        sram_clock [join [lmap {pattern terminal count} $::sram_clock_pins { string cat "$pattern/$terminal ($count)" }] ", "] \
        loop_capture "the clock pins of the clk_core flops [join $::loop_capture_patterns ", "]"]
    dict for {group rows} $group_rows {
        set count [lindex $rows 0 1]
        lappend group_text $group [string repeat - [string length $group]] "" \
            "$count sinks: [dict get $sinks $group]." "" [table $group_header $rows] ""
    }
    set tree_table [table {Clock Corner Flops "Mean latency" Skew Insertion Result} $tree_rows]
    set slow [dict get $results slow]
    set fast [dict get $results fast]
    set text [list "Clock schedule" [string repeat = 14] "" \
        "Offsets are measured at the clock pins from the mean arrival at the unscheduled clk_core flops.\
Each corner was loaded in its own timing session of [dict get $slow def], slow as [dict get $slow library]\
and fast as [dict get $fast library], with propagated clocks and no derate.\
Parasitics were [dict get $slow parasitics]." "" \
        "The achieved offset is the group's mean, and every sink must lie within [format %.2f $::plan_tolerance] ns\
of the plan, at least [format %.3f $::window_margin] ns inside that window (the margin is the least distance of a\
sink from its edges), and within [format %.1f $::offset_limit] ns of the mean arrival. The planned latency is the\
mean arrival at the unscheduled flops plus the planned offset. Achieved offsets and latencies are given as the\
group's mean, lowest and highest. Times are in ns." "" {*}$group_text \
        "The unscheduled flops of each clock must have a skew of at most [format %.1f $::skew_limit] ns, and no sink of\
the clock, scheduled sinks included, may see the clock later than [format %.1f $::insertion_limit] ns." "" \
        $tree_table ""]
    set out [open $::env(SCHEDULE_TABLE) w]
    puts -nonewline $out [join $text \n]
    close $out
    puts [join $group_text \n]
    puts $tree_table
    puts "NOTE table: $::env(SCHEDULE_TABLE)"
    finish
}

if {[info exists ::env(SCHEDULE_CORNER)] && $::env(SCHEDULE_CORNER) ne ""} {
    measure $::env(SCHEDULE_CORNER)
} else {
    report
}
