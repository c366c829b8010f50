# CORNERS
# Clock slew is judged at the typical corner.
set typ_corner typ_1p20V_25C
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_$typ_corner.lib]
foreach master $sram_masters { lappend typ_libs $sram_dir/lib/${master}_$typ_corner.lib }
set clock_slew_limit 0.15

proc read_corners {names} {
    define_corners {*}$names
    foreach corner $names {
        foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
    }
}

# Greatest rising or falling slew at any of the pins at one corner.
proc worst_slew {pins corner} {
    set worst 0.0
    foreach pin $pins {
        with_output_to_variable text { report_slews -scenes $corner -digits 5 $pin }
        foreach {all low high} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
            set worst [expr {max($worst, $high)}]
        }
    }
    return $worst
}

# CLOCK SCHEDULE
# Offsets count from the mean arrival at the unscheduled clk_core flops, at
# the midpoint of early and late arrival, as the port budgets do.
set schedule_plan {sram_clock -0.25 loop_capture 0.25}
set schedule_tolerance 0.15
set loop_capture_cells {
    u_parity.p_sum_q* u_parity.q_sum_q* u_lookup.decision_q*
    u_slot_control.pin_count_q* u_slot_control.victim_q*
}

proc sram_clock_pins {} {
    set pins {}
    foreach master $::sram_masters {
        foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $inst] {
                if {[regexp {^[AB]_CLK$} [get_property $pin name]]} { lappend pins $pin }
            }
        }
    }
    return $pins
}

proc loop_capture_pins {} {
    set pins {}
    foreach inst [get_cells $::loop_capture_cells] {
        if {[get_property $inst ref_name] ni $::sram_masters} {
            lappend pins {*}[get_pins -of_objects $inst -filter "is_register_clock"]
        }
    }
    return $pins
}

proc unscheduled_pins {} {
    set scheduled [lmap pin [loop_capture_pins] { get_full_name $pin }]
    set pins {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] in $::sram_masters} continue
        if {[get_full_name $pin] in $scheduled} continue
        lappend pins $pin
    }
    return $pins
}

# Arrival of the clock's rising edge at each pin, by full name. Pins that see
# the edge inverted or not at all are left out.
proc clock_arrivals {pins corner {clock clk_core}} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

proc is_repeater {inst} {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# Clock pins that a cell drives, through any buffers and inverters below it.
proc sinks_below {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_repeater [$load getInst]]} {
                    lappend queue [$load getInst]
                } else {
                    lappend sinks [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
        }
    }
    return $sinks
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Offsets of one group at one corner against a given mean.
proc group_offsets {pins corner mean} {
    dict map {name arrival} [clock_arrivals $pins $corner] { expr {$arrival - $mean} }
}

proc unscheduled_mean {corner} {
    mean_of [dict values [clock_arrivals [unscheduled_pins] $corner]]
}

# Writes the schedule table and returns the number of groups and corners that
# miss the plan by more than the tolerance at any pin.
proc report_schedule {file} {
    set groups [dict create sram_clock [sram_clock_pins] loop_capture [loop_capture_pins]]
    set misses 0
    set report [open $file w]
    puts $report [format "%-13s %-6s %6s %8s %8s %8s %8s %5s" group corner pins plan mean min max met]
    foreach corner {slow fast} {
        set arrivals [clock_arrivals [unscheduled_pins] $corner]
        set base [dict values $arrivals]
        set mean [mean_of $base]
        set latest [tcl::mathfunc::max {*}$base]
        dict for {group pins} $groups {
            set plan [dict get $::schedule_plan $group]
            set by_pin [group_offsets $pins $corner $mean]
            set offsets [dict values $by_pin]
            if {[llength $offsets] != [llength $pins]} {
                puts $report "$group at $corner: [llength $pins] pins, [llength $offsets] reached by the rising clk_core edge"
                incr misses
                continue
            }
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set met [expr {abs($low - $plan) <= $::schedule_tolerance && abs($high - $plan) <= $::schedule_tolerance}]
            if {!$met} { incr misses }
            set latest [expr {max($latest, $high + $mean)}]
            puts $report [format "%-13s %-6s %6d %8.3f %8.3f %8.3f %8.3f %5s" $group $corner [llength $pins] \
                $plan [mean_of $offsets] $low $high [expr {$met ? "yes" : "no"}]]
            dict for {name offset} $by_pin {
                if {abs($offset - $plan) > $::schedule_tolerance} {
                    puts $report [format "%-13s %-6s %6s   %s at %.3f" "" $corner "" $name $offset]
                }
            }
        }
        set skew [expr {[tcl::mathfunc::max {*}$base] - [tcl::mathfunc::min {*}$base]}]
        puts $report [format "%-13s %-6s %6d   mean %.3f  skew %.3f  insertion %.3f" unscheduled $corner \
            [llength $base] $mean $skew $latest]
        set sorted [lsort -real -stride 2 -index 1 $arrivals]
        puts $report [format "%-13s %-6s %6s   earliest %s, latest %s" "" $corner "" [lindex $sorted 0] [lindex $sorted end-1]]
    }
    close $report
    return $misses
}

# STAGE SUMMARY
proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc standard_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        set inst
    }
}

# Setup at slow and hold at both corners, then any lines the stage adds.
proc write_summary {file lines} {
    set summary [open $file w]
    puts $summary [format "%-28s %.3f ns" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
    puts $summary [format "%-28s %.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -scene slow]]
    puts $summary [format "%-28s %.3f ns" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
    puts $summary [format "%-28s %.3f ns" "hold TNS (fast)" [sta::total_negative_slack -min -scene fast]]
    puts $summary [format "%-28s %.3f ns" "hold WNS (slow)" [sta::worst_slack -min -scene slow]]
    set cells [standard_cells]
    set area [cell_area $cells]
    puts $summary [format "%-28s %d" "cells" [llength $cells]]
    puts $summary [format "%-28s %.1f um2" "cell area" $area]
    set hold_cells [lsearch -all -inline -glob [lmap inst $cells { $inst getName }] hold*]
    set hold_area [cell_area [lmap name $hold_cells { [ord::get_db_block] findInst $name }]]
    puts $summary [format "%-28s %d, %.1f um2, %.2f %% of cell area" "hold buffers" [llength $hold_cells] \
        $hold_area [expr {100.0 * $hold_area / $area}]]
    foreach line $lines { puts $summary $line }
    close $summary
}

proc write_paths {folder} {
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 3 > $folder/setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 > $folder/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/design_rules.txt
}
