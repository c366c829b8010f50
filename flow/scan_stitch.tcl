set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# SCAN FLOPS BY CLOCK
# Each flop is grouped by the clock that reaches its clock pin under the
# functional constraints, which tells the core tree from the pclk tree.
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    set clocks [lsort [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]]
    dict lappend groups $clocks $inst
}

# ORDER BY LOCATION
# Flops are walked down and up vertical strips across the core. Cutting that
# walk into equal parts gives chains that each cover two neighbouring strips,
# so every chain starts and ends near the north edge where the scan ports are.
set core [$block getCoreArea]
set strip_count [expr {2 * $scan_chain_count}]
set strip_width [expr {double([$core dx]) / $strip_count}]

proc walk_strips {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {min($::strip_count - 1, int(($x - [$::core xMin]) / $::strip_width))}]
        set height [expr {$strip % 2 == 0 ? -$y : $y}]
        lappend keyed [list $strip $height $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A synchronizer's first stage may feed nothing but its second stage, so in
# the walk it stands right before that flop. No chain then ends on it either.
proc second_stage {first} {
    foreach term [[[$first findITerm Q] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "D"} { return [$term getInst] }
    }
    error "[$first getName] drives no second stage"
}

proc pair_synchronizers {walk} {
    set first_stages {}
    set others {}
    foreach inst $walk {
        if {[string match *stage1_q* [$inst getName]]} {
            lappend first_stages $inst
        } else {
            lappend others $inst
        }
    }
    foreach first $first_stages {
        set index [lsearch -exact $others [second_stage $first]]
        if {$index < 0} { error "second stage of [$first getName] is not in the same clock group" }
        set others [linsert $others $index $first]
    }
    return $others
}

# The scan ports are timed on clk_core, so every chain must begin and end in
# the core tree. Flops of the other clocks go together into the middle of the
# first chain, between two lockup latches.
set sizes [lsort -integer -decreasing -index 0 [lmap clocks [dict keys $groups] {
    list [llength [dict get $groups $clocks]] $clocks
}]]
set main_walk [pair_synchronizers [walk_strips [dict get $groups [lindex $sizes 0 1]]]]
set other_walk {}
foreach size_and_clocks [lrange $sizes 1 end] {
    lappend other_walk {*}[pair_synchronizers [walk_strips [dict get $groups [lindex $size_and_clocks 1]]]]
}
set flop_count [expr {[llength $main_walk] + [llength $other_walk]}]
set first_length [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]
set split [expr {max(1, ($first_length - [llength $other_walk]) / 2)}]
if {[string match *stage1_q* [[lindex $main_walk [expr {$split - 1}]] getName]]} { incr split }
set walk [concat [lrange $main_walk 0 [expr {$split - 1}]] $other_walk [lrange $main_walk $split end]]

# BALANCED CHAINS
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count ? 1 : 0)}]
    lappend chains [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length
}

# Where a cut falls inside a synchronizer pair, the flop before the pair moves
# to the next chain and the second stage comes back, so lengths stay equal.
for {set chain 0} {$chain < $scan_chain_count - 1} {incr chain} {
    set this [lindex $chains $chain]
    set next [lindex $chains [expr {$chain + 1}]]
    if {![string match *stage1_q* [[lindex $this end] getName]]} { continue }
    set before [lindex $this end-1]
    if {[string match *stage2_q* [$before getName]] || [string match *stage1_q* [$before getName]]} {
        error "cannot move a synchronizer pair off the end of scan chain $chain"
    }
    lset chains $chain [concat [lrange $this 0 end-2] [list [lindex $this end] [lindex $next 0]]]
    lset chains [expr {$chain + 1}] [concat [list $before] [lrange $next 1 end]]
}

# STITCH
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $term connect $net
    }
    return $net
}

proc clock_names {inst} {
    lsort [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
}

set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockup_count 0
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tclock"

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set previous_inst ""
    set position 0
    foreach inst [lindex $chains $chain] {
        # A lockup latch, open while the launching clock is low, holds the
        # data for half a cycle where the chain passes to the other tree.
        if {$previous_inst ne "" && [clock_names $previous_inst] ne [clock_names $inst]} {
            set name scan_lockup_$lockup_count
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set reset [odb::dbNet_create $block ${name}_reset_n]
            set held [odb::dbNet_create $block ${name}_q]
            [$tie findITerm [lindex $tie_high 1]] connect $reset
            [$latch findITerm RESET_B] connect $reset
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $held
            lassign [$previous_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $held
            incr lockup_count
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        set previous_inst $inst
        puts $report "$chain\t$position\t[$inst getName]\t[clock_names $inst]"
        incr position
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
    }
}
close $report

set lengths [lmap chain $chains { llength $chain }]
puts "scan: $flop_count flops in chains of [join $lengths {, }], $lockup_count lockup latches"
