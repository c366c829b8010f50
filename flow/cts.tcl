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
set_dont_touch [get_cells {u_clock_reset.u_core_clock_mux.u_cell u_clock_reset.u_apb_clock_mux.u_cell}]
set_cts_config -sink_clustering_size 8
clock_tree_synthesis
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
            if {[regexp {^(sram_clock_root|loop_capture_delay)} [$inst getName]]} continue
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

set core_offsets [domain_offsets $core_root 0]

# SRAM_CLOCK GROUP
# Each bank of SRAMs (slots, directory, parity) gets a balanced subtree of
# its own under one root buffer at the centre of its clock pins, and that
# buffer is hung on an earlier node of the core tree. With each pin hung on a
# node directly, the long wires to the parity bank gave -0.27 ns at slow but
# only -0.08 ns at fast. One subtree for all 13 pins spanned the die, and its
# routed wires spread the pins over 0.11 ns at slow.
set sram_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set banks [dict create]
foreach iterm $sram_iterms {
    dict lappend banks [lindex [split [[$iterm getInst] getName] .] 0] $iterm
}
set schedule_jobs {}
dict for {bank iterms} $banks {
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set bank_x 0.0
    set bank_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set bank_x [expr {$bank_x + $x / double($dbu) / [llength $iterms]}]
        set bank_y [expr {$bank_y + $y / double($dbu) / [llength $iterms]}]
    }
    set bank_node [nearest_node $core_offsets [expr {round($bank_x * $dbu)}] [expr {round($bank_y * $dbu)}]]
    foreach iterm $iterms { $iterm connect $bank_node }
    set root [odb_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -buffer_name sram_clock_root -net_name sram_clock -location [list $bank_x $bank_y]]]
    if {[llength $iterms] > 1} {
        clock_tree_synthesis -clk_nets [[[lindex $iterms 0] getNet] getName]
    }
    estimate_parasitics -placement
    set job [list $root $pins $sram_cells [dict get $schedule_plan sram_clock] sram_clock 0 $core_root 1]
    choose_node {*}[lrange $job 0 5] [domain_offsets $core_root 1] 16
    lappend schedule_jobs $job
}

# LOOP_CAPTURE GROUP
# The loop_capture registers of each leaf net get delay cells of their own,
# at most three neighbouring registers to a cell. A delay cell driving four
# or six registers across a leaf gave over 0.2 ns of clock slew at typical,
# against the limit of 0.15 ns. Each cell hangs on a node of the leaf's own
# domain within 200 um, so that gating is kept and no long wire loads another
# leaf.
set loop_reach 200
set loop_group_size 3
set loop_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd2_1}
set leaves [dict create]
foreach pin [loop_capture_pins] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {leaf leaf_pins} $leaves {
    set leaf_net [$block findNet $leaf]
    set leaf_pins [lmap item [lsort -integer -index 0 [lmap pin $leaf_pins {
        lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
        list [expr {$x + $y}] $pin
    }]] { lindex $item 1 }]
    for {set first 0} {$first < [llength $leaf_pins]} {incr first $loop_group_size} {
        set pins [lrange $leaf_pins $first [expr {$first + $loop_group_size - 1}]]
        set delay [odb_inst [insert_buffer -buffer_cell [lindex $loop_cells 0] -load_pins $pins \
            -buffer_name loop_capture_delay -net_name loop_capture_clock]]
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
set schedule_insts [lmap job $schedule_jobs { lindex $job 0 }]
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
