# CORNERS
# Clock slew is judged at the typical corner.
set clock_slew_limit 0.15

proc read_corners {names} {
    define_corners {*}$names
    set ::parasitic_scenes $names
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
set schedule_tolerance 0.15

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
    foreach inst [get_cells $::loop_capture_patterns] {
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
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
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

# SCHEDULE CHOICES
# Shared by the clock tree stage, which hangs the scheduled sinks on the tree,
# and the finish stage, which trims them on the extracted wires. Offsets count
# from the mean arrivals in ::mean, a dict by corner.
# Lowest and highest offset of some pins at each corner, and the worst
# distance of any of them from the plan.
proc offset_ranges {pins} {
    set ranges {}
    foreach corner {slow fast} {
        set offsets [dict values [group_offsets $pins $corner [dict get $::mean $corner]]]
        lappend ranges [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
    }
    return $ranges
}

proc plan_error {ranges plan} {
    tcl::mathfunc::max {*}[lmap offset $ranges { expr {abs($offset - $plan)} }]
}

proc describe {ranges plan} {
    format "slow %.3f to %.3f, fast %.3f to %.3f, %.3f ns from plan" {*}$ranges [plan_error $ranges $plan]
}

# TREE NODES
# The nodes of a clock domain are the nets below its gate, or below the root
# mux, reached through buffers and inverters alone. A scheduled sink may move
# to any node of its own domain and keep its gating.
proc domain_nodes {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    set nodes [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
            if {[regexp {^(sram_clock_root|sram_clock_spine|loop_capture_delay)} [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nodes [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nodes
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [get_ports [[lindex [$net getBTerms] 0] getName]] }
    get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# Offsets of the node drivers at both corners, for the nodes that pass the
# rising edge upright.
proc node_offsets {nodes} {
    set pins [lmap net $nodes { driver_pin $net }]
    set arrivals [dict create]
    foreach corner {slow fast} { dict set arrivals $corner [clock_arrivals $pins $corner] }
    set offsets {}
    foreach net $nodes pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $arrivals slow $name] || ![dict exists $arrivals fast $name]} continue
        dict set offsets $net [list \
            [expr {[dict get $arrivals slow $name] - [dict get $::mean slow]}] \
            [expr {[dict get $arrivals fast $name] - [dict get $::mean fast]}]]
    }
    return $offsets
}

# Candidate pairs of node and cell, by the offset that the node's driver and
# the cell's own delay foretell, with the wire to the cell as a penalty. Nodes
# beyond the reach (um, 0 for none) or with no room under the fanout limit of
# 8 are left out.
proc has_room {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads < 8}
}

proc rank_candidates {offsets cell_shifts x y plan reach} {
    set ranked {}
    dict for {net offset} $offsets {
        if {![has_room $net]} continue
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
        if {$reach > 0 && $distance > $reach} continue
        dict for {cell shift} $cell_shifts {
            set error 0.0
            foreach node_offset $offset cell_offset $shift {
                set error [expr {max($error, abs($node_offset + $cell_offset - $plan))}]
            }
            lappend ranked [list [expr {$error + 1e-4 * $distance}] $net $cell]
        }
    }
    lsort -real -index 0 $ranked
}

proc nearest_node {offsets x y} {
    lindex [lsort -real -index 0 [lmap net [dict keys $offsets] {
        if {![has_room $net]} continue
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net
    }]] 0 1
}

# Clock slew at the sinks is kept under 0.135 ns at typical, with 15 ps in
# hand against the 0.15 ns limit for the routed wires. A choice over it is
# taken only where every candidate is over it.
set clock_slew_aim 0.135

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc move_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Chooses the cell and the tree node for a cell that drives scheduled sinks.
# The delay from the node to the sinks is measured for each cell with the
# input on the node nearest the cell, the candidates are ranked by the offset
# that this foretells, and the best few are tried at both corners.
proc choose_node {inst pins cells plan group reach offsets tries} {
    set input [input_of $inst]
    set standing ""
    if {[$input getNet] ne "NULL" && [dict exists $offsets [$input getNet]]} {
        set standing [list [$input getNet] [[$inst getMaster] getName]]
    }
    lassign [$input getAvgXY] found x y
    $input disconnect
    set nearest [nearest_node $offsets $x $y]
    $input connect $nearest
    estimate_parasitics -placement
    lassign [dict get [node_offsets [list $nearest]] $nearest] node_slow node_fast
    set cell_shifts [dict create]
    foreach cell $cells {
        replace_cell $inst $cell
        estimate_parasitics -placement
        lassign [offset_ranges $pins] slow_low slow_high fast_low fast_high
        dict set cell_shifts $cell [list [expr {($slow_low + $slow_high) / 2 - $node_slow}] \
            [expr {($fast_low + $fast_high) / 2 - $node_fast}]]
    }
    puts [format "%s %s: from %s, delay %s" $group [$inst getName] [$nearest getName] \
        [dict map {cell shift} $cell_shifts { format "%.3f/%.3f" {*}$shift }]]

    set best_error 1e9
    set candidates [lrange [rank_candidates $offsets $cell_shifts $x $y $plan $reach] 0 [expr {$tries - 1}]]
    if {$standing ne ""} { lappend candidates [list 0.0 {*}$standing] }
    foreach candidate $candidates {
        lassign $candidate predicted net cell
        replace_cell $inst $cell
        move_input $input $net
        estimate_parasitics -placement
        set ranges [offset_ranges $pins]
        set error [plan_error $ranges $plan]
        set slew [worst_slew $pins typ]
        puts [format "%s %s as %s on %s: %s, slew %.3f ns" $group [$inst getName] $cell [$net getName] \
            [describe $ranges $plan] $slew]
        if {$slew > $::clock_slew_aim} { set error [expr {$error + 1.0 + $slew}] }
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $cell]
        }
    }
    lassign $best net cell
    replace_cell $inst $cell
    move_input $input $net
}

proc odb_inst {inst} {
    [ord::get_db_block] findInst [get_full_name $inst]
}

# With inner set, nets that clock registers are left out, for a sink whose
# long wire would make those registers late.
proc domain_offsets {net inner} {
    set offsets [node_offsets [domain_nodes $net]]
    dict for {node offset} $offsets {
        if {[$node getFirstOutput] eq "NULL"} {
            dict unset offsets $node
            continue
        }
        if {!$inner} continue
        foreach iterm [$node getITerms] {
            if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
                dict unset offsets $node
                break
            }
        }
    }
    return $offsets
}

# The database's terminal of a timing pin, found by its full name.
proc db_iterm {pin} {
    set full [get_full_name $pin]
    set cut [string last / $full]
    [[ord::get_db_block] findInst [string range $full 0 [expr {$cut - 1}]]] findITerm \
        [string range $full [expr {$cut + 1}] end]
}

# EXTRACTION
# Extraction follows the sign-off's. The platform's RC script sets the cuts to
# a tenth of the kit's resistance for the estimates, and with those the
# routed clock nets came out five times too low in resistance, which moved
# the scheduled groups 20 to 30 ps against the sign-off's parasitics. The
# cuts get the kit's values back before each extraction.
proc kit_cut_resistance {} {
    set lef [open $::tech_lef]
    set values [dict create]
    set layer ""
    set cut 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $lef
    if {[dict size $values] == 0} { error "no cut resistance in $::tech_lef" }
    return $values
}

# The sign-off times its slow corner with 12% more capacitance and its fast
# corner with 12% less. Each scene reads a copy of the extraction with its
# capacitance unit scaled so.
proc capacitance_scale {scene} {
    expr {[string match *slow* $scene] ? 1.12 : [string match *fast* $scene] ? 0.88 : 1.0}
}

proc read_parasitics {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set copies [dict create 1.0 $file]
    foreach scene $::parasitic_scenes {
        set scale [capacitance_scale $scene]
        if {![dict exists $copies $scale]} {
            if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled_text] != 1} {
                error "$file has no capacitance unit of 1 PF"
            }
            set scaled [file join $::out [file tail [file rootname $file]]_c$scale.spef]
            set handle [open $scaled w]
            puts -nonewline $handle $scaled_text
            close $handle
            dict set copies $scale $scaled
        }
        read_spef -corner $scene [dict get $copies $scale]
    }
}

# Extracts the routed wires, writes them to a SPEF file and times with them.
proc extract {file} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_cut_resistance] { [$tech findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file
    read_parasitics $file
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
