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
# Registers are grouped by distance within their clock domain, each group
# within 100 um of its first register, and the cell stands at the group's
# centre. Groups taken three at a time along a leaf in order of x + y joined
# p_sum and q_sum registers 200 um apart; the long wires then held the cell
# to a fast buffer for slew, which left its sinks 3 ps inside the plan's
# window at fast. Groups within 50 um of a leaf left single registers, whose
# lightly loaded delay cells fell 20 ps short of the window at fast.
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
