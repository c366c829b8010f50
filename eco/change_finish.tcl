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
    set net_name [expr {[dict exists $flop_registers $name] ? [dict get $flop_registers $name] : "${net_prefix}_$name"}]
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
foreach flop_gate $flop_gates {
    set flop [dict get $claimed $flop_gate]
    [pin $flop CLK] connect [dict get $flop_clocks $flop_gate]
    [pin $flop RESET_B] connect [dict get $flop_resets $flop_gate]
    touch [dict get $flop_clocks $flop_gate]
    touch [dict get $flop_resets $flop_gate]
}
dict for {name inst} $claimed {
    if {![dict exists $flop_registers $name]} { $inst setDoNotTouch 1 }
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
    {*}[concat {*}[lmap flop_gate $flop_gates {
        list [format "%-28s %s" "clock of $flop_gate" [[dict get $flop_clocks $flop_gate] getName]] \
            [format "%-28s %s" "reset of $flop_gate" [[dict get $flop_resets $flop_gate] getName]]
    }]] \
    [format "%-28s %.3f ns" "shift hold WNS (fast)" [sta::worst_slack -min -scene shift_fast]] \
    [format "%-28s %.3f ns" "shift hold WNS (slow)" [sta::worst_slack -min -scene shift_slow]] \
    [format "%-28s %d" "router DRC markers" $drc_markers] \
    [format "%-28s %d" "antenna violations" $antennas] \
    [format "%-28s %d" "schedule misses" $schedule_misses]]
