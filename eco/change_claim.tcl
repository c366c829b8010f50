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

# CLOCK AND RESET OF THE FLOPS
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

set flop_gates [dict keys $flop_registers]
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

set flop_clocks [dict create]
foreach flop_gate $flop_gates {
    lassign [dict get $aim $flop_gate] aim_x aim_y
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
    dict set claimed $flop_gate $flop
    dict set flop_clocks $flop_gate $leaf
    dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $flop]
    lassign $leaf_location x y
    puts [format "claim: %-16s %-5s %-18s %6.1f um from its aim" $flop_gate flop [$flop getName] [microns $distance]]
    puts [format "clock: %s, %d sinks %.3f ns from the unscheduled mean at slow, driver %.1f um from the flop" \
        [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}] $leaf_error \
        [microns [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]]
}

# The gates in the order written, each on the free spare of its kind nearest
# to its aim. The flops were chosen with their clocks above.
set order [lmap name [dict keys $gates] { if {$name in $flop_gates} continue; set name }]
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
# the gate that it feeds. The flops stay where their clocks put them.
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

# Each flop takes the reset of a register of reset_registers, among those
# within reach the one whose reset net has the fewest loads.
set flop_resets [dict create]
foreach flop_gate $flop_gates {
    set flop [dict get $claimed $flop_gate]
    lassign [$flop getLocation] flop_x flop_y
    set reset ""
    set reset_loads Inf
    dict for {name inst} $registers {
        if {![string match $reset_registers $name]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $flop_x) + abs($y - $flop_y) > $reach} continue
        set net [[pin $inst RESET_B] getNet]
        set loads [llength [$net getITerms]]
        if {$loads < $reset_loads} {
            set reset $net
            set reset_loads $loads
        }
    }
    if {$reset eq ""} { error "no register of $reset_registers within reach of [$flop getName]" }
    puts "reset: [$reset getName], $reset_loads pins"
    dict set flop_resets $flop_gate $reset
}
