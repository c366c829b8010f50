source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_corners {slow typ fast}
read_db $::env(START_DB)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

# MODES
# Shift mode joins for hold, where both trees run on scan_clk and the tester
# drives the resets in step with it. Its scenes must exist before the
# parasitics are read, and the parasitics before the constraints, whose port
# budgets follow the mean clock arrival.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
lappend parasitic_scenes shift_slow shift_fast
set_mode func
read_parasitics $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SCHEDULE TRIM
# The tree was scheduled on placement estimates, which missed the routed
# wires by up to 70 ps at slow, and a schedule cell has only a few sizes,
# whose delays lie 40 to 100 ps apart at slow. A cell swapped in a session
# that holds extracted parasitics was timed up to 0.1 ns away from what the
# next extraction showed, so the trim of sizes alone that stood here judged
# its choices wrongly and left sinks 3 ps inside the plan's window.
#
# Each round therefore first measures every schedule cell's sinks on the
# extracted wires. It then estimates all wires from placement, and for each
# cell more than the aim from the plan it times its sizes where it stands and,
# for a loop_capture cell, the best few nodes of its own domain within reach,
# each offset corrected by the difference between measurement and estimate of
# the cell as it stands. A node takes one move a round, since each load moved
# on or off a leaf shifts the rest of it, and none goes over the fanout limit
# of 8. The choices are placed and routed as an ECO, the layout is extracted
# again, and the next round measures anew. Every choice measured is
# remembered by its latest figure. The aim leaves 15 ps to the 25 ps that
# every sink must keep inside the window.
set trim_aim 0.11
set trim_rounds 14
set trim_tries 4
# Distances (um) from the centre of a cell's sinks towards its node at which
# the cell is tried, no further than the node; those below zero lead away from
# it, which lengthens both wires.
set trim_steps {-60 -40 -20 0 10 20 30 45 60 80}
# A move must foretell this much gain over the measured standing choice.
set move_gain 0.005
# A loop_capture cell may move to a node within 200 um, as far as the clock
# tree stage reaches. Within 120 um the cells that bound the margin found
# only leaves that were early at both corners.
set trim_cells {
    sram_clock_root* {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0
    sram_clock_spine* {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 0
    loop_capture_delay* {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd2_1} 200
}

proc mean_now {} {
    set ::mean [dict create slow [unscheduled_mean slow] fast [unscheduled_mean fast]]
}

# Plan error of some pins with a clock slew over the aim at typical counted
# as a miss.
proc judged_error {ranges slew plan} {
    set error [plan_error $ranges $plan]
    if {$slew > $::clock_slew_aim} { set error [expr {$error + 1.0 + $slew}] }
    return $error
}

proc plan_of {name} {
    dict get $::schedule_plan [expr {[string match sram_clock_* $name] ? "sram_clock" : "loop_capture"}]
}

# A spine's repeaters and its root drive the same sinks, so they take one
# change a round between them: the root's name stands for all.
proc trim_group {inst} {
    while {[string match sram_clock_spine* [$inst getName]]} {
        foreach iterm [[[output_of $inst] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set inst [$iterm getInst] }
        }
    }
    $inst getName
}

# Measures a cell as it stands on the extracted wires and remembers the choice.
# Returns its ranges and error.
proc measure_cell {inst} {
    set name [$inst getName]
    set pins [sinks_below $inst]
    set ranges [offset_ranges $pins]
    set error [judged_error $ranges [worst_slew $pins typ] [plan_of $name]]
    set choice [list [[input_of $inst] getNet] [[$inst getMaster] getName]]
    dict set ::trim_seen $name $choice $error
    list $ranges $error
}

# The best choice of a cell by its latest measurements: {error net option}.
# A choice measured again replaces its earlier figure, since moves of other
# cells shift a node's offset.
proc best_seen {name} {
    set best {}
    dict for {choice error} [dict get $::trim_seen $name] {
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error {*}$choice] }
    }
    return $best
}

# Puts a cell on a node in a size.
proc set_choice {inst net option} {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell $option
    set input [input_of $inst]
    if {[$input getNet] ne $net} { move_input $input $net }
    set_dont_touch $cell
}

# Offset ranges of some pins on estimated wires, corrected by the offsets of
# the measurement less those of the estimate.
proc corrected_ranges {pins correction} {
    lmap offset [offset_ranges $pins] shift $correction { expr {$offset + $shift} }
}

# Error of a cell as it stands on corrected estimates.
proc corrected_error {inst correction} {
    set pins [sinks_below $inst]
    judged_error [corrected_ranges $pins $correction] [worst_slew $pins typ] [plan_of [$inst getName]]
}

# Chooses for one cell on estimated wires, given its measured ranges. Returns
# the choice {error net option}; a choice measured before counts with its
# measured error.
proc choose_trim {inst measured options reach} {
    set name [$inst getName]
    set node [[input_of $inst] getNet]
    set standing [[$inst getMaster] getName]
    set pins [sinks_below $inst]
    set correction [lmap offset $measured estimate [offset_ranges $pins] { expr {$offset - $estimate} }]
    set best [best_seen $name]

    # Sizes where it stands; the delay below the node is kept for foretelling
    # the other nodes.
    lassign [dict get [node_offsets [list $node]] $node] node_slow node_fast
    set below [dict create]
    foreach option $options {
        set_choice $inst $node $option
        estimate_parasitics -placement
        set ranges [corrected_ranges $pins $correction]
        set slew [worst_slew $pins typ]
        set error [judged_error $ranges $slew [plan_of $name]]
        if {[dict exists $::trim_seen $name [list $node $option]]} {
            set error [dict get $::trim_seen $name [list $node $option]]
        }
        lassign $ranges slow_low slow_high fast_low fast_high
        dict set below $option [list [expr {$slow_low - $node_slow}] [expr {$slow_high - $node_slow}] \
            [expr {$fast_low - $node_fast}] [expr {$fast_high - $node_fast}] $slew]
        if {$error < [lindex $best 0]} { set best [list $error $node $option] }
    }

    # Other nodes, ranked by the foretold offset, the best few timed.
    if {$reach > 0} {
        lassign [$inst getLocation] x y
        set ranked {}
        dict for {net offset} [domain_offsets $node 0] {
            if {$net eq $node || ![has_room $net] || [dict exists $::node_claims $net]} continue
            lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
            if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu) > $reach} continue
            lassign $offset at_slow at_fast
            dict for {option delays} $below {
                if {[dict exists $::trim_seen $name [list $net $option]]} continue
                lassign $delays slow_low slow_high fast_low fast_high slew
                set foretold [list [expr {$at_slow + $slow_low}] [expr {$at_slow + $slow_high}] \
                    [expr {$at_fast + $fast_low}] [expr {$at_fast + $fast_high}]]
                lappend ranked [list [judged_error $foretold $slew [plan_of $name]] $net $option]
            }
        }
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::trim_tries - 1}]] {
            lassign $candidate foretold net option
            if {$foretold + $::move_gain >= [lindex $best 0]} break
            set_choice $inst $net $option
            estimate_parasitics -placement
            set error [expr {[corrected_error $inst $correction] + $::move_gain}]
            if {$error < [lindex $best 0]} { set best [list $error $net $option] }
        }
    }
    lassign $best error net option
    if {$net ne $node && ([dict exists $::node_claims $net] || ![has_room $net])} {
        set net $node
        set option $standing
    }
    set_choice $inst $net $option
    estimate_parasitics -placement
    if {$net ne $node} {
        dict set ::node_claims $net 1
        dict set ::node_claims $node 1
    }

    # Place. The sizes and nodes step the delay by 10 ps and more at fast,
    # about the width that the window leaves. The wire from the cell to its
    # sinks steps it finely: a loop_capture cell is tried at points from the
    # centre of its sinks towards its node and away from it, and kept where it
    # comes nearest the plan.
    if {$reach > 0 && $error > $::trim_aim} {
        set centre_x 0.0
        set centre_y 0.0
        foreach pin $pins {
            lassign [[db_iterm $pin] getAvgXY] found x y
            set centre_x [expr {$centre_x + $x / double([llength $pins])}]
            set centre_y [expr {$centre_y + $y / double([llength $pins])}]
        }
        lassign [[$net getFirstOutput] getAvgXY] found node_x node_y
        set length [expr {hypot($node_x - $centre_x, $node_y - $centre_y)}]
        lassign [$inst getLocation] start_x start_y
        set best_place [list $error $start_x $start_y]
        if {$length < $::dbu} {
            set unit_x 1.0
            set unit_y 0.0
        } else {
            set unit_x [expr {($node_x - $centre_x) / $length}]
            set unit_y [expr {($node_y - $centre_y) / $length}]
        }
        foreach step $::trim_steps {
            set along [expr {min($step * $::dbu, $length)}]
            set x [expr {round($centre_x + $unit_x * $along)}]
            set y [expr {round($centre_y + $unit_y * $along)}]
            $inst setLocation $x $y
            estimate_parasitics -placement
            set placed_error [corrected_error $inst $correction]
            if {$placed_error < [lindex $best_place 0] - 0.002} { set best_place [list $placed_error $x $y] }
        }
        lassign $best_place error x y
        $inst setLocation $x $y
        estimate_parasitics -placement
    }
    list $error $net $option
}

# ECO ROUTE
# Runs a script of edits between the incremental global routes, places the
# changed cells, and routes again every net of a cell that moved or was
# resized and the nets that the script returns. Fill is taken out around it.
proc eco_route {edits resized extra_nets} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set placed([$inst getName]) [$inst getLocation]
        set master([$inst getName]) [$inst getMaster]
    }
    remove_fillers
    global_route -start_incremental
    uplevel #0 $edits

    # Every cell that the edits left alone is locked while the placement is
    # legalized. Neighbours that the legalizer pushed aside took their clock
    # wires with them, which moved scheduled sinks by up to 40 ps after the
    # trim had measured them.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists placed($name)] || $name in $resized || $master($name) ne [$inst getMaster]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched [dict create]
    foreach net $extra_nets { dict set touched $net 1 }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} continue
        if {[info exists placed($name)] && $placed($name) eq [$inst getLocation] && $name ni $resized} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::out/drc.rpt -verbose 1
    return [dict size $touched]
}

set extracted $::env(START_SPEF)
set trim_seen [dict create]
set trimmed_cells [dict create]
set rerouted 0
set rounds_run 0
set schedule_insts {}
foreach {pattern options reach} $trim_cells {
    foreach cell [get_cells -quiet $pattern] {
        lappend schedule_insts [list [$block findInst [get_full_name $cell]] $options $reach]
    }
}
# Routes a round's changed cells and moved nets as an ECO and extracts again.
proc trim_route {changed moved_nets} {
    incr ::rounds_run
    incr ::rerouted [eco_route {} $changed [dict keys $moved_nets]]
    set ::extracted $::out/trim_$::rounds_run.spef
    extract $::extracted
}

# Each cell's choice and place in the round whose worst cell came nearest the
# plan, so far.
proc schedule_state {} {
    lmap job $::schedule_insts {
        set inst [lindex $job 0]
        list $inst [[input_of $inst] getNet] [[$inst getMaster] getName] [$inst getLocation]
    }
}

# The rounds stop once the worst cell is within the aim or no cell changes.
# Moves of one cell shift its neighbours on a node, so a later round can end
# worse than an earlier one: the best round's state is then put back. Each
# node takes one change a round, of its worst cell first. With every cell on a
# node changed at once, the rounds swung between 0.14 and 0.26 ns from plan.
set best_round [list 1e9 0 {}]
for {set round 1} {$round <= $trim_rounds} {incr round} {
    mean_now
    set measured [dict create]
    set worst 0.0
    foreach job $schedule_insts {
        set inst [lindex $job 0]
        lassign [measure_cell $inst] ranges error
        if {$error > $trim_aim} { dict set measured [$inst getName] [list $ranges $error] }
        set worst [expr {max($worst, $error)}]
    }
    puts [format "trim round %d: worst error %.3f ns from plan" $round $worst]
    if {$worst < [lindex $best_round 0]} { set best_round [list $worst $round [schedule_state]] }
    if {$worst <= $trim_aim} break
    estimate_parasitics -placement
    set changed {}
    set located [dict create]
    foreach job $schedule_insts { dict set located [[lindex $job 0] getName] [[lindex $job 0] getLocation] }
    set moved_nets [dict create]
    set node_claims [dict create]
    set group_claims [dict create]
    set ranked [lsort -real -decreasing -index 1 [lmap job $schedule_insts {
        set name [[lindex $job 0] getName]
        if {![dict exists $measured $name]} continue
        list $job [lindex [dict get $measured $name] 1]
    }]]
    foreach entry $ranked {
        lassign [lindex $entry 0] inst options reach
        set name [$inst getName]
        lassign [dict get $measured $name] ranges error
        set node [[input_of $inst] getNet]
        if {[dict exists $node_claims $node] || [dict exists $group_claims [trim_group $inst]]} continue
        set standing [[$inst getMaster] getName]
        lassign [choose_trim $inst $ranges $options $reach] chosen net option
        if {$net eq $node && $option eq $standing && [$inst getLocation] eq [dict get $located $name]} continue
        dict set node_claims $node 1
        dict set group_claims [trim_group $inst] 1
        puts [format "trim round %d %s: %s on %s %.3f ns from plan, now %s on %s (%.3f ns)" $round $name $standing \
            [$node getName] $error $option [$net getName] $chosen]
        dict set trimmed_cells $name 1
        lappend changed $name
        if {$net ne $node} {
            dict set moved_nets $node 1
            dict set moved_nets $net 1
        }
    }
    puts "trim round $round: [dict size $measured] cells over the aim, [llength $changed] changed"
    if {[llength $changed] == 0} {
        read_parasitics $extracted
        break
    }
    trim_route $changed $moved_nets
}

# The last state is measured once more and the best round's put back if it
# was better.
mean_now
set worst [tcl::mathfunc::max {*}[lmap job $schedule_insts { lindex [measure_cell [lindex $job 0]] 1 }]]
puts [format "trim: worst error %.3f ns from plan after %d rounds, best %.3f ns in round %d" $worst $rounds_run \
    [lindex $best_round 0] [lindex $best_round 1]]
if {$worst > [lindex $best_round 0] + 0.001} {
    set changed {}
    set moved_nets [dict create]
    foreach entry [lindex $best_round 2] {
        lassign $entry inst net option location
        set node [[input_of $inst] getNet]
        if {$net eq $node && $option eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        if {$net ne $node} {
            dict set moved_nets $node 1
            dict set moved_nets $net 1
        }
        set_choice $inst $net $option
        $inst setLocation {*}$location
        lappend changed [$inst getName]
    }
    puts "trim: [llength $changed] cells put back as in round [lindex $best_round 1]"
    trim_route $changed $moved_nets
}

# HOLD REPAIR
# Hold is repaired again on the extracted wires, in both modes, since the
# trim moved clock arrivals. With finish_repair_design, slew and capacitance
# are repaired first in both modes: scan_en is a constant in func mode, so
# no earlier repair saw its buffer tree. With finish_repair_setup, setup is
# repaired between the two.
set before_hold [sta::worst_slack -min -scene fast]
set before_shift [sta::worst_slack -min -scene shift_fast]
set last_edits {repair_timing -hold -hold_margin 0.05}
if {$finish_repair_setup} { set last_edits "repair_timing -setup\n$last_edits" }
if {$finish_repair_design} { set last_edits "repair_design\n$last_edits" }
incr rerouted [eco_route $last_edits {} {}]
set antennas [check_antennas -report_file $out/antenna.txt]

# SAVE
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells */sg13g2_fill_*] $out/$design.v

# EXTRACTION
extract $out/$design.spef

# REPORTS
set drc_markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set schedule_misses [report_schedule $out/schedule.txt]
write_paths $out
write_summary $out/summary.txt [list \
    [format "%-28s %d in %d rounds" "schedule cells trimmed" [dict size $trimmed_cells] $rounds_run] \
    [format "%-28s %d" "nets routed again" $rerouted] \
    [format "%-28s %.3f ns" "hold WNS before ECO (fast)" $before_hold] \
    [format "%-28s %.3f ns" "shift hold before ECO (fast)" $before_shift] \
    [format "%-28s %.3f ns" "shift hold WNS (fast)" [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %.3f ns" "shift hold WNS (slow)" [sta::worst_slack -min -scene shift_slow]] \
    [format "%-28s %d" "router DRC markers" $drc_markers] \
    [format "%-28s %d" "antenna violations" $antennas] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
