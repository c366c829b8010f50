# TARGETS
set share_limit 0.08
set hold_pattern hold*
set modes {func shift}

# A buffer whose fanout reaches more than one class is counted in the first
# of them, so the scheduled sinks keep every buffer that serves them.
set classes {sram_inputs loop_capture other}
set class_titles {sram_inputs "SRAM inputs" loop_capture "loop_capture data pins" other "other endpoints"}

# Each class needs repair on this design: the SRAM inputs for the memories'
# own hold time at fast, loop_capture for its late clock and the rest for the
# ports' zero minimum input delay. An empty class means the split went wrong.
set expected_classes {sram_inputs loop_capture other}

# Asynchronous resets carry removal checks, which are not hold and are left
# out of every class's worst slack.
set reset_pins {RESET_B}

# SINK GROUPS
source [file join [file dirname [info script]] schedule_groups.tcl]

set check_name "hold buffers"
source [file join [file dirname [info script]] check_report.tcl]

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    return $::env($name)
}

# NETLIST WALK
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::sram_counted $master $pin]} { return sram_inputs }
    if {[dict exists $::loop_capture_cells [$inst getName]] && [dict exists $::loop_capture_ports $master $pin]} {
        return loop_capture
    }
    return other
}

# Classes reached from a net, and whether the walk passed a logic gate. A
# chain of buffers and inverters is followed to its end. Where it ends on a
# gate, the walk goes on through the logic to registers, macros and ports.
proc reach {net} {
    if {[info exists ::reached($net)]} { return $::reached($net) }
    set ::reached($net) {{} 0}
    set found {}
    set through_logic 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found other }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [dict get $::kinds [[$inst getMaster] getName]] {
            endpoint { lappend found [endpoint_class $iterm] }
            buffer {
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                lassign [reach $next] classes logic
                lappend found {*}$classes
                set through_logic [expr {$through_logic || $logic}]
            }
            logic {
                set next [output_net $inst]
                if {$next eq "NULL"} continue
                lappend found {*}[lindex [reach $next] 0]
                set through_logic 1
            }
        }
    }
    set ::reached($net) [list [lsort -unique $found] $through_logic]
}

# Where the worst hold path through a buffer starts: a loop_capture flop,
# another register, an SRAM output or a port.
proc launch_of {inst} {
    set pins [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay min -through $pins] 0]
    if {$path eq ""} { return untimed }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { return port }
    set cell [get_property $start instance]
    if {[get_property $cell ref_name] in $::sram_masters} { return sram }
    if {[dict exists $::loop_capture_cells [[sta::sta_to_db_inst $cell] getName]]} { return loop_capture }
    return register
}

# Worst hold slack over the pins, the pin, how many are timed, and the
# clock latencies and library hold time of the worst path.
proc worst_of {pins} {
    set worst ""
    set worst_pin ""
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= 1e30} continue
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {$worst eq ""} { return [list "" "" 0 {}] }
    set path [lindex [find_timing_paths -path_delay min -to $worst_pin] 0]
    set start [get_property $path startpoint]
    set launch ""
    if {![get_property $start is_port]} {
        set clock_pins [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock"]
        if {[llength $clock_pins] == 1} { set launch [get_property $clock_pins arrival_min_rise] }
    }
    set detail [dict create startpoint [get_full_name $start] launch_latency $launch \
        capture_latency [sta::time_sta_ui [$path target_clk_delay]] library_hold [sta::time_sta_ui [$path margin]]]
    list $worst [get_full_name $worst_pin] $timed $detail
}

# MEASUREMENT
# One mode per session. The result is a dict written to HOLD_BUFFERS_RESULT.
proc measure {mode} {
    if {$mode ni $::modes} { stop "mode $mode is not one of $::modes" }
    set settings [required_env CHECK_SETTINGS]
    set def [required_env HOLD_BUFFERS_DEF]
    set spef [required_env HOLD_BUFFERS_SPEF]
    set sdc [required_env HOLD_BUFFERS_SDC_[string toupper $mode]]
    set result_file [required_env HOLD_BUFFERS_RESULT]
    foreach file [list $settings $def $spef $sdc] {
        if {![file readable $file]} { stop "cannot read $file" }
    }
    if {[catch { uplevel #0 [list source $settings] } message]} {
        stop "cannot read the settings: $message"
    }

    # The constraints come last, because their port budgets follow the
    # mean clock arrival on the extracted wires.
    if {[catch {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach lef $::sram_lefs { read_lef $lef }
        foreach lib $::fast_libs { read_liberty $lib }
        read_def $def
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $sdc
    } message]} {
        stop "cannot load the design: $message"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # CELL KINDS
    set ::kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $::kinds $name]} continue
        set cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            dict set ::kinds $name endpoint
        } elseif {[llength $cell] != 1} {
            dict set ::kinds $name physical
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            dict set ::kinds $name buffer
        } elseif {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
            dict set ::kinds $name endpoint
        } else {
            dict set ::kinds $name logic
        }
    }

    # SRAM INPUTS
    # Every signal input of the SRAM masters counts except the ports that
    # their Liberty marks as clocks.
    set ::sram_counted [dict create]
    set sram_pins {}
    set sram_ports [dict create]
    set sram_clocks {}
    foreach master $::sram_masters {
        set cells [get_cells -quiet -filter "ref_name == $master" *]
        if {[llength $cells] == 0} { stop "no instance of $master in [file tail $def]" }
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set port [get_property $pin liberty_port]
                if {$port eq ""} continue
                if {[get_property $port is_clock]} {
                    lappend sram_clocks [get_property $port name]
                    continue
                }
                set port_name [get_property $port name]
                dict set ::sram_counted $master $port_name 1
                lappend sram_pins $pin
                set slack [get_property $pin slack_min]
                set base [regsub {\[[0-9]+\]$} $port_name {}]
                set timed [expr {[string is double -strict $slack] && $slack < 1e30}]
                if {![dict exists $sram_ports $master $base] || $timed} { dict set sram_ports $master $base $timed }
            }
        }
        dict set sram_ports $master instances [llength $cells]
    }

    # LOOP_CAPTURE DATA PINS
    set ::loop_capture_cells [dict create]
    set ::loop_capture_ports [dict create]
    set loop_pins {}
    foreach pattern $::loop_capture_patterns {
        set flops {}
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property [get_property $cell liberty_cell] is_sequential]} { lappend flops $cell }
        }
        if {[llength $flops] == 0} { stop "no register matches $pattern" }
        foreach cell $flops {
            dict set ::loop_capture_cells [[sta::sta_to_db_inst $cell] getName] 1
            set master [get_property $cell ref_name]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set port [get_property $pin liberty_port]
                if {[get_property $port is_register_clock] || [get_property $port name] in $::reset_pins} continue
                dict set ::loop_capture_ports $master [get_property $port name] 1
                lappend loop_pins $pin
            }
        }
    }

    # CELL AREA
    # Counted as the hold share check counts it and apart from the split
    # below, so that the two totals can be compared.
    set cell_area 0.0
    set cell_count 0
    set hold_area 0.0
    set hold_insts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match $::hold_pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            lappend hold_insts $inst
        }
    }
    if {$cell_count == 0} { stop "[file tail $def] holds no standard cells" }

    # SPLIT
    set split [dict create]
    foreach class $::classes { dict set split $class [dict create count 0 area 0.0] }
    set launches [dict create]
    set unclassified {}
    set unclassified_area 0.0
    set several 0
    set through_logic 0
    foreach inst $hold_insts {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set net [output_net $inst]
        set reached {}
        set logic 0
        if {[dict get $::kinds [$master getName]] ne "buffer"} {
            set why "no buffer"
        } elseif {$net eq "NULL"} {
            set why "output unconnected"
        } else {
            lassign [reach $net] reached logic
            set why "reaches no endpoint"
        }
        if {[llength $reached] == 0} {
            lappend unclassified "[$inst getName] ([$master getName], $why)"
            set unclassified_area [expr {$unclassified_area + $area}]
            continue
        }
        if {[llength $reached] > 1} { incr several }
        if {$logic} { incr through_logic }
        foreach class $::classes {
            if {$class in $reached} break
        }
        dict set split $class count [expr {[dict get $split $class count] + 1}]
        dict set split $class area [expr {[dict get $split $class area] + $area}]
        dict incr launches [list $class [launch_of $inst]]
    }

    # HOLD SLACK
    set excluded [dict create]
    foreach pin [concat $sram_pins $loop_pins] { dict set excluded [get_full_name $pin] 1 }
    set other_pins {}
    foreach pin [sta::endpoints] {
        if {[dict exists $excluded [get_full_name $pin]]} continue
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] in $::reset_pins} continue
        lappend other_pins $pin
    }
    set slacks [dict create \
        sram_inputs [worst_of $sram_pins] loop_capture [worst_of $loop_pins] other [worst_of $other_pins]]
    set endpoints [dict create \
        sram_inputs [llength $sram_pins] loop_capture [llength $loop_pins] other [llength $other_pins]]

    set library $::fast_corner
    if {$::sram_fast_corner ne $::fast_corner} { append library " with the SRAMs at $::sram_fast_corner" }
    set result [dict create mode $mode def $def spef $spef sdc $sdc library $library \
        cell_area $cell_area cell_count $cell_count hold_count [llength $hold_insts] hold_area $hold_area \
        split $split launches $launches unclassified $unclassified unclassified_area $unclassified_area \
        several $several through_logic $through_logic slacks $slacks endpoints $endpoints \
        sram_ports $sram_ports sram_clocks [lsort -unique $sram_clocks] \
        loop_capture_flops [dict size $::loop_capture_cells] loop_capture_ports $::loop_capture_ports]
    set out [open $result_file w]
    puts $out $result
    close $out
    puts "hold buffers in $mode: [dict get $result def], [dict get $result spef], $sdc"
    exit 0
}

# REPORT
# Judges both modes and writes the hand-off table.
proc time_text {value} {
    if {![string is double -strict $value]} { return - }
    format %.3f $value
}

proc report {} {
    set table_file [required_env HOLD_BUFFERS_TABLE]
    set results [dict create]
    foreach file [required_env HOLD_BUFFERS_RESULTS] {
        if {![file readable $file]} { stop "cannot read $file" }
        set handle [open $file]
        set result [read $handle]
        close $handle
        if {[catch { dict get $result mode } mode]} { stop "$file holds no result" }
        dict set results $mode $result
    }
    foreach mode $::modes {
        if {![dict exists $results $mode]} { stop "no result for $mode mode" }
    }
    # The split is structural and is taken from the func session.
    set func [dict get $results func]
    foreach key {def spef library cell_area cell_count hold_count hold_area split unclassified
        unclassified_area several through_logic sram_ports sram_clocks loop_capture_flops loop_capture_ports} {
        if {![dict exists $func $key]} { stop "the func result holds no $key" }
        set $key [dict get $func $key]
    }

    # SPLIT
    set unknown [llength $unclassified]
    set detail "$hold_count cells named $::hold_pattern, $unknown unclassified"
    if {$unknown > 0} { append detail " ([join [lrange $unclassified 0 2] {, }])" }
    append detail ", $several reach more than one class, $through_logic reach endpoints through logic"
    verdict classified [expr {$hold_count > 0 && $unknown == 0}] $detail

    set split_count $unknown
    set split_area $unclassified_area
    dict for {class entry} $split {
        incr split_count [dict get $entry count]
        set split_area [expr {$split_area + [dict get $entry area]}]
    }
    verdict totals [expr {$split_count == $hold_count && abs($split_area - $hold_area) < 0.005}] \
        [format "classes and unclassified hold %d cells in %.1f um2, the whole layout %d in %.1f um2" \
            $split_count $split_area $hold_count $hold_area]

    foreach class $::expected_classes {
        set count [dict get $split $class count]
        verdict buffers_$class [expr {$count > 0}] "$count hold buffers"
    }

    # HOLD SLACK
    set path_rows {}
    foreach mode $::modes {
        set result [dict get $results $mode]
        foreach class $::classes {
            lassign [dict get $result slacks $class] worst pin timed path
            set count [dict get $result endpoints $class]
            if {$worst eq ""} {
                verdict hold_${class}_$mode 0 "none of $count endpoints is timed for hold"
                continue
            }
            verdict hold_${class}_$mode [expr {$worst >= 0}] \
                [format "worst %.3f ns at %s, %d of %d endpoints timed" $worst $pin $timed $count]
            lappend path_rows [list $mode [dict get $::class_titles $class] $pin [dict get $path startpoint] \
                [time_text [dict get $path launch_latency]] [time_text [dict get $path capture_latency]] \
                [time_text [dict get $path library_hold]] [time_text $worst]]
        }
    }

    set share [expr {$hold_area / $cell_area}]
    verdict hold_share [expr {$share < $::share_limit}] [format "%.1f of %.1f um2 in %d cells, %.2f%% (limit %.0f%%)" \
        $hold_area $cell_area $cell_count [expr {100 * $share}] [expr {100 * $::share_limit}]]

    # TABLES
    set rows {}
    set worst_all [dict create]
    foreach class $::classes {
        set entry [dict get $split $class]
        set row [list [dict get $::class_titles $class] [dict get $entry count] [format %.1f [dict get $entry area]] \
            [format %.2f%% [expr {100 * [dict get $entry area] / $cell_area}]]]
        foreach mode $::modes {
            set worst [lindex [dict get $results $mode slacks $class] 0]
            lappend row [time_text $worst]
            if {$worst ne "" && (![dict exists $worst_all $mode] || $worst < [dict get $worst_all $mode])} {
                dict set worst_all $mode $worst
            }
        }
        lappend rows $row
    }
    if {$unknown > 0} {
        lappend rows [list unclassified $unknown [format %.1f $unclassified_area] \
            [format %.2f%% [expr {100 * $unclassified_area / $cell_area}]] - -]
    }
    set total [list Total $hold_count [format %.1f $hold_area] [format %.2f%% [expr {100 * $share}]]]
    foreach mode $::modes {
        lappend total [time_text [expr {[dict exists $worst_all $mode] ? [dict get $worst_all $mode] : ""}]]
    }
    lappend rows $total
    set split_table [table {Class Buffers "Area um2" "Share of cell area" "Worst hold func ns" "Worst hold shift ns"} \
        $rows]
    set path_table [table {Mode Class Endpoint Startpoint "Launch clock ns" "Capture clock ns" "Library hold ns" \
        "Slack ns"} $path_rows]

    set launch_kinds {loop_capture register sram port untimed}
    set launch_rows {}
    foreach mode $::modes {
        set mode_launches [dict get $results $mode launches]
        foreach class $::classes {
            set row [list $mode [dict get $::class_titles $class]]
            foreach kind $launch_kinds {
                set key [list $class $kind]
                lappend row [expr {[dict exists $mode_launches $key] ? [dict get $mode_launches $key] : 0}]
            }
            lappend launch_rows $row
        }
    }
    set launch_table [table {Mode Class "loop_capture flops" "Other registers" "SRAM outputs" Ports "No hold path"} \
        $launch_rows]

    # The BIST inputs of a port are named as a group where none of them is timed.
    set port_rows {}
    dict for {master ports} $sram_ports {
        set timed {}
        set untimed {}
        dict for {port is_timed} $ports {
            if {$port eq "instances"} continue
            if {$is_timed} { lappend timed $port } else { lappend untimed $port }
        }
        foreach side {A B} {
            set group ${side}_BIST_*
            if {[lsearch $timed $group] < 0 && [lsearch $untimed $group] >= 0} {
                set untimed [concat [lsearch -all -inline -not $untimed $group] $group]
            }
        }
        lappend port_rows [list $master [dict get $ports instances] [lsort $timed] [lsort $untimed]]
    }
    set port_table [table {Master Instances "Timed inputs" "Inputs without a timed path"} $port_rows]

    set loop_ports [lsort -unique [concat {*}[lmap {master ports} $loop_capture_ports { dict keys $ports }]]]
    set text [list "Hold buffers" [string repeat = 12] "" \
        "Hold buffers are the cells named $::hold_pattern in $def. Each is followed from its output through\
buffers and inverters to the endpoints it feeds. Where a chain ends on a logic gate the walk goes on through\
the logic to the registers, macros and ports beyond ($through_logic buffers). A buffer that reaches more\
than one class is counted in the first of SRAM inputs, loop_capture and other ($several buffers)." "" \
        "SRAM inputs are every signal input of the SRAM masters other than the ports that their Liberty marks\
as clocks ([join $sram_clocks {, }]). The loop_capture data pins are the inputs\
[join $loop_ports {, }] of the $loop_capture_flops registers matching [join $::loop_capture_patterns {, }].\
Other endpoints are the remaining endpoints of the timing graph. The asynchronous resets are left out of\
every class, because their removal checks are not hold." "" \
        "Worst hold slacks are taken at $library, on the parasitics of $spef, with propagated clocks and\
one timing session per mode. Areas and shares count every standard cell except fill and decap spacers,\
as the hold share check does." "" \
        $split_table "" \
        "The worst hold path of each class is given below with the clock arrival at its launching register\
(early) and at its capturing pin (late, as the hold check takes it). Times are in ns." "" \
        $path_table "" \
        "The worst hold path through each buffer starts at:" "" \
        $launch_table "" \
        "The SRAM inputs that count are listed below. An input without a timed path is tied or unused." "" \
        $port_table ""]
    set out [open $table_file w]
    puts -nonewline $out [join $text \n]
    close $out
    puts $split_table
    puts $path_table
    puts $launch_table
    puts "NOTE table: $table_file"
    finish
}

# A session that stops on an error reports it as a failed input.
if {[info exists ::env(HOLD_BUFFERS_MODE)] && $::env(HOLD_BUFFERS_MODE) ne ""} {
    if {[catch { measure $::env(HOLD_BUFFERS_MODE) } message]} {
        stop "the $::env(HOLD_BUFFERS_MODE) session stopped: $message"
    }
} elseif {[catch report message]} {
    stop "the report stopped: $message"
}
