source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)

# DESIGN
# Setup is repaired at slow and hold at fast, the schedule is measured at
# both, and clock slew is held at typical.
read_corners {slow typ fast}
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF THE TREE
# The SRAM clock pins leave the core clock net while the tree is built, so
# that the tree balances the flops alone. They are hung on an earlier node of
# the finished tree below.
set sram_iterms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} { lappend sram_iterms $iterm }
    }
}
if {[llength $sram_iterms] != 13} {
    error "expected 13 SRAM clock pins, found [llength $sram_iterms]"
}
set core_root [[lindex $sram_iterms 0] getNet]
foreach iterm $sram_iterms {
    if {[$iterm getNet] ne $core_root} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the core clock net [$core_root getName]"
    }
    $iterm disconnect
}

# SCAN CLOCK PORT
# Port buffering skips inputs under case analysis, so scan_clk gets its
# buffer here, in front of both root muxes.
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports scan_clk]] \
    -buffer_name scan_clk_port -net_name scan_clk_buffered

# CLOCK TREES
# The root muxes stay single cells, so that scan_clk and test_mode each reach
# one mux per tree. IHP's fanout limit of 8 binds the leaves too. A buffer
# distance of 200 to 800 um only lengthened the tree (2.34 ns at 200 against
# 1.59 ns without one), so the root wires are left to the tree builder.
# The tree is built of buf_4 and larger. With buf_1 and buf_2 allowed, a
# leaf behind a buf_1 on a long wire lay 0.20 ns after the mean at slow but
# 0.07 ns at fast, and the delay cells hung on it swung with every load that
# the schedule trim moved.
set_dont_touch [get_cells {u_clock_reset.u_core_clock_mux.u_cell u_clock_reset.u_apb_clock_mux.u_cell}]
set_cts_config -sink_clustering_size 8
set leaf_options {}
if {$cts_leaf_buffer ne ""} {
    lappend leaf_options -sink_clustering_buffer $cts_leaf_buffer
}
if {$cts_leaf_span > 0} {
    lappend leaf_options -sink_clustering_max_diameter $cts_leaf_span
}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$leaf_options
estimate_parasitics -placement
report_cts -out_file $out/cts.txt
report_clock_latency -scenes slow > $out/latency_balanced.txt
report_clock_latency -scenes fast >> $out/latency_balanced.txt

set mean [dict create slow [unscheduled_mean slow] fast [unscheduled_mean fast]]
puts [format "balanced tree: mean arrival %.3f ns slow, %.3f ns fast" [dict get $mean slow] [dict get $mean fast]]

# PCLK TREE BALANCE
# In shift mode both trees run on scan_clk, and the pclk tree, with 0.66 ns
# of insertion against the core tree's 1.64 ns, clocked its flops 1 ns early.
# That broke hold between the trees and at the APB outputs, so delay cells
# behind its root mux bring its mean arrival to the core's.
set apb_root [get_nets -of_objects [get_pins u_clock_reset.u_apb_clock_mux.u_cell/X]]
set apb_pins [all_registers -clock pclk -edge_triggered -clock_pins]
proc pclk_gap {} {
    expr {[dict get $::mean slow] - [mean_of [dict values [clock_arrivals $::apb_pins slow pclk]]]}
}
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set gap [pclk_gap]
while {$gap > 0.1} {
    set balance [insert_buffer -buffer_cell [lindex $balance_cells end] \
        -load_pins [get_pins -of_objects $apb_root -filter "direction == input"] \
        -buffer_name pclk_balance -net_name pclk_balance_net]
    foreach cell $balance_cells {
        replace_cell $balance $cell
        estimate_parasitics -placement
        set left [pclk_gap]
        if {$left > -0.05} break
    }
    puts [format "pclk balance: %s, %.3f ns left at slow" $cell $left]
    if {$left >= $gap} { error "pclk balance gains nothing: $gap ns before, $left ns after" }
    set gap $left
}

# SRAM_CLOCK GROUP
# The SRAM clock pins fall into clusters of macros that face each other
# across a channel (each column of the slot bank and of the parity bank, and
# the directory). Each cluster gets a root cell at the centre of its pins and
# a spine of repeaters, at most 300 um apart, from a node of the core tree to the
# root, so that the group's delay is made of cells rather than wire. One
# subtree across the slot bank, on a 550 um wire under a 730 um wire from the
# core tree, scaled its offset at fast to 0.33 times the offset at slow,
# against about 0.43 for cells, and kept the bank's pins 13 ps inside the
# window at fast.
set cluster_span 200.0
set spine_step 300.0
set spine_tries 24
set spine_mixed_tries 3
set sram_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set spine_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Clusters of pins, each pin within the span of the cluster's first pin.
proc pin_clusters {iterms span} {
    set clusters {}
    while {[llength $iterms]} {
        set iterms [lassign $iterms seed]
        lassign [iterm_xy $seed] seed_x seed_y
        set members [list $seed]
        set rest {}
        foreach iterm $iterms {
            lassign [iterm_xy $iterm] x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
                lappend members $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        lappend clusters $members
    }
    return $clusters
}

# Removes a spine, from the root back to the node, joining each cell's loads
# to its input net.
proc remove_spine {spine} {
    foreach inst [lreverse $spine] {
        set input_net [[input_of $inst] getNet]
        set output_net [[output_of $inst] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} { move_input $iterm $input_net }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

# Macros widened by their halo and 2 um, as boxes in um.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
            expr {$value / double($::dbu) + $sign * ($::macro_halo + 2.0)}
        }]
    }
    return $boxes
}

# A repeater whose place falls on a macro or its halo moves to the nearest
# side of the halo inside the core, so that the spine is sized where the
# legal placement will leave it.
proc outside_macros {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set boxes [macro_boxes]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($::dbu)} }]
    for {set pass 0} {$pass < [llength $boxes]} {incr pass} {
        set inside [lsearch -inline -all -index 0 -not [lmap box $boxes {
            lassign $box x0 y0 x1 y1
            list [expr {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1}] $x0 $y0 $x1 $y1
        }] 1]
        if {[llength $inside] == 0} break
        lassign [lindex $inside 0] - x0 y0 x1 y1
        lassign $core_box left bottom right top
        set moves {}
        foreach {new_x new_y} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            if {$new_x < $left || $new_x > $right || $new_y < $bottom || $new_y > $top} continue
            lappend moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
        }
        if {[llength $moves] == 0} break
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    list $x $y
}

# Whether a path of points passes through the inside of a macro box. A box
# that holds either end of the path is not counted, because a root stands in
# the halo of the macro that it clocks.
proc crosses_macros {path} {
    lassign [lindex $path 0] start_x start_y
    lassign [lindex $path end] end_x end_y
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {$start_x > $left && $start_x < $right && $start_y > $bottom && $start_y < $top} continue
        if {$end_x > $left && $end_x < $right && $end_y > $bottom && $end_y < $top} continue
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set low 0.0
            set high 1.0
            set inside 1
            foreach p [list [expr {$x0 - $x1}] [expr {$x1 - $x0}] [expr {$y0 - $y1}] [expr {$y1 - $y0}]] \
                    q [list [expr {$x0 - $left}] [expr {$right - $x0}] [expr {$y0 - $bottom}] [expr {$top - $y0}]] {
                if {$p == 0} {
                    if {$q <= 0} { set inside 0 }
                    continue
                }
                set t [expr {double($q) / $p}]
                if {$p < 0} { set low [expr {max($low, $t)}] } else { set high [expr {min($high, $t)}] }
            }
            if {$inside && $low < $high} { return 1 }
        }
    }
    return 0
}

# Points of a spine from a node's driver to a root. Vertical wires cannot
# cross an SRAM, so a straight line across a macro is routed around it, far
# longer than the placement estimate. A level that turns such spines lays them
# on the first one-turn path, vertical leg first, that crosses no macro.
proc spine_path {from_x from_y to_x to_y} {
    set straight [list [list $from_x $from_y] [list $to_x $to_y]]
    if {$::spine_macro_crossing ne "turn" || ![crosses_macros $straight]} { return $straight }
    foreach corner [list [list $from_x $to_y] [list $to_x $from_y]] {
        set path [list [list $from_x $from_y] $corner [list $to_x $to_y]]
        if {![crosses_macros $path]} { return $path }
    }
    return $straight
}

# Point at a share of a path's length from its start.
proc path_point {path share} {
    set legs {}
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        set total [expr {$total + $length}]
    }
    set distance [expr {$share * $total}]
    foreach leg $legs {
        lassign $leg from to length
        if {$distance <= $length || $leg eq [lindex $legs end]} break
        set distance [expr {$distance - $length}]
    }
    set part [expr {$length > 0 ? $distance / $length : 0.0}]
    lassign $from x0 y0
    lassign $to x1 y1
    list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]
}

# Builds a spine of the given number of stages, the root included, from a
# node's driver to the root's input, with its repeaters evenly spaced on the
# path between them. Returns the repeaters from the node down.
proc build_spine {root net stages cell} {
    set input [input_of $root]
    move_input $input $net
    lassign [iterm_xy [$net getFirstOutput]] from_x from_y
    lassign [iterm_xy $input] to_x to_y
    set path [spine_path $from_x $from_y $to_x $to_y]
    set spine {}
    set load [get_pins [$root getName]/[[$input getMTerm] getName]]
    for {set step [expr {$stages - 1}]} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / $stages}]
        if {[llength $path] == 2} {
            set location [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
        } else {
            set location [path_point $path $share]
        }
        if {$::spine_clear_of_macros} { set location [outside_macros {*}$location] }
        set inst [odb_inst [insert_buffer -buffer_cell $cell -load_pins $load \
            -buffer_name sram_clock_spine -net_name sram_clock_spine -location $location]]
        set spine [linsert $spine 0 $inst]
        set load [get_pins [$inst getName]/[[[input_of $inst] getMTerm] getName]]
    }
    return $spine
}

# Fewest stages for a spine from a node's driver to a point, at most
# spine_step um apart.
proc spine_stages {net x y} {
    lassign [iterm_xy [$net getFirstOutput]] from_x from_y
    expr {max(1, int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $::spine_step)))}
}

# Tries each size of spine and root on the spine as it stands, leaves the
# best, and returns {error sizes root_cell ranges}. A mixed spine has its
# first stages of the smallest cell and the rest of the largest: weak cells
# on long wires scale like the loaded leaves of the tree (0.40 of the slow
# delay at fast), strong ones like a free cell (0.45), so the mix sets the
# ratio as well as the delay.
proc size_spine {root spine pins plan {mixed 0}} {
    set sizings [lmap cell $::spine_cells { lrepeat [llength $spine] $cell }]
    if {$mixed} {
        for {set weak 1} {$weak < [llength $spine]} {incr weak} {
            lappend sizings [concat [lrepeat $weak [lindex $::spine_cells 0]] \
                [lrepeat [expr {[llength $spine] - $weak}] [lindex $::spine_cells end]]]
        }
    }
    if {[llength $spine] == 0} { set sizings [list {}] }
    set best {}
    foreach sizing [lsort -unique $sizings] {
        foreach inst $spine cell $sizing {
            if {[[$inst getMaster] getName] ne $cell} { replace_cell [get_cells [$inst getName]] $cell }
        }
        foreach root_cell $::sram_cells {
            replace_cell [get_cells [$root getName]] $root_cell
            estimate_parasitics -placement
            set ranges [offset_ranges $pins]
            set error [plan_error $ranges $plan]
            if {[worst_slew $pins typ] > $::clock_slew_aim} { set error [expr {$error + 1.0}] }
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $sizing $root_cell $ranges] }
        }
    }
    lassign $best error sizing root_cell
    foreach inst $spine cell $sizing { replace_cell [get_cells [$inst getName]] $cell }
    replace_cell [get_cells [$root getName]] $root_cell
    return $best
}

proc sizing_text {sizing} {
    if {[llength $sizing] == 0} { return "no spine" }
    set counts [dict create]
    foreach cell $sizing { dict incr counts [string map {sg13g2_ ""} $cell] }
    join [lmap {cell count} $counts { string cat $count " x " $cell }] " + "
}

set sram_plan [dict get $schedule_plan sram_clock]
set sram_roots {}
set sram_spines {}
foreach cluster [pin_clusters $sram_iterms $cluster_span] {
    set pins [lmap iterm $cluster { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set centre_x [mean_of [lmap iterm $cluster { lindex [iterm_xy $iterm] 0 }]]
    set centre_y [mean_of [lmap iterm $cluster { lindex [iterm_xy $iterm] 1 }]]
    set offsets [domain_offsets $core_root 1]
    set first [nearest_node $offsets [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
    foreach iterm $cluster { $iterm connect $first }
    set root [odb_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -buffer_name sram_clock_root -net_name sram_clock -location [list $centre_x $centre_y]]]

    # Nodes are ranked by the offset that a spine of each size foretells, from
    # its delay per stage measured on the nearest node, with up to six stages
    # more than the distance asks, and the best few are built.
    set mean [dict create slow [unscheduled_mean slow] fast [unscheduled_mean fast]]
    set stages [expr {max(4, [spine_stages $first $centre_x $centre_y])}]
    set spine [build_spine $root $first $stages [lindex $spine_cells 1]]
    lassign [dict get $offsets $first] node_slow node_fast
    set stage_delays [dict create]
    foreach cell $spine_cells {
        foreach inst [concat $spine [list $root]] { replace_cell [get_cells [$inst getName]] $cell }
        estimate_parasitics -placement
        lassign [offset_ranges $pins] slow_low slow_high fast_low fast_high
        dict set stage_delays $cell [list [expr {(($slow_low + $slow_high) / 2 - $node_slow) / $stages}] \
            [expr {(($fast_low + $fast_high) / 2 - $node_fast) / $stages}]]
    }
    remove_spine $spine
    set ranked {}
    dict for {net offset} $offsets {
        if {![has_room $net]} continue
        if {$spine_macro_crossing eq "avoid"} {
            set driver [iterm_xy [$net getFirstOutput]]
            if {[crosses_macros [list $driver [list $centre_x $centre_y]]]} continue
        }
        set fewest [spine_stages $net $centre_x $centre_y]
        lassign $offset node_slow node_fast
        dict for {cell delays} $stage_delays {
            lassign $delays stage_slow stage_fast
            for {set stages $fewest} {$stages <= $fewest + 6} {incr stages} {
                set error [expr {max(abs($node_slow + $stages * $stage_slow - $sram_plan), \
                    abs($node_fast + $stages * $stage_fast - $sram_plan))}]
                lappend ranked [list $error $net $stages]
            }
        }
    }
    set seen [dict create]
    set candidates {}
    foreach candidate [lsort -real -index 0 $ranked] {
        if {[dict exists $seen [lrange $candidate 1 2]]} continue
        dict set seen [lrange $candidate 1 2] 1
        lappend candidates $candidate
        if {[llength $candidates] >= $spine_tries} break
    }
    set tried {}
    foreach candidate $candidates {
        lassign $candidate foretold net stages
        set spine [build_spine $root $net $stages [lindex $spine_cells 1]]
        lassign [size_spine $root $spine $pins $sram_plan] error sizing root_cell ranges
        puts [format "sram_clock %s on %s, %s and %s: %s (foretold %.3f)" [$root getName] [$net getName] \
            [sizing_text $sizing] $root_cell [describe $ranges $sram_plan] $foretold]
        lappend tried [list $error $net $stages]
        remove_spine $spine
    }

    # The best few are built again and tried with mixed spines.
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $tried] 0 [expr {$spine_mixed_tries - 1}]] {
        lassign $candidate measured net stages
        set spine [build_spine $root $net $stages [lindex $spine_cells 1]]
        lassign [size_spine $root $spine $pins $sram_plan 1] error sizing root_cell ranges
        puts [format "sram_clock %s on %s, %s and %s: %s (mixed)" [$root getName] [$net getName] \
            [sizing_text $sizing] $root_cell [describe $ranges $sram_plan]]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $stages] }
        remove_spine $spine
    }
    lassign $best error net stages
    set spine [build_spine $root $net $stages [lindex $spine_cells 1]]
    lassign [size_spine $root $spine $pins $sram_plan 1] error sizing root_cell ranges
    puts [format "sram_clock %s kept on %s, %s and %s: %s" [$root getName] [$net getName] \
        [sizing_text $sizing] $root_cell [describe $ranges $sram_plan]]
    lappend sram_roots [list $root $spine $pins]
    lappend sram_spines {*}$spine
}

# LOOP_CAPTURE GROUP
# The loop_capture registers of each leaf net get delay cells of their own,
# at most three neighbouring registers to a cell. A delay cell driving four
# or six registers across a leaf gave over 0.2 ns of clock slew at typical,
# against the limit of 0.15 ns. Each cell hangs on a node of the leaf's own
# domain within 200 um, so that gating is kept and no long wire loads another
# leaf.
# Registers are grouped by distance within their clock domain, each group
# within 100 um of its first register, and the cell stands at the group's
# centre. Groups taken three at a time along a leaf in order of x + y joined
# p_sum and q_sum registers 200 um apart; the long wires then held the cell
# to a fast buffer for slew, which left its sinks 3 ps inside the plan's
# window at fast. Groups within 50 um of a leaf left single registers, whose
# lightly loaded delay cells fell 20 ps short of the window at fast.
set schedule_jobs {}
set loop_reach 200
set loop_group_size 3
set loop_group_span 100.0
set loop_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd2_1}
set domains [dict create]
foreach pin [loop_capture_pins] {
    set leaf_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    dict lappend domains [[lindex [domain_nodes $leaf_net] 0] getName] $pin
}

# Groups of pins, each a list of pins and its centre in um.
proc pin_groups {pins size span} {
    set located {}
    foreach pin $pins {
        lassign [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getLocation] x y
        lappend located [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $pin]
    }
    set located [lsort -real -index 0 [lsort -real -index 1 $located]]
    set groups {}
    while {[llength $located]} {
        set located [lassign $located seed]
        lassign $seed seed_x seed_y
        set near {}
        foreach item $located {
            lassign $item x y
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance <= $span} { lappend near [list $distance $item] }
        }
        set members [list $seed]
        foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$size - 2}]] {
            lappend members [lindex $item 1]
            set located [lsearch -all -inline -exact -not $located [lindex $item 1]]
        }
        set centre_x [mean_of [lmap item $members { lindex $item 0 }]]
        set centre_y [mean_of [lmap item $members { lindex $item 1 }]]
        lappend groups [list [lmap item $members { lindex $item 2 }] [list $centre_x $centre_y]]
    }
    return $groups
}

dict for {domain domain_pins} $domains {
    foreach group [pin_groups $domain_pins $loop_group_size $loop_group_span] {
        lassign $group pins centre
        set leaf_net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
        # A group may span leaves: its registers first join the first one's
        # leaf, so that one cell can take them.
        foreach pin $pins {
            set iterm [db_iterm $pin]
            if {[$iterm getNet] ne $leaf_net} { move_input $iterm $leaf_net }
        }
        set delay [odb_inst [insert_buffer -buffer_cell [lindex $loop_cells 0] -load_pins $pins \
            -buffer_name loop_capture_delay -net_name loop_capture_clock -location $centre]]
        set job [list $delay $pins $loop_cells [dict get $schedule_plan loop_capture] loop_capture $loop_reach \
            $leaf_net 0]
        choose_node {*}[lrange $job 0 5] [domain_offsets $leaf_net 0] 6
        lappend schedule_jobs $job
    }
}

# SECOND PASS
# Every cell added later loads the tree above the earlier ones, so each choice
# is made once more against the finished schedule and a fresh mean.
set mean [dict create slow [unscheduled_mean slow] fast [unscheduled_mean fast]]
foreach job $schedule_jobs {
    choose_node {*}[lrange $job 0 5] [domain_offsets {*}[lrange $job 6 7]] 3
}
foreach cluster $sram_roots {
    lassign $cluster root spine pins
    lassign [size_spine $root $spine $pins $sram_plan 1] error sizing root_cell ranges
    puts [format "sram_clock %s, %s and %s: %s" [$root getName] [sizing_text $sizing] $root_cell \
        [describe $ranges $sram_plan]]
}
set schedule_insts [concat [lmap job $schedule_jobs { lindex $job 0 }] [lmap cluster $sram_roots { lindex $cluster 0 }] \
    $sram_spines]
set_dont_touch [get_cells [lmap inst $schedule_insts { $inst getName }]]
estimate_parasitics -placement
report_schedule $out/schedule_built.txt

# LEGAL PLACEMENT OF THE TREE
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup

# POWER RECOVERY
if {$recover_power_percent > 0} {
    repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
}

# Hold is repaired with 0.1 ns in hand, which the paths into the SRAM inputs
# need at the fast corner.
repair_timing -hold -hold_margin 0.1

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect

# SAVE
write_db $out/$design.odb
write_def $out/$design.def

# REPORTS
estimate_parasitics -placement
set schedule_misses [report_schedule $out/schedule.txt]
write_paths $out
write_summary $out/summary.txt [list \
    [format "%-28s %d" "schedule cells" [llength $schedule_insts]] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
