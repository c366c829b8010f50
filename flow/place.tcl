source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)

# DESIGN
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

# FIRST PLACEMENT
# Only the scan order depends on it.
global_placement -density $place_density

# SRAM CAPTURE REGISTERS
# Each register whose data pin hangs on an SRAM output goes in front of that
# pin, just outside the halo, and holds its place through the timing-driven
# placement, which otherwise buffers the long net and pulls the register
# towards its readers. Legalization spreads them along the channel. They are
# placed ahead of the scan stitch, so that the scan order follows them.
proc place_in_front {inst macro x y halo} {
    set box [$macro getBBox]
    set master [$inst getMaster]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set row_y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
        set row_y [expr {[$box yMax] + $halo}]
    }
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] $row_y
    $inst setPlacementStatus FIRM
}

if {$capture_beside_macros} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set capture_registers {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach pin [$macro getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {$inst eq $macro || ![$sink isInputSignal] || ![[$inst getMaster] isSequential]} continue
                place_in_front $inst $macro $pin_x $pin_y $halo
                lappend capture_registers $inst
            }
        }
    }
    foreach {pattern macro_name} $capture_near_macros {
        set macro [$block findInst $macro_name]
        set pin_xs {}
        set pin_ys {}
        foreach pin [$macro getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            lappend pin_xs $pin_x
            lappend pin_ys $pin_y
        }
        set pin_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
        set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
        foreach cell [get_cells $pattern] {
            set inst [$block findInst [get_full_name $cell]]
            if {![[$inst getMaster] isSequential]} continue
            place_in_front $inst $macro $pin_x $pin_y $halo
            lappend capture_registers $inst
        }
    }
    puts "capture registers beside SRAM outputs: [llength $capture_registers]"

    # Input registers named here stand at their port's pin, where the placer
    # would otherwise pull them towards a copy that feeds wide logic.
    set core [$block getCoreArea]
    set port_registers 0
    foreach pattern $capture_near_ports {
        foreach cell [get_cells $pattern] {
            set inst [$block findInst [get_full_name $cell]]
            set ports [[[$inst findITerm D] getNet] getBTerms]
            if {[llength $ports] != 1} { error "[$inst getName]: its data pin is not on one port" }
            set pin [[lindex $ports 0] getBBox]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend capture_registers $inst
            incr port_registers
        }
    }
    puts "input registers at their ports: $port_registers"
}

# SCAN CHAINS
# The constraints are read again once the lockup latches exist, because
# their exceptions name them.
source $::env(FLOW_DIR)/scan_stitch.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# Every tied macro pin gets a tie cell of its own beside it, in place of one
# tie cell with a buffer tree.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -skip_initial_place
foreach inst [expr {$capture_beside_macros ? $capture_registers : {}}] {
    $inst setPlacementStatus PLACED
}

# SPARE CELLS
# They come after the scan stitch and the tie repair, so that neither takes
# them in. The clusters follow the logic. Every bin of the density map with
# enough logic gets one, and the rest go by each bin's share of the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($spare_bin * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Logic by bin
set keepouts {}
set bin_cells [dict create]
set bin_area [dict create]
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    set area [master_area $master]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($y - [$core yMin]) / $bin}] [expr {($x - [$core xMin]) / $bin}]]
    dict lappend bin_cells $key [list $x $y $area]
    dict set bin_area $key [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] + $area : $area}]
    set logic_area [expr {$logic_area + $area}]
}

# Cluster size
set spare_tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set cluster_area 0.0
set cluster_width 0
set cluster_inputs 0
foreach {kind name count} $spare_mix {
    set master [[ord::get_db] findMaster $name]
    set cluster_area [expr {$cluster_area + $count * [master_area $master]}]
    incr cluster_width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr cluster_inputs $count }
    }
}
set cluster_ties [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_area [expr {$cluster_area + $cluster_ties * [master_area $spare_tie_master]}]
incr cluster_width [expr {$cluster_ties * [$spare_tie_master getWidth]}]

# Clusters per bin
set cluster_count [expr {max(1, round($spare_share * $logic_area / $cluster_area))}]
set allocation [dict create]
set remainders {}
set left $cluster_count
dict for {key area} $bin_area {
    set quota [expr {$cluster_count * $area / $logic_area}]
    set clusters [expr {int($quota)}]
    if {$clusters == 0 && $area >= $spare_bin_floor} { set clusters 1 }
    dict set allocation $key $clusters
    lappend remainders [list $key [expr {$quota - $clusters}]]
    incr left -$clusters
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$left <= 0} break
    dict incr allocation [lindex $entry 0]
    incr left -1
}

# A bin with several clusters is cut into parts of equal logic area, across
# its longer side, and each cluster stands at the centre of its part.
proc spare_sites {cells count} {
    if {$count == 1} {
        set sum_x 0.0
        set sum_y 0.0
        set sum_area 0.0
        foreach cell $cells {
            lassign $cell x y area
            set sum_x [expr {$sum_x + $x * $area}]
            set sum_y [expr {$sum_y + $y * $area}]
            set sum_area [expr {$sum_area + $area}]
        }
        return [list [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}]]]
    }
    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lmap cell $cells { lindex $cell 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cells [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $cells]
    set first [expr {$count / 2}]
    set total 0.0
    foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }
    set running 0.0
    set cut 0
    while {$running < $total * $first / $count} {
        set running [expr {$running + [lindex $cells $cut 2]}]
        incr cut
    }
    concat [spare_sites [lrange $cells 0 [expr {$cut - 1}]] $first] \
        [spare_sites [lrange $cells $cut end] [expr {$count - $first}]]
}

# A site inside a macro's halo moves to the nearest side of the halo that
# lies in the core, with room for half a cluster across and a row up. Where
# two halos touch, a side already tried is passed over, or the site would
# move back and forth between them.
proc clear_of_macros {x y {visited {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set room_x [expr {$::cluster_width / 2 + 4 * $dbu}]
    set room_y [expr {4 * $dbu}]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x <= $x0 - $room_x || $x >= $x1 + $room_x || $y <= $y0 - $room_y || $y >= $y1} continue
        set moves [list \
            [list [expr {$x - $x0 + $room_x}] [expr {$x0 - $room_x}] $y] \
            [list [expr {$x1 + $room_x - $x}] [expr {$x1 + $room_x}] $y] \
            [list [expr {$y - $y0 + $room_y}] $x [expr {$y0 - $room_y}]] \
            [list [expr {$y1 - $y}] $x $y1]]
        foreach move [lsort -integer -index 0 $moves] {
            lassign $move distance new_x new_y
            if {[list $new_x $new_y] in $visited} continue
            if {$new_x - $room_x >= [$::core xMin] && $new_x + $room_x <= [$::core xMax] &&
                $new_y >= [$::core yMin] && $new_y + $room_y <= [$::core yMax]} {
                return [clear_of_macros $new_x $new_y [linsert $visited end [list $x $y]]]
            }
        }
    }
    list $x $y
}

# Every input of a cluster is tied low, at most the fanout limit to a tie cell.
proc add_spare_cluster {cluster x y} {
    set block [ord::get_db_block]
    set cells {}
    foreach {kind name count} $::spare_mix {
        set master [[ord::get_db] findMaster $name]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master spare_${cluster}_$kind$index]
        }
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block $::spare_tie_master spare_${cluster}_tie$index]
        set net [odb::dbNet_create $block spare_${cluster}_low$index]
        [$tie findITerm [lindex $::tie_low 1]] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend ties $tie
    }
    set x [expr {$x - $::cluster_width / 2}]
    foreach inst [concat $ties $cells] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    return [concat $ties $cells]
}

set sites {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $allocation]]] {
    set clusters [dict get $allocation $key]
    if {$clusters == 0} continue
    foreach site [spare_sites [dict get $bin_cells $key] $clusters] {
        lappend sites [clear_of_macros {*}$site]
    }
}

# Reach
# A unit whose few cells sit in a bin with little logic gets no cluster from
# the area rule, so a level may add one at each unit cell that no site
# reaches, the farthest first, short of the reach by the margin that
# legalization may take.
if {$spare_reach_clusters} {
    set limit [expr {($spare_reach - $spare_reach_margin) * $dbu}]
    set ties [list [lindex $tie_low 0] [lindex $tie_high 0]]
    set unit_sites {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $ties} continue
        if {![regexp {^u_[^.]+\.} [$inst getName]]} continue
        set box [$inst getBBox]
        lappend unit_sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$inst getName]]
    }
    for {set added 0} {$added <= 10} {incr added} {
        set farthest 0
        foreach cell $unit_sites {
            lassign $cell x y
            set best Inf
            foreach site $sites {
                set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
                if {$distance < $best} { set best $distance }
            }
            if {$best > $farthest} {
                set farthest $best
                set farthest_cell $cell
            }
        }
        if {$farthest <= $limit} break
        if {$added == 10} { error "spares: [lindex $farthest_cell 2] is still [expr {$farthest / $dbu}] um from a cluster" }
        lappend sites [clear_of_macros {*}[lrange $farthest_cell 0 1]]
        puts [format "spares: a cluster for %s, %.1f um from the nearest" [lindex $farthest_cell 2] [expr {$farthest / $dbu}]]
    }
}

set spares {}
set cluster_index 0
foreach site $sites {
    lappend spares {*}[add_spare_cluster [format c%02d $cluster_index] {*}$site]
    incr cluster_index
}

# The flops stay free of dont_touch, which would stop the clock tree builder.
# Their inputs are tied, so no repair or tree step reaches them.
set_dont_touch [get_cells [lmap inst $spares {
    if {[[$inst getMaster] isSequential]} continue
    $inst getName
}]]
puts [format "spares: %d clusters of %.1f um2, %d cells, %.2f %% of %.0f um2 of logic" $cluster_index \
    $cluster_area [llength $spares] [expr {100.0 * $cluster_index * $cluster_area / $logic_area}] $logic_area]

# PORTS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The port buffers stay beside their pins. The setup repair replaced the
# buffer of scan_in[6] by a buf_1 760 um inside, which left 0.184 pF of wire
# on the port, a load for the chip and a lump in the block's Liberty view.
set port_buffers [get_cells -quiet {input* output*}]

# A level may also buffer, at its pin, an input whose one load stands farther
# away than a set reach. The timing-driven placement can leave a buffer of its
# own on a port, a millimetre inside, which buffer_ports then passes over.
if {$port_buffer_reach > 0} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set reach [expr {$port_buffer_reach * [$block getDbUnitsPerMicron]}]
    set index 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
        set loads [[$port getNet] getITerms]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        set pin [$port getBBox]
        set distance [expr {abs([lindex [$load getLocation] 0] - [$pin xMin]) + abs([lindex [$load getLocation] 1] - [$pin yMin])}]
        if {[string match input* [$load getName]]} continue
        if {$distance <= $reach} {
            # A level may also keep there a buffer of the placement's own that
            # already stands within the reach: the setup repair is free to move
            # it, and took one of release 2.3 831 um inside.
            if {$port_buffer_keep} {
                set cell [get_cells [$load getName]]
                if {[[get_lib_cells -of_objects $cell] is_buffer]} {
                    lappend port_buffers $cell
                    puts [format "input %s keeps its buffer %s %.0f um from its pin" [$port getName] \
                        [$load getName] [expr {$distance / [$block getDbUnitsPerMicron]}]]
                }
            }
            continue
        }
        set buffer [insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell $port_buffer_cell \
            -buffer_name port_input$index -net_name port_input${index}_net]
        set inst [$block findInst [get_full_name $buffer]]
        set master [$inst getMaster]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend port_buffers $buffer
        puts [format "input %s buffered at its pin, its load %s stood %.0f um away" [$port getName] [$load getName] \
            [expr {$distance / [$block getDbUnitsPerMicron]}]]
        incr index
    }
}
set_dont_touch $port_buffers
repair_design

# SETUP REPAIR
# Placement leaves small drivers on some long wires, which synthesis could
# not foresee. They are sized and buffered before the clock tree is built.
repair_timing -setup

# LEGAL PLACEMENT
# The repair puts new cells where their pins pull them, some of them over a
# macro, and legalization then moved such cells up to 226 um (a placed WNS of
# -2.339 ns from +0.414 ns at the repair). A second repair on the legal
# placement mends those paths, and its own cells move at most a row.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# SAVE
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out/paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]

# CONGESTION
# A global route of the placement estimates the congestion. Its result is
# not saved.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set overflow 0
set overflow_edges 0
set congestion [open $out/congestion.rpt]
foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr overflow_edges
    }
}
close $congestion
with_output_to_variable wire_report { report_wire_length -summary -global_route }
set wire_length 0.0
foreach {line length} [regexp -all -inline {Metal[0-9]+\s+([0-9.]+)um} $wire_report] {
    set wire_length [expr {$wire_length + $length}]
}

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $out/summary.txt w]
puts $summary [format "cells                   %d" $cell_count]
puts $summary [format "cell area               %.1f um2" $cell_area]
puts $summary [format "macro area              %.1f um2" $macro_area]
puts $summary [format "utilization             %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS (slow)        %.3f ns" $setup_wns]
puts $summary [format "setup TNS (slow)        %.3f ns" $setup_tns]
puts $summary [format "route overflow          %d tracks on %d gcell edges" $overflow $overflow_edges]
puts $summary [format "global route wire       %.0f um" $wire_length]
puts $summary [format "spare cells             %d in %d clusters, %.1f um2, %.2f %% of cell area" $spare_count \
    $cluster_index $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts $summary [format "scan chains             %s flops, %d lockup latches" [join $lengths /] $lockup_count]
close $summary
