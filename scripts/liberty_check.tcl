# LIMITS
set difference_limit 0.020
set clocks {clk_core pclk}
set paths_per_port 20   ;# per port and check, as the worst by slack need not be the worst by figure

# PORT GROUPS
# The first group whose direction and pattern fit takes the port.
set port_groups {
    dec_in    input  {dec_*}
    dec_ready output {dec_ready}
    bm_in     input  {bm_*}
    bm_out    output {bm_*}
    lkp_in    input  {lkp_*}
    lkp_out   output {lkp_*}
    fmt_in    input  {fmt_*}
    fmt_out   output {fmt_*}
    apb_in    input  {apb_*}
    apb_irq   output {apb_irq}
    apb_out   output {apb_*}
    scan_in   input  {scan_in*}
    scan_out  output {scan_out*}
    reset     input  {rst_core_n presetn}
    clock     input  {clk_core pclk scan_clk}
    mode      input  {test_mode scan_en}
}

# No paths by the constraints
set expected_empty {
    reset hold
    apb_irq hold
    clock {setup hold}
    mode {setup hold}
}

# KNOWN DIFFERENCES
# Groups, checks, the flat figure that accounts for the difference, cause. A
# listed difference passes only where that figure matches the wrapper within
# the limit, so a wrong arc in a listed group still fails. The figure crpr is
# the flat slack less its reconvergence credit, latency the flat slack with
# the clock latency counted that -ignore_clock_latency leaves out.
set known_differences {
    {dec_ready bm_out lkp_out fmt_out apb_out scan_out} {setup hold} crpr
    "flat timing credits the clock path that the launching register shares with the reference pin, which the view's arc and the shifted clock cannot share"
    apb_irq setup latency
    "the view's clock to output holds the launching register's clock insertion delay, which the wrapper's -ignore_clock_latency bound cannot take out"
    reset setup latency
    "the view's setup arc subtracts the synchronizer's clock insertion delay, which the flat -ignore_clock_latency bound leaves out, so the wrapper is optimistic by it"
}

set check_name "liberty check"
source [file join [file dirname [info script]] check_report.tcl]

proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    }
}

proc need_file {file} {
    if {![file readable $file] || [file size $file] == 0} { stop "cannot read $file" }
}

proc read_result {file} {
    need_file $file
    set handle [open $file]
    set result [read $handle]
    close $handle
    if {[catch { dict get $result session }]} { stop "$file holds no result" }
    return $result
}

proc write_result {result} {
    set out [open $::env(LIBERTY_RESULT) w]
    puts $out $result
    close $out
}

proc load_settings {corner} {
    need {CHECK_SETTINGS LIBERTY_SDC LIBERTY_RESULT}
    need_file $::env(CHECK_SETTINGS)
    need_file $::env(LIBERTY_SDC)
    if {[catch { uplevel #0 [list source $::env(CHECK_SETTINGS)] } message]} {
        stop "cannot read the settings: $message"
    }
    if {![info exists ::${corner}_libs] || ![info exists ::${corner}_corner]} { stop "the settings name no $corner corner" }
}

proc counted {count word} {
    expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

proc seconds_to_ns {value} {
    if {![string is double -strict $value]} { stop "unreadable time $value" }
    expr {$value * 1e9}
}

# PORT TIMING
# Slack, crpr and latency figures of one path
proc path_figures {end} {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { stop "unreadable slack $slack" }
    set credit [expr {abs([seconds_to_ns [$end check_crpr]])}]
    set latency 0.0
    if {[$end is_path_delay]} {
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} {
            set latency [seconds_to_ns [expr {[$end target_clk_arrival] - [$end target_clk_time] - [$end target_clk_delay]}]]
        } else {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
                if {![get_property $pin is_register_clock]} continue
                set clock_arrival [get_property $pin arrival_max_rise]
                set start_arrival [seconds_to_ns [[lindex [$end points] 0] arrival]]
                if {$start_arrival < $clock_arrival} { set latency [expr {-$clock_arrival}] }
            }
        }
    }
    list $slack [expr {$slack - $credit}] [expr {$slack + $latency}]
}

# Lowest figures of each port, empty without paths. A bound without -to also
# ends at pins inside the block that have no check and no clock, such as a
# mux input that case analysis turns off. No Liberty view holds such an end,
# so it is kept apart in ::inside and judged on its own.
proc port_figures {ports} {
    set figures [dict create]
    set ::inside {}
    dict for {name direction} $ports {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {setup hold} delay {max min} {
            set lowest {}
            foreach end [find_timing_paths -path_delay $delay $side [get_ports $name] -group_path_count $::paths_per_port \
                    -endpoint_path_count $::paths_per_port -unique_paths_to_endpoint] {
                set endpoint [get_property $end endpoint]
                if {[$end is_path_delay] && [$end target_clk] eq "NULL" && ![get_property $endpoint is_port]} {
                    lappend ::inside [list $name $check [get_full_name $endpoint] [get_property $end slack]]
                    continue
                }
                set lowest [expr {[llength $lowest]
                    ? [lmap low $lowest value [path_figures $end] { expr {min($low, $value)} }]
                    : [path_figures $end]}]
            }
            foreach measure {slack crpr latency} value [expr {[llength $lowest] ? $lowest : {{} {} {}}}] {
                dict set figures $measure $name $check $value
            }
        }
    }
    return $figures
}

# EXCEPTIONS
# Flat timing records every exception that names cells. In the wrapper those
# cells do not exist, and the timing engine drops an exception with an empty
# object list with no more than a warning, so it is recorded as left out.
set exception_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}

proc wrap_exceptions {session} {
    set ::exceptions {}
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
        rename $command ::liberty_check_$command
        proc ::$command {args} [string map [list @COMMAND@ $command @SESSION@ $session] {
            set text [dict get [info frame -1] cmd]
            set cells {}
            for {set at 0} {$at < [llength $args] - 1} {incr at} {
                if {[lindex $args $at] ni $::exception_options} continue
                set objects [lindex $args [incr at]]
                if {"@SESSION@" eq "wrapper" && ![llength $objects]} {
                    lappend ::exceptions [list $text left_out]
                    return
                }
                foreach object $objects {
                    if {[string match *_p_Instance $object]} { dict lappend cells [lindex $args $at-1] $object }
                }
            }
            if {[dict size $cells]} { lappend ::exceptions [list $text $cells] }
            ::liberty_check_@COMMAND@ {*}$args
        }]
    }
}

# Port paths through the cells of an exception
proc port_paths_of {cells} {
    set count 0
    dict for {option objects} $cells {
        set spans {}
        switch -glob -- $option {
            *from { lappend spans [list -from $objects -to [all_outputs]] }
            *to { lappend spans [list -from [all_inputs] -to $objects] }
            default {
                lappend spans [list -through $objects -to [all_outputs]] [list -from [all_inputs] -through $objects]
            }
        }
        foreach span $spans {
            foreach delay {max min} {
                incr count [llength [find_timing_paths -path_delay $delay {*}$span -group_path_count 1]]
            }
        }
    }
    return $count
}

# FLAT TIMING
proc measure_flat {corner} {
    load_settings $corner
    need {LIBERTY_NETLIST LIBERTY_PARASITICS}
    set netlist $::env(LIBERTY_NETLIST)
    set spef [file join $::env(LIBERTY_PARASITICS) [set ::${corner}_corner].spef]
    need_file $netlist
    need_file $spef

    if {[catch {
        foreach lib [set ::${corner}_libs] { read_liberty $lib }
        read_verilog $netlist
        link_design $::design
        read_spef $spef
    } message]} {
        stop "cannot load the design: $message"
    }

    set ::clock_tree_built 1
    wrap_exceptions flat
    if {[catch { read_sdc $::env(LIBERTY_SDC) } message]} { stop "cannot read the constraints: $message" }

    # REFERENCE ARRIVALS
    # A maximum input delay counts from the reference pin's late arrival, a
    # minimum one and an output requirement from its early arrival. The mean
    # lies between them, 90 ps from either at slow.
    set clocks [dict create]
    foreach clock $::clocks {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { stop "the constraints give $clock no reference pin" }
        set pin [lindex $words $at+1]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no rising $clock edge reaches [get_full_name $pin]"
        }
        dict set clocks $clock [dict create period [get_property [get_clocks $clock] period] \
            mean [mean_clock_arrival $clock] pin [get_full_name $pin] early $early late $late]
    }

    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    if {![dict size $ports]} { stop "[file tail $netlist] has no ports" }

    set exceptions [lmap exception $::exceptions {
        lassign $exception text cells
        set count [tcl::mathop::+ {*}[lmap {option objects} $cells { llength $objects }]]
        list $text $count [port_paths_of $cells]
    }]

    write_result [dict create corner $corner session flat netlist [file tail $netlist] spef [file tail $spef] \
        clocks $clocks ports $ports exceptions $exceptions figures [port_figures $ports] inside $::inside]
    puts "flat timing at $corner: [dict size $ports] ports, [file tail $netlist], [file tail $spef]"
    exit 0
}

# WRAPPER TIMING
proc measure_wrapper {corner} {
    load_settings $corner
    need {LIBERTY_VIEW LIBERTY_FLAT LIBERTY_WORK}
    set view $::env(LIBERTY_VIEW)
    need_file $view
    set flat [read_result $::env(LIBERTY_FLAT)]
    if {[dict get $flat corner] ne $corner} { stop "$::env(LIBERTY_FLAT) holds the [dict get $flat corner] corner" }
    set work $::env(LIBERTY_WORK)
    file mkdir $work

    # WRAPPER
    set buses [dict create]
    dict for {name direction} [dict get $flat ports] {
        if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit {}
        }
        dict lappend buses $base {*}$bit
        dict set directions $base $direction
    }
    set wrapper ${::design}_wrapper
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set verilog [file join $work ${wrapper}_$corner.v]
    set out [open $verilog w]
    puts $out "module $wrapper ([join [dict keys $buses] {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $::design u_block (\n[join $connections ,\n]\n  );"
    puts $out "endmodule"
    close $out

    # Kit cells for the drivers
    if {[catch {
        read_liberty [lindex [set ::${corner}_libs] 0]
        read_liberty $view
        read_verilog $verilog
        link_design $wrapper
    } message]} {
        stop "cannot link the wrapper on [file tail $view]: $message"
    }
    set missing {}
    dict for {name direction} [dict get $flat ports] {
        if {[get_pins -quiet u_block/$name] eq ""} { lappend missing $name }
    }

    # CONSTRAINTS
    # The view's arcs already hold the block's clock insertion delay, so the
    # budgets must start that much later. The func constraints are read
    # without the sign-off helper, and at_mean_arrival names a clock of the
    # same period whose source latency is the flat reference pin's arrival.
    set handle [open $::env(LIBERTY_SDC)]
    set lines [split [read $handle] \n]
    close $handle
    set helper [lsearch -all -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
    if {[llength $helper] != 1} { stop "the constraints source the sign-off helper [llength $helper] times, not once" }
    set sdc [file join $work ${wrapper}_$corner.sdc]
    set out [open $sdc w]
    puts $out [join [lreplace $lines $helper $helper ""] \n]
    close $out

    dict for {clock figures} [dict get $flat clocks] {
        create_clock -name ${clock}_registers -period [dict get $figures period]
        set_clock_latency -source -early [dict get $figures early] [get_clocks ${clock}_registers]
        set_clock_latency -source -late [dict get $figures late] [get_clocks ${clock}_registers]
    }
    proc ::at_mean_arrival {clock} {
        if {[get_clocks -quiet ${clock}_registers] eq ""} { error "no flat arrival for $clock" }
        list -clock ${clock}_registers
    }

    # The derates stay on, because the view's clock to output arcs carry none
    # (bm_tvalid at slow: 3.27 ns in the view, 3.44 ns in flat timing). Its
    # setup and hold arcs come from derated timing, and no derate of the
    # constraints scales a check.
    set ::clock_tree_built 1
    wrap_exceptions wrapper
    if {[catch { read_sdc $sdc } message]} { stop "cannot read the constraints in the wrapper: $message" }

    set left_out [lmap exception $::exceptions {
        expr {[lindex $exception 1] eq "left_out" ? [lindex $exception 0] : [continue]}
    }]
    set figures [port_figures [dict get $flat ports]]
    write_result [dict create corner $corner session wrapper view [file tail $view] missing $missing \
        left_out $left_out slacks [dict get $figures slack]]
    puts "wrapper timing at $corner: [file tail $view]"
    exit 0
}

# COMPARISON
proc group_of {name direction} {
    foreach {group group_direction patterns} $::port_groups {
        if {$direction ne $group_direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

proc listed {group check} {
    foreach {groups checks measure cause} $::known_differences {
        if {$group in $groups && $check in $checks} { return [list $measure $cause] }
    }
    return ""
}

# Worst value of a group, and its port
proc group_worst {values ports check} {
    set worst ""
    set worst_port ""
    foreach port $ports {
        set value [dict get $values $port $check]
        if {$value eq ""} continue
        if {$worst eq "" || $value < $worst} {
            set worst $value
            set worst_port $port
        }
    }
    list $worst $worst_port
}

proc with_paths {values ports check} {
    lmap port $ports { expr {[dict get $values $port $check] eq "" ? [continue] : $port} }
}

proc ps {value} { format %+d [expr {round(1000 * $value)}] }

proc compare {name group check ports flat wrapper} {
    set flat_figures [dict get $flat figures]
    set wrapper_slacks [dict get $wrapper slacks]
    lassign [group_worst [dict get $flat_figures slack] $ports $check] flat_slack flat_port
    lassign [group_worst $wrapper_slacks $ports $check] wrapper_slack wrapper_port
    set row [list $group [dict get $flat corner] $check]
    set expected [expr {[dict exists $::expected_empty $group] && $check in [dict get $::expected_empty $group]}]

    if {$flat_slack eq "" && $wrapper_slack eq ""} {
        verdict $name $expected "no paths in flat or wrapper timing[expr {$expected ? ", none expected" : ""}]"
        return [list {*}$row - - - [expr {$expected ? "none expected" : "no paths"}]]
    }
    set flat_paths [with_paths [dict get $flat_figures slack] $ports $check]
    set wrapper_paths [with_paths $wrapper_slacks $ports $check]
    set only_flat [lmap port $flat_paths { expr {$port in $wrapper_paths ? [continue] : $port} }]
    set only_wrapper [lmap port $wrapper_paths { expr {$port in $flat_paths ? [continue] : $port} }]
    if {[llength $only_flat] || [llength $only_wrapper] || $expected} {
        set detail {}
        if {[llength $only_flat]} {
            lappend detail "[counted [llength $only_flat] port] with paths in flat timing and none in the wrapper:\
[lrange $only_flat 0 5]"
        }
        if {[llength $only_wrapper]} {
            lappend detail "[counted [llength $only_wrapper] port] with paths in the wrapper and none in flat timing:\
[lrange $only_wrapper 0 5]"
        }
        if {$expected} { lappend detail "paths where none are expected" }
        verdict $name 0 [join $detail ", "]
        return [list {*}$row [format_slack $flat_slack] [format_slack $wrapper_slack] - "paths differ"]
    }

    set difference [expr {$wrapper_slack - $flat_slack}]
    set detail [format "flat %.3f ns (%s), wrapper %.3f ns (%s), difference %s ps" \
        $flat_slack $flat_port $wrapper_slack $wrapper_port [ps $difference]]
    set known [listed $group $check]
    if {abs($difference) <= $::difference_limit} {
        verdict $name 1 $detail
        set result agrees
    } elseif {$known eq ""} {
        verdict $name 0 "$detail, over [format %.0f [expr {1000 * $::difference_limit}]] ps"
        set result differs
    } else {
        lassign $known measure cause
        set explained [lindex [group_worst [dict get $flat_figures $measure] $ports $check] 0]
        set rest [expr {$wrapper_slack - $explained}]
        set ok [expr {abs($rest) <= $::difference_limit}]
        verdict $name $ok "$detail, listed: $cause; flat $measure figure [format %.3f $explained] ns,\
wrapper [ps $rest] ps from it"
        set result [expr {$ok ? "listed ($measure)" : "$measure [ps $rest] ps"}]
    }
    list {*}$row [format %.3f $flat_slack] [format %.3f $wrapper_slack] [ps $difference] $result
}

proc format_slack {slack} {
    expr {$slack eq "" ? "-" : [format %.3f $slack]}
}

proc report {} {
    need {LIBERTY_RESULTS LIBERTY_TABLE}
    set results [dict create]
    foreach file $::env(LIBERTY_RESULTS) {
        set result [read_result $file]
        dict set results [dict get $result session] [dict get $result corner] $result
    }
    set corners [expr {[info exists ::env(LIBERTY_CORNERS)] && $::env(LIBERTY_CORNERS) ne ""
        ? $::env(LIBERTY_CORNERS) : {slow fast}}]
    foreach corner $corners {
        foreach session {flat wrapper} {
            if {![dict exists $results $session $corner]} { stop "no $session result at $corner" }
        }
    }

    set rows {}
    set arrival_rows {}
    set left_out_rows {}
    foreach corner $corners {
        set flat [dict get $results flat $corner]
        set wrapper [dict get $results wrapper $corner]

        set missing [dict get $wrapper missing]
        verdict view_ports_$corner [expr {![llength $missing]}] [expr {[llength $missing]
            ? "[counted [llength $missing] port] of the block without a pin in [dict get $wrapper view]: [lrange $missing 0 9]"
            : "[dict size [dict get $flat ports]] ports of the block are pins of [dict get $wrapper view]"}]

        set members [dict create]
        set loose {}
        dict for {name direction} [dict get $flat ports] {
            set group [group_of $name $direction]
            if {$group eq ""} { lappend loose $name } else { dict lappend members $group $name }
        }
        verdict port_groups_$corner [expr {![llength $loose]}] [expr {[llength $loose]
            ? "[counted [llength $loose] port] in no group: [lrange $loose 0 9]"
            : "[dict size [dict get $flat ports]] ports in [dict size $members] groups"}]

        dict for {clock figures} [dict get $flat clocks] {
            dict with figures {
                lappend arrival_rows [list $clock $corner [format %.3f $mean] "``$pin``" [format %.3f $early] [format %.3f $late]]
            }
        }

        foreach {group direction patterns} $::port_groups {
            if {![dict exists $members $group]} {
                verdict ${group}_$corner 0 "no $direction port matches $patterns"
                continue
            }
            foreach check {setup hold} {
                lappend rows [compare ${group}_${check}_$corner $group $check [dict get $members $group] $flat $wrapper]
            }
        }

        # Ends inside the block are safe to leave out while each has more
        # slack than its group's worst.
        set hiding {}
        foreach end [dict get $flat inside] {
            lassign $end port check endpoint slack
            set group [group_of $port [dict get $flat ports $port]]
            set worst [lindex [group_worst [dict get $flat figures slack] [dict get $members $group] $check] 0]
            puts [format "NOTE inside_$corner: %s %s ends at %s inside the block, slack %.3f ns, group worst %s ns" \
                $port $check $endpoint $slack [format_slack $worst]]
            if {$worst eq "" || $slack <= $worst} { lappend hiding "$port $check" }
        }
        verdict inside_ends_$corner [expr {![llength $hiding]}] [expr {[llength $hiding]
            ? "ends inside the block, which no view holds, are the worst of their group: $hiding"
            : "[llength [dict get $flat inside]] bounded ends inside the block, none the worst of its group"}]

        # Exceptions on cells of the block match nothing in the wrapper. They
        # may be left out only where no port path passes their cells.
        set touching {}
        foreach exception [dict get $flat exceptions] {
            lassign $exception text count paths
            puts "NOTE left_out_$corner: $text ($count cells, $paths port paths)"
            if {$paths} { lappend touching $text }
            lappend left_out_rows [list $corner "``$text``" $count $paths]
        }
        set flat_texts [lmap exception [dict get $flat exceptions] { lindex $exception 0 }]
        set unknown [lmap text [dict get $wrapper left_out] { expr {$text in $flat_texts ? [continue] : $text} }]
        verdict exceptions_$corner [expr {![llength $touching] && ![llength $unknown]}] [expr {
            [llength $touching] ? "left out in the wrapper, yet passed by port paths: [join $touching {; }]" :
            [llength $unknown] ? "left out in the wrapper and naming no cell in flat timing: [join $unknown {; }]" :
            "[llength $flat_texts] exceptions on cells of the block are left out in the wrapper, and no port path passes them"}]
    }

    set header {Group Corner Check Flat Wrapper "Difference ps" Result}
    set known_rows [lmap {groups checks measure cause} $::known_differences {
        list [join $groups ", "] [join $checks ", "] $measure "[string toupper [string index $cause 0]][string range $cause 1 end]."
    }]
    set text [list "Liberty view against flat timing" [string repeat = 32] "" \
        "Worst slack in ns of the paths from each group's input ports and to its output ports, func mode. Flat timing\
reads [dict get $results flat [lindex $corners 0] netlist] with the sign-off extraction of its corner. The wrapper\
instantiates the Liberty view of the same corner as one cell, with the drivers, loads, clocks, uncertainties and\
derates of the func constraints, and counts every budget from the arrival at the flat reference pin. The difference\
is the wrapper's slack less the flat one, and must stay within [format %.0f [expr {1000 * $::difference_limit}]] ps\
unless it is listed and its flat figure matches the wrapper within that limit." "" \
        [table $header $rows] "" \
        "The budgets count from the clock's arrival at a register near the mean arrival, late for maximum input\
delays, early for minimum input delays and output requirements. Arrivals in ns." "" \
        [table {Clock Corner Mean "Reference pin" Early Late} $arrival_rows] "" \
        "Listed differences." "" [table {Groups Checks Figure Cause} $known_rows] "" \
        "Exceptions left out in the wrapper, because the cells they name are inside the view." "" \
        [table {Corner Exception Cells "Port paths"} $left_out_rows] ""]
    set out [open $::env(LIBERTY_TABLE) w]
    puts -nonewline $out [join $text \n]
    close $out
    puts [table $header $rows]
    puts "NOTE table: $::env(LIBERTY_TABLE)"
    finish
}

if {[info exists ::env(LIBERTY_SESSION)] && $::env(LIBERTY_SESSION) ne ""} {
    need LIBERTY_CORNER
    switch $::env(LIBERTY_SESSION) {
        flat { measure_flat $::env(LIBERTY_CORNER) }
        wrapper { measure_wrapper $::env(LIBERTY_CORNER) }
        default { stop "unknown session $::env(LIBERTY_SESSION)" }
    }
} else {
    report
}
