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

# GUIDE
# The patched RTL's netlist must add exactly the one register that this
# change builds, and keep every register of the released netlist.
proc kept_registers {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        if {[lindex $fields 1] eq "kept"} { lappend names [lindex $fields 0] }
    }
    close $handle
    lsort $names
}
set base_registers [kept_registers $::env(BASE_REGISTERS)]
set guide_registers [kept_registers $::env(GUIDE_REGISTERS)]
set added {}
foreach name $guide_registers { if {$name ni $base_registers} { lappend added $name } }
set dropped {}
foreach name $base_registers { if {$name ni $guide_registers} { lappend dropped $name } }
set new_register u_registers.hit_disable_q
if {$added ne [list $new_register] || $dropped ne {}} {
    error "the guide netlist adds {$added} and drops {$dropped}, where this change adds $new_register alone"
}

# QUERIES
# Registers are found by their RTL names, which the placed cells keep ahead
# of a suffix of synthesis (u_registers.access_q[0]$_DFFE_PP0P_).
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} { dict set registers $name $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the layout" }
    dict get $::registers $name
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc q {name} { [pin [register $name] Q] getNet }

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location $iterm] }
    }
    error "[$net getName] has no driver"
}

proc microns {value} { expr {$value / double($::dbu)} }

# PATCH
# The new logic as gates of the spare mix. Inputs are nets of the layout or
# @name for the output of another gate of the patch. Existing pins that move
# onto a gate's output are listed apart, with the net they leave, which then
# feeds the gate in their place.
set gates [dict create]
proc gate {name kind inputs} { dict set ::gates $name [list $kind $inputs] }

set address u_apb_bridge.reg_address_q
set request [q u_apb_bridge.reg_request_q]
set write [q u_apb_bridge.reg_write_q]

# CONTROL at 0x01C: address bits 11 to 5 low, 4 to 2 high
gate upper_a nor [list [q $address\[11\]] [q $address\[10\]]]
gate upper_b nor [list [q $address\[9\]] [q $address\[8\]]]
gate upper_c nor [list [q $address\[7\]] [q $address\[6\]]]
gate bit4_low inv [list [q $address\[4\]]]
gate middle nor [list [q $address\[5\]] @bit4_low]
gate upper_n nand {@upper_a @upper_b}
gate middle_n nand {@upper_c @middle}
gate above nor {@upper_n @middle_n}
gate lower_n nand [list [q $address\[3\]] [q $address\[2\]]]
gate lower inv {@lower_n}
gate control_n nand {@above @lower}
gate control inv {@control_n}

# WRITE
gate write_n nand [list $request $write]
gate control_write nor {@control_n @write_n}
gate next mux [list @q [q u_apb_bridge.reg_write_data_q\[0\]] @control_write]
gate q flop {@next}

# READ
# With the access sequence idle, a read of 0x01C gives bit 0 of the read data
# the register's value. The released logic reads 0 there, so a mux on the data
# register's input serves.
set read_register [register u_registers.read_data_q\[0\]]
set read_input [pin $read_register D]
gate idle nor [list [q u_registers.access_q\[0\]] [q u_registers.access_q\[1\]]]
gate write_low inv [list $write]
gate read_n nand [list $request @write_low]
gate idle_control_n nand {@idle @control}
gate read_select nor {@idle_control_n @read_n}
gate read_bit mux [list [$read_input getNet] @q @read_select]
set moved_pins [list [list $read_input read_bit]]

# LOOKUP
# Each owner-match register loads through an AO21 whose B1 term is the
# advance with the slot's owner match. The mux passes that term, or keep,
# which is low whenever its select is, because the clusters have no tie-high.
gate rewrite_low inv [list [q u_lookup.stage1_rewrite_q]]
gate keep nand {@q @rewrite_low}
gate masked inv {@keep}
foreach slot {0 1 2 3} {
    set owner [register u_lookup.stage2_owner_match_q\[$slot\]]
    set owner_q [[pin $owner Q] getNet]
    set loader [[[pin $owner D] getNet] getFirstOutput]
    set loader_inst [$loader getInst]
    if {[[$loader_inst getMaster] getName] ne "sg13g2_a21o_1" || ([[pin $loader_inst A1] getNet] ne $owner_q &&
                                                                  [[pin $loader_inst A2] getNet] ne $owner_q)} {
        error "[$owner getName] does not load through an AO21 that holds its own output"
    }
    set term [pin $loader_inst B1]
    gate owner_load_$slot mux [list [$term getNet] @keep @masked]
    lappend moved_pins [list $term owner_load_$slot]
}

# SPARES
# Free spares by kind. A spare is free while every input is on a tie net of
# its own cluster and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([a-z]+)\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} continue
    set open 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_low* [$net getName]])} { set open 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
    }
    if {$open} { dict lappend free $kind $inst }
}

# What each gate connects: the drivers of its inputs from the layout
# (sources), the gates that read its output (readers), and the existing pins
# that move onto its output (fixed loads).
set sources [dict create]
set readers [dict create]
set links [dict create]
dict for {name spec} $gates {
    lassign $spec kind inputs
    foreach input $inputs {
        if {[string index $input 0] eq "@"} {
            dict lappend readers [string range $input 1 end] $name
            dict lappend links $name [string range $input 1 end]
            dict lappend links [string range $input 1 end] $name
        } else {
            dict lappend sources $name [driver_location $input]
        }
    }
}
set fixed_loads [dict create]
foreach moved $moved_pins {
    lassign $moved iterm name
    dict lappend fixed_loads $name [location $iterm]
}

# Each gate is aimed at the centre of the pins that it connects. A gate that
# connects only other gates of the patch follows theirs, so the aims settle
# over a few rounds before the spares are chosen.
set fixed $sources
dict for {name points} $fixed_loads {
    foreach point $points { dict lappend fixed $name $point }
}
set aim [dict create]
dict for {name spec} $gates {
    set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
    dict set aim $name [expr {[llength $points] ? [lindex $points 0] : [list 0 0]}]
}
for {set round 0} {$round < 50} {incr round} {
    set next_aim [dict create]
    dict for {name spec} $gates {
        set points [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
        if {[dict exists $links $name]} {
            foreach other [dict get $links $name] { lappend points [dict get $aim $other] }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set next_aim $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set aim $next_aim
}

set claimed [dict create]

# CLOCK AND RESET OF THE FLOP
# The clock comes from a leaf of the core tree that no clock gate or schedule
# cell feeds, within reach of the flop and with at most six sinks, so that the
# new sink keeps it under the fanout limit. The root is the net that the core
# clock mux drives. The leaf's sinks should see the edge near the mean of the
# unscheduled flops at slow, or the new sink adds skew: the nearest leaf of the
# first layout had one sink, 0.34 ns ahead of the mean, and raised the skew
# from 0.29 to 0.49 ns. So the free flops are tried from the nearest to the
# flop's aim outwards, and the first whose best leaf lies within 30 ps of the
# mean is taken.
set reach [expr {$spare_reach * $dbu}]
set core_root [[pin [$block findInst u_clock_reset.u_core_clock_mux.u_cell] X] getNet]
set leaf_tolerance 0.030

proc on_core_tree {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq $::core_root} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]]} { return 0 }
        set net [[pin $inst A] getNet]
    }
    return 0
}

set unscheduled [unscheduled_mean slow]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    if {[llength $sinks] > 6 || ![on_core_tree $net]} continue
    set arrivals [dict values [clock_arrivals $sinks slow]]
    if {![llength $arrivals]} continue
    lappend leaves [list $net [driver_location $net] [expr {abs([mean_of $arrivals] - $unscheduled)}]]
}

lassign [dict get $aim q] aim_x aim_y
set flops [lsort -real -index 1 [lmap inst [dict get $free flop] {
    lassign [$inst getLocation] x y
    list $inst [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
}]]
set flop ""
foreach candidate $flops {
    lassign $candidate inst distance
    lassign [$inst getLocation] flop_x flop_y
    set best ""
    foreach entry $leaves {
        lassign $entry net location error
        lassign $location x y
        if {abs($x - $flop_x) + abs($y - $flop_y) > $reach} continue
        if {$best eq "" || $error < [lindex $best 2]} { set best $entry }
    }
    if {$best ne "" && [lindex $best 2] <= $leaf_tolerance} {
        set flop $inst
        lassign $best leaf leaf_location leaf_error
        break
    }
}
if {$flop eq ""} { error "no free flop with a leaf of the core tree within reach and $leaf_tolerance ns of the mean" }
dict set claimed q $flop
dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $flop]
lassign $leaf_location x y
puts [format "claim: %-16s %-5s %-18s %6.1f um from its aim" q flop [$flop getName] [microns $distance]]
puts [format "clock: %s, %d sinks %.3f ns from the unscheduled mean at slow, driver %.1f um from the flop" \
    [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}] $leaf_error \
    [microns [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]]

# The gates in the order written, each on the free spare of its kind nearest
# to its aim. The flop was chosen with its clock above.
set order [lsearch -all -inline -not -exact [dict keys $gates] q]
foreach name $order {
    lassign [dict get $gates $name] kind
    lassign [dict get $aim $name] x y
    set best ""
    set best_distance Inf
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free $kind spare left for $name" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set claimed $name $best
}

# The nearest spare to each aim leaves some nets running back and forth
# between clusters, since a cluster holds one gate of a kind: on the first
# layout the decode reached the read data register through hops of 240 to
# 430 um. So each gate then moves to any free spare of its kind, or swaps with
# a gate of its kind, while that shortens the patch's wires: the half
# perimeter of each new net, and the distance from each existing driver to
# the gate that it feeds. The flop stays where its clock put it.
proc patch_length {places} {
    set total 0
    dict for {name place} $places {
        lassign $place x y
        set xs [list $x]
        set ys [list $y]
        if {[dict exists $::readers $name]} {
            foreach reader [dict get $::readers $name] {
                lassign [dict get $places $reader] reader_x reader_y
                lappend xs $reader_x
                lappend ys $reader_y
            }
        }
        if {[dict exists $::fixed_loads $name]} {
            foreach point [dict get $::fixed_loads $name] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[dict exists $::sources $name]} {
            foreach point [dict get $::sources $name] {
                set total [expr {$total + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            }
        }
    }
    return $total
}

set places [dict create]
dict for {name inst} $claimed { dict set places $name [$inst getLocation] }
set length [patch_length $places]
set greedy_length $length
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    foreach name $order {
        set kind [lindex [dict get $gates $name] 0]
        set current [dict get $claimed $name]
        set options [dict get $free $kind]
        foreach other $order {
            if {$other ne $name && [lindex [dict get $gates $other] 0] eq $kind} { lappend options [dict get $claimed $other] }
        }
        set best ""
        set best_length $length
        foreach option $options {
            set trial $places
            dict set trial $name [$option getLocation]
            dict for {other inst} $claimed {
                if {$inst eq $option} { dict set trial $other [$current getLocation] }
            }
            set trial_length [patch_length $trial]
            if {$trial_length < $best_length - $dbu} {
                set best $option
                set best_length $trial_length
            }
        }
        if {$best eq ""} continue
        set owner ""
        dict for {other inst} $claimed { if {$inst eq $best} { set owner $other } }
        if {$owner ne ""} {
            dict set claimed $owner $current
            dict set places $owner [$current getLocation]
        } else {
            dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
            dict lappend free $kind $current
        }
        dict set claimed $name $best
        dict set places $name [$best getLocation]
        set length $best_length
        set improved 1
    }
    if {!$improved} break
}
puts [format "claims: patch wires %.0f um after the nearest choice, %.0f um after %d passes" \
    [microns $greedy_length] [microns $length] $pass]
dict for {name inst} $claimed {
    puts [format "claim: %-16s %-5s %s" $name [lindex [dict get $gates $name] 0] [$inst getName]]
}

# The reset follows the nearest register of the register file, among those
# within reach the one whose reset net has the fewest loads.
set reset ""
set reset_loads Inf
dict for {name inst} $registers {
    if {![string match u_registers.* $name]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $flop_x) + abs($y - $flop_y) > $reach} continue
    set net [[pin $inst RESET_B] getNet]
    set loads [llength [$net getITerms]]
    if {$loads < $reset_loads} {
        set reset $net
        set reset_loads $loads
    }
}
if {$reset eq ""} { error "no register of u_registers within reach of [$flop getName]" }
puts "reset: [$reset getName], $reset_loads pins"

# EDITS
# Every claimed spare leaves its tie net, its output gets a net of its own and
# its inputs join their nets. The wires of every net that gained or lost a pin
# are removed, and the router draws them again.
set pins_of {nand {A B} nor {A B} inv A mux {A0 A1 S} flop D}
set output_of {nand Y nor Y inv Y mux X flop Q}
set touched [dict create]
proc touch {net} { if {$net ne "NULL"} { dict set ::touched $net 1 } }

global_route -start_incremental

# The spare gates and their ties are dont_touch, which bars any edit. The mark
# is lifted for the edits and put back on every spare gate after them.
dict for {name inst} $claimed { $inst setDoNotTouch 0 }

set outputs [dict create]
dict for {name inst} $claimed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    set net_name [expr {$name eq "q" ? $new_register : "hit_disable_$name"}]
    set net [odb::dbNet_create $block $net_name]
    dict set outputs $name $net
    set output_pin [pin $inst [dict get $output_of [lindex [dict get $gates $name] 0]]]
    touch [$output_pin getNet]
    $output_pin connect $net
    touch $net
}
dict for {name inst} $claimed {
    lassign [dict get $gates $name] kind inputs
    foreach pin_name [dict get $pins_of $kind] input $inputs {
        set net [expr {[string index $input 0] eq "@" ? [dict get $outputs [string range $input 1 end]] : $input}]
        [pin $inst $pin_name] connect $net
        touch $net
    }
}
foreach moved $moved_pins {
    lassign $moved iterm name
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $name]
}
[pin $flop CLK] connect $leaf
[pin $flop RESET_B] connect $reset
touch $leaf
touch $reset
dict for {name inst} $claimed {
    if {$name ne "q"} { $inst setDoNotTouch 1 }
}

foreach net [dict keys $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net
        odb::dbNet_destroy $net
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.txt]

# SAVE
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells */sg13g2_fill_*] $out/$design.v

# EXTRACTION
extract $out/$design.spef

# REPORTS
set claims [open $out/claims.txt w]
puts $claims [format "%-16s %-5s %-18s %-8s %9s %9s" gate kind spare cluster x_um y_um]
dict for {name inst} $claimed {
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    puts $claims [format "%-16s %-5s %-18s %-8s %9.1f %9.1f" $name [lindex [dict get $gates $name] 0] [$inst getName] \
        $cluster [microns $x] [microns $y]]
}
close $claims
set rerouted [open $out/rerouted.txt w]
foreach net [lsort [lmap net [dict keys $touched] { $net getName }]] { puts $rerouted $net }
close $rerouted

set drc_markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set schedule_misses [report_schedule $out/schedule.txt]
write_paths $out
write_summary $out/summary.txt [list \
    [format "%-28s %d" "spares claimed" [dict size $claimed]] \
    [format "%-28s %d" "nets routed again" [dict size $touched]] \
    [format "%-28s %s" "flop clock" [$leaf getName]] \
    [format "%-28s %s" "flop reset" [$reset getName]] \
    [format "%-28s %.3f ns" "shift hold WNS (fast)" [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %.3f ns" "shift hold WNS (slow)" [sta::worst_slack -min -scene shift_slow]] \
    [format "%-28s %d" "router DRC markers" $drc_markers] \
    [format "%-28s %d" "antenna violations" $antennas] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
