# RESULTS
set check_name "floorplan"
source [file join [file dirname [info script]] check_report.tcl]

proc microns {value} { expr {double($value) / $::dbu} }

# INPUTS
# Anything that cannot be read ends the run as a failure, so a missing layout never passes.
foreach name {FLOORPLAN_SETTINGS FLOORPLAN_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict input 0 "$name is not set or names no readable file"
        finish
    }
}
if {[catch {
    source $::env(FLOORPLAN_SETTINGS)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_def $::env(FLOORPLAN_DEF)
} message]} {
    verdict input 0 "cannot read the settings, LEF or DEF: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    verdict input 0 "$::env(FLOORPLAN_DEF) holds no design"
    finish
}
set dbu [$block getDbUnitsPerMicron]
verdict input 1 "[file tail $::env(FLOORPLAN_DEF)], [llength [$block getInsts]] instances"

# SETTINGS
set expected_utilization [planned_utilization settings_utilization]
if {$expected_utilization ne ""} {
    verdict settings_utilization [expr {abs($target_utilization - $expected_utilization) < 1e-6}] \
        "target_utilization $target_utilization (target $expected_utilization)"
}
verdict settings_aspect [expr {abs($aspect_ratio - 1.4) < 1e-6}] "aspect_ratio $aspect_ratio (target 1.4)"
lassign [split $signal_layers -] low_layer high_layer
verdict settings_layers [expr {$high_layer eq "Metal5" && $low_layer in {Metal1 Metal2}}] "signal_layers $signal_layers (Metal1 to Metal5 at most)"
verdict settings_chains [expr {$scan_chain_count == 8}] "scan_chain_count $scan_chain_count (target 8)"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline_aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "core %.1f x %.1f um, width/height %.3f (1.4 +/- 0.02)" $core_width $core_height $aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend unplaced [$inst getName] }
}
verdict placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# The core is sized for target_utilization of the synthesized cells and macros. Scan flops and
# placement repair may add up to 9 points before the clock tree, and a core more than a point
# under the target is oversized.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set lowest [expr {$target_utilization - 0.01}]
set highest [expr {$target_utilization + 0.09}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; allowed %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
    $cell_area $macro_area [expr {100 * $lowest}] [expr {100 * $highest}]]

# MACROS
set core_middle_x [expr {($core_x0 + $core_x1) / 2}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set bank_masters [dict create slot $slot_master parity $parity_master directory $directory_master]
foreach kind {slot parity directory} { set bank($kind) {} }
foreach inst $macros {
    dict for {kind master} $bank_masters {
        if {[[$inst getMaster] getName] eq $master} { lappend bank($kind) $inst }
    }
}
verdict macro_count [expr {[llength $bank(slot)] == 4 && [llength $bank(parity)] == 4 && [llength $bank(directory)] == 1 && [llength $macros] == 9}] \
    "[llength $bank(slot)] slot, [llength $bank(parity)] parity, [llength $bank(directory)] directory, [llength $macros] macros in all"

# The block's two-by-two banks unless the settings name another arrangement
if {![info exists arrangement]} { set arrangement banks }
set arrangement_fault ""
if {$arrangement ni {banks columns}} {
    set arrangement_fault "arrangement $arrangement is neither banks nor columns"
} elseif {$arrangement eq "columns"} {
    foreach name {west_corridor east_corridor slot_band_faces} {
        if {![info exists $name] || ![string is double -strict [set $name]]} {
            set arrangement_fault "the columns need $name in the settings as a number"
            break
        }
    }
    if {$arrangement_fault eq "" && $slot_band_faces ni {0 1}} {
        set arrangement_fault "slot_band_faces $slot_band_faces is neither 0 nor 1"
    }
}

if {$arrangement_fault ne ""} {
    verdict arrangement 0 $arrangement_fault
} elseif {$arrangement eq "banks"} {
    # Two-by-two bank: rows by y, columns by x. Pins lie on the macro's lower edge in R0, so R0 faces
    # south and MX faces north.
    proc bank_shape {kind members} {
        if {[llength $members] != 4} { return [list 0 "$kind bank has [llength $members] macros"] }
        set rows [lsort -integer -unique [lmap inst $members { [$inst getBBox] yMin }]]
        set columns [lsort -integer -unique [lmap inst $members { [$inst getBBox] xMin }]]
        if {[llength $rows] != 2 || [llength $columns] != 2} { return [list 0 "$kind bank is not two by two"] }
        set lower {}
        set upper {}
        foreach inst $members {
            if {[[$inst getBBox] yMin] == [lindex $rows 0]} { lappend lower $inst } else { lappend upper $inst }
        }
        set upper_orients [lsort -unique [lmap inst $upper { $inst getOrient }]]
        set lower_orients [lsort -unique [lmap inst $lower { $inst getOrient }]]
        set channel [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]
        set west [lindex [lsort -integer [lmap inst $members { [$inst getBBox] xMax }]] 0]
        set east [lindex $columns 1]
        return [list 1 $upper_orients $lower_orients $channel $west $east $lower $upper]
    }

    set upper_row(slot) {u_slot0 u_slot1}
    set upper_row(parity) {u_p_high u_q_high}
    foreach kind {slot parity} {
        set shape [bank_shape $kind $bank($kind)]
        if {![lindex $shape 0]} {
            verdict ${kind}_bank 0 [lindex $shape 1]
            continue
        }
        lassign $shape - upper_orients lower_orients channel west east lower upper
        if {$kind eq "slot"} {
            set reach [expr {$core_y1 - [lindex [lsort -integer [lmap inst $upper { [$inst getBBox] yMax }]] 0]}]
            set edge north
        } else {
            set reach [expr {[lindex [lsort -integer -decreasing [lmap inst $lower { [$inst getBBox] yMin }]] 0] - $core_y0}]
            set edge south
        }
        set bank_top($kind) [lindex [lsort -integer [lmap inst $upper { [$inst getBBox] yMax }]] end]
        set bank_bottom($kind) [lindex [lsort -integer [lmap inst $lower { [$inst getBBox] yMin }]] 0]
        set upper_names [lsort [lmap inst $upper { regsub {^.*\.(u_[a-z_0-9]+)\.u_macro$} [$inst getName] {\1} }]]
        set ok [expr {$upper_orients eq "R0" && $lower_orients eq "MX" && $upper_names eq $upper_row($kind)}]
        verdict ${kind}_orientation $ok "upper row $upper_names $upper_orients, lower row $lower_orients (upper row $upper_row($kind) R0 over MX, pins into the channel)"
        verdict ${kind}_edge [expr {$reach >= 0 && $reach <= $halo}] [format "%.1f um from the %s core edge (at most %.1f)" [microns $reach] $edge $macro_halo]
        # Rows snap the channel and the gap by up to a row, so 5% of the setting is allowed.
        verdict ${kind}_channel [expr {abs([microns $channel] - $bank_channel) <= 0.05 * $bank_channel}] [format "channel %.1f um (setting %.1f +/- 5%%)" [microns $channel] $bank_channel]
        set gap [expr {$east - $west}]
        verdict ${kind}_gap [expr {abs([microns $gap] - $column_gap) <= 0.05 * $column_gap}] [format "column gap %.1f um (setting %.1f +/- 5%%)" [microns $gap] $column_gap]

        # The slot bank's gap takes the clock entry at the middle of the north edge. The parity bank
        # stands at the west end, so format egress gets the south-east corner.
        if {$kind eq "slot"} {
            verdict slot_centre [expr {$west < $core_middle_x && $east > $core_middle_x}] [format "gap from %.1f to %.1f um, core middle at %.1f" [microns $west] [microns $east] [microns $core_middle_x]]
        } else {
            set west_edge [lindex [lsort -integer [lmap inst $bank(parity) { [$inst getBBox] xMin }]] 0]
            verdict parity_west [expr {$west_edge - $core_x0 <= $halo}] [format "%.1f um from the west core edge (at most %.1f)" [microns [expr {$west_edge - $core_x0}]] $macro_halo]
        }
    }

    if {[llength $bank(directory)] == 1 && [info exists bank_bottom(slot)] && [info exists bank_top(parity)]} {
        set directory [lindex $bank(directory) 0]
        set box [$directory getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set east_third [expr {$core_x1 - ($core_x1 - $core_x0) / 3}]
        set between [expr {[$box yMax] <= $bank_bottom(slot) - $halo && [$box yMin] >= $bank_top(parity) + $halo}]
        verdict directory_place [expr {$centre_x >= $east_third && $between && [$box yMin] >= $core_middle_y - ([$box yMax] - [$box yMin])}] \
            [format "at x %.1f, y %.1f to %.1f um (east third, middle band under the slot bank)" [microns $centre_x] [microns [$box yMin]] [microns [$box yMax]]]
        verdict directory_orientation [expr {[$directory getOrient] eq "R0"}] "[$directory getOrient] (R0, pins facing south)"
    } else {
        verdict directory_place 0 "the directory or a bank is missing"
    }
} else {
    # Each column lists its macros south to north, two pairs that share a channel.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set column(parity) {u_p_low u_p_high u_q_low u_q_high}
    set column(slot) {u_slot3 u_slot1 u_slot2 u_slot0}
    set orients(parity) {MX R0 MX R0}
    set orients(slot) [expr {$slot_band_faces ? {MX MX R0 R0} : {MX R0 MX R0}}]
    set corridor(parity) $west_corridor
    set corridor(slot) $east_corridor
    set named [dict create]
    foreach inst $macros {
        dict set named [regsub {^.*\.(u_[a-z_0-9]+)\.u_macro$} [$inst getName] {\1}] $inst
    }

    foreach kind {parity slot} {
        set absent {}
        foreach name $column($kind) {
            if {![dict exists $named $name]} { lappend absent $name }
        }
        if {[llength $absent]} {
            verdict ${kind}_column 0 "no macro for [join $absent {, }]"
            continue
        }
        set boxes [lmap name $column($kind) { [dict get $named $name] getBBox }]
        set column_box($kind) $boxes

        # Distance from the core edge
        if {$kind eq "parity"} {
            set edge west
            set offsets [lmap box $boxes { expr {[$box xMin] - $core_x0} }]
        } else {
            set edge east
            set offsets [lmap box $boxes { expr {$core_x1 - [$box xMax]} }]
        }
        set aligned [expr {[llength [lsort -unique $offsets]] == 1 && abs([lindex $offsets 0] - $corridor($kind) * $dbu) <= $site_width}]
        set shown [join [lmap name $column($kind) offset $offsets { format "%s %.1f" $name [microns $offset] }] ", "]
        verdict ${kind}_column $aligned "from the $edge core edge $shown um (${edge}_corridor $corridor($kind), within a site)"

        # Pairs on the south and north edges
        set south_reach [expr {[[lindex $boxes 0] yMin] - $core_y0}]
        set north_reach [expr {$core_y1 - [[lindex $boxes end] yMax]}]
        verdict ${kind}_edges [expr {$south_reach >= 0 && $south_reach <= $halo && $north_reach >= 0 && $north_reach <= $halo}] \
            [format "%s %.1f um from the south core edge, %s %.1f um from the north (at most %.1f)" [lindex $column($kind) 0] \
            [microns $south_reach] [lindex $column($kind) end] [microns $north_reach] $macro_halo]

        # Order and orientation
        set order [lmap index [lsort -integer -indices [lmap box $boxes { $box yMin }]] { lindex $column($kind) $index }]
        set found [lmap name $order { string cat $name " " [[dict get $named $name] getOrient] }]
        set expected [lmap name $column($kind) orient $orients($kind) { string cat $name " " $orient }]
        set rule [expr {$kind eq "slot" ? " with slot_band_faces $slot_band_faces" : ""}]
        verdict ${kind}_orientation [expr {$found eq $expected}] "south to north [join $found {, }] (expected${rule}: [join $expected {, }])"

        # With slot_band_faces the inner slot of each pair faces the east band, so the outer one
        # has the gap to itself. Rows snap each gap by up to a row, so 5% of the setting is allowed.
        set channels {}
        set sized 1
        foreach {low high} {0 1 2 3} {
            set gap [microns [expr {[[lindex $boxes $high] yMin] - [[lindex $boxes $low] yMax]}]]
            lappend channels [format %.1f $gap]
            if {abs($gap - $bank_channel) > 0.05 * $bank_channel} { set sized 0 }
        }
        if {$kind eq "slot" && $slot_band_faces} {
            set use "[lindex $column(slot) 0]'s and [lindex $column(slot) end]'s alone"
        } else {
            set use "each shared by its pair"
        }
        verdict ${kind}_channel $sized "channels [join $channels { and }] um, $use (setting $bank_channel +/- 5%)"
    }

    # The directory stands at the top of the east band, or in its middle when the slots face it.
    if {[llength $bank(directory)] == 1 && [info exists column_box(slot)]} {
        set directory [lindex $bank(directory) 0]
        set box [$directory getBBox]
        lassign $column_box(slot) - south_box north_box -
        set band_bottom [$south_box yMax]
        set band_top [$north_box yMin]
        # Take the east edge that most slots share, so a single stray slot fails slot_column alone.
        set column_east [lindex [lsort -integer [lmap slot $column_box(slot) { $slot xMax }]] 1]
        set inset [expr {$column_east - [$box xMax]}]
        set inside [expr {[$box yMin] > $band_bottom && [$box yMax] < $band_top}]
        if {$slot_band_faces} {
            set miss [expr {([$box yMin] + [$box yMax] - $band_bottom - $band_top) / 2.0}]
            set height_ok [expr {abs($miss) <= $row_height}]
            set where [format "centre %.1f um from the band's middle (within a row)" [microns $miss]]
        } else {
            set under [expr {$band_top - [$box yMax]}]
            set height_ok [expr {$under >= 2 * $halo && $under <= 2 * $halo + $row_height}]
            set where [format "top %.1f um under %s (two halos, within a row)" [microns $under] [lindex $column(slot) 2]]
        }
        verdict directory_place [expr {abs($inset) <= $site_width && $inside && $height_ok}] \
            [format "y %.1f to %.1f um in the east band from %.1f to %.1f, east edge %.1f um inside the slot column's, %s" \
            [microns [$box yMin]] [microns [$box yMax]] [microns $band_bottom] [microns $band_top] [microns $inset] $where]
        verdict directory_orientation [expr {[$directory getOrient] eq "R0"}] "[$directory getOrient] (R0, pins facing south)"
    } else {
        verdict directory_place 0 "the directory or the slot column is missing"
    }

    # Logic column between the halos
    if {[llength $bank(parity)] && [llength $bank(slot)]} {
        set west [tcl::mathfunc::max {*}[lmap inst $bank(parity) { [$inst getBBox] xMax }]]
        set east [tcl::mathfunc::min {*}[lmap inst $bank(slot) { [$inst getBBox] xMin }]]
        set width [expr {$east - $west - 2 * $halo}]
        verdict logic_column [expr {$width >= 4 * $halo}] \
            [format "%.1f um between the halos of the parity and slot columns (at least %.1f)" [microns $width] [expr {4 * $macro_halo}]]
    } else {
        verdict logic_column 0 "the parity or the slot column is missing"
    }
}

# KEEP-OUTS
# A standard cell may not come nearer to a macro than the halo of the settings.
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
verdict keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a $macro_halo um halo [lrange $intruders 0 2]"

set crowded {}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set apart_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set apart_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($apart_x, $apart_y) < 2 * $halo} { lappend crowded "[$first getName] [$second getName]" }
    }
}
verdict macro_spacing [expr {[llength $crowded] == 0}] "[llength $crowded] macro pairs closer than two halos [lrange $crowded 0 1]"

# PINS
proc pin_side {bterm} {
    set die [$::block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            return [list $nearest $x [[$box getTechLayer] getName]]
        }
    }
    return {none 0 none}
}

set north_ports {clk_core pclk scan_clk rst_core_n presetn test_mode scan_en scan_in* scan_out* apb_*}
set side_rules [list dec_* west bm_* east lkp_* east fmt_* south]
foreach pattern $north_ports { lappend side_rules $pattern north }
set misplaced {}
set wrong_layer {}
set clock_x {}
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$bterm getName]
    lassign [pin_side $bterm] side x layer
    set expected none
    foreach {pattern edge} $side_rules {
        if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$side ne $expected} { lappend misplaced "$name $side (expected $expected)" }
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend wrong_layer "$name $layer" }
    if {$name in {clk_core pclk scan_clk}} { lappend clock_x $x }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $signal_count > 0}] "$signal_count signal pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 3]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] signal pins off Metal1 to Metal5 [lrange $wrong_layer 0 3]"

# The clock roots enter through the gap between the slot bank's columns, or at the north end of
# the logic column between the macro columns.
set die [$block getDieArea]
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set centred [expr {[llength $clock_x] == 3}]
foreach x $clock_x {
    if {$x < [$die xMin] + $third || $x > [$die xMax] - $third} { set centred 0 }
}
verdict clock_pins $centred "clk_core, pclk and scan_clk in the middle third of the north edge"

# SUPPLY
set supply_pins {}
set supply_ok [expr {[llength [$block getBTerms]] > 0}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend supply_pins "[$bterm getName]:$layer"
            if {$layer ne "TopMetal1"} { set supply_ok 0 }
        }
    }
}
set supply_nets [lsort -unique [lmap entry $supply_pins { lindex [split $entry :] 0 }]]
verdict supply_pins [expr {$supply_ok && [llength $supply_nets] >= 2}] "[llength $supply_pins] supply pins on [lsort -unique [lmap entry $supply_pins { lindex [split $entry :] 1 }]] (TopMetal1 only, both nets)"

set grid_layers {}
set grid_faults {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict incr grid_layers $layer
            set along_x [expr {[$wire getDX] > [$wire getDY]}]
            if {$layer eq "TopMetal2"} { lappend grid_faults "TopMetal2 in [$net getName]" }
            if {$layer eq "TopMetal1" && $along_x} { lappend grid_faults "horizontal TopMetal1 in [$net getName]" }
            if {$layer eq "Metal5" && !$along_x} { lappend grid_faults "vertical Metal5 in [$net getName]" }
        }
    }
}
set has_straps [expr {[dict exists $grid_layers TopMetal1] && [dict exists $grid_layers Metal5] && [dict exists $grid_layers Metal1]}]
verdict grid_layers [expr {$has_straps && [llength $grid_faults] == 0}] \
    "shapes by layer {$grid_layers}, [llength $grid_faults] faults [lrange [lsort -unique $grid_faults] 0 2]"

# SCAN CHAINS
set scan_masters [dict values $scan_flop_map]
set plain_masters [dict keys $scan_flop_map]

# Cells that pass one signal on: buffers, inverters and delay cells that repair may put in a chain.
proc passes_through {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The chain elements reached from a net: {kind instance-or-port lockups}.
proc chain_successors {net} {
    set found {}
    set queue [list [list $net {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net lockups
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $lockups] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] in $::scan_masters && $pin eq "SCD"} {
                lappend found [list flop $inst $lockups]
            } elseif {[$master getName] eq $::lockup_cell && $pin eq "D"} {
                lappend queue [list [output_net $inst] [concat $lockups [list $inst]]]
            } elseif {[passes_through $master]} {
                lappend queue [list [output_net $inst] $lockups]
            }
        }
    }
    return $found
}

# The instance or port at the head of a flop's clock: buffers and clock gates are passed.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
            return none
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[passes_through $master]} {
            foreach candidate [$source getITerms] {
                if {[$candidate isInputSignal]} { set iterm $candidate }
            }
        } elseif {[$source findITerm GCLK] ne "NULL" && [$source findITerm CLK] ne "NULL"} {
            set iterm [$source findITerm CLK]
        } else {
            return [$source getName]
        }
    }
    return none
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters} { lappend scan_flops $inst }
    if {$name in $plain_masters && ![string match spare_* [$inst getName]]} { lappend plain_flops $inst }
}
verdict full_scan [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] left without scan [lrange [lmap inst $plain_flops { $inst getName }] 0 2]"

set root_of {}
foreach inst $scan_flops { dict set root_of [$inst getName] [clock_root $inst] }
set root_count {}
dict for {name root} $root_of { dict incr root_count $root }
set core_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_count] 0]

set chain_lengths {}
set chain_faults {}
set on_chain {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no port scan_in\[$index\]"
        continue
    }
    set step [chain_successors [$port getNet]]
    set length 0
    set previous ""
    while 1 {
        if {[llength $step] != 1} {
            lappend chain_faults "chain $index splits or stops after $length flops ([llength $step] successors)"
            break
        }
        lassign [lindex $step 0] kind target lockups
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $target" }
            if {$previous ne "" && [dict get $root_of [$previous getName]] ne $core_root} {
                lappend chain_faults "chain $index ends off the clk_core tree at [$previous getName]"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            lappend chain_faults "$name is reached twice"
            break
        }
        dict set on_chain $name $index
        incr length
        if {$previous eq "" && [dict get $root_of $name] ne $core_root} {
            lappend chain_faults "chain $index starts off the clk_core tree at $name"
        }
        if {$previous ne ""} {
            set changes_tree [expr {[dict get $root_of [$previous getName]] ne [dict get $root_of $name]}]
            if {$changes_tree && [llength $lockups] == 0} {
                lappend chain_faults "chain $index passes from [$previous getName] to $name between trees without a lockup latch"
            }
            if {[string match *stage1_q* [$previous getName]] && ![string match [string map {stage1_q stage2_q} [$previous getName]] $name]} {
                lappend chain_faults "chain $index leaves synchronizer stage [$previous getName] for $name"
            }
        }
        set previous $target
        set step [chain_successors [output_net $target]]
    }
    lappend chain_lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict chains [expr {[llength $chain_faults] == 0 && $missing == 0 && [llength $chain_lengths] == $scan_chain_count}] \
    "[llength $chain_lengths] chains traced, $missing scan flops on none, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# Balanced means equal lengths within one flop.
if {[llength $chain_lengths]} {
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    verdict chain_balance [expr {$longest - $shortest <= 1 && $shortest > 0}] "lengths $chain_lengths (equal within one flop)"
} else {
    verdict chain_balance 0 "no chain traced"
}

# SPARE CELLS
# Spares are named spare_<cluster>_<kind><index>, their tie cells
# spare_<cluster>_tie<index>. A cluster counts only with the whole mix.
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set clusters [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict lappend clusters $cluster [list $kind $inst]
}

set mix_faults {}
set sites [dict create]
set widest 0.0
dict for {cluster members} $clusters {
    set found [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "tie"} continue
        dict lappend found $kind [[$inst getMaster] getName]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set complete [expr {[dict size $found] == [llength $spare_mix] / 3}]
    foreach {kind master count} $spare_mix {
        if {![dict exists $found $kind] || [dict get $found $kind] ne [lrepeat $count $master]} { set complete 0 }
    }
    if {!$complete} {
        lappend mix_faults "$cluster holds [dict keys $found]"
        continue
    }
    set size [expr {[llength $members] - [llength [lsearch -all -index 0 $members tie]]}]
    set centre [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    dict set sites $cluster $centre
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        set apart_x [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $centre 0])}]
        set apart_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $centre 1])}]
        set widest [expr {max($widest, [microns [expr {$apart_x + $apart_y}]])}]
    }
}
set none "no spare cells in the layout"
set mix_detail [format "%d clusters with the whole mix, cells at most %.1f um from their centre, %d without %s" \
    [dict size $sites] $widest [llength $mix_faults] [lrange $mix_faults 0 2]]
verdict spare_mix [expr {[dict size $sites] > 0 && [llength $mix_faults] == 0}] \
    [expr {[dict size $clusters] ? [string trimright $mix_detail] : $none}]

set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
lassign $spare_share_limits share_low share_high
verdict spare_share [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%.0f um2, %.2f%% of %.0f um2 of cells (%.0f%% to %.0f%%)" $spare_area [expr {100 * $share}] $cell_area \
    [expr {100 * $share_low}] [expr {100 * $share_high}]]

# Inputs tied means on a net driven by a spare tie cell of the same cluster,
# which feeds nothing but spares and no more loads than the fanout limit.
# A free spare has every input tied and its output open. A claimed spare has
# every input on a driven net off the ties and a load on its output, and a
# claimed flop is clocked from a clknet_ net. Spares that take no logic signal
# are judged by the tie rules, and a spare between free and claimed fails
# spare_claims.
proc spare_tie_driver {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [string match spare_*_tie* [$inst getName]] &&
            [[$inst getMaster] getName] in $::tie_masters} {
            return $inst
        }
    }
    return NULL
}

proc is_driven {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}

proc net_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend loads [$bterm getName] }
    }
    return $loads
}

set untied {}
set connected {}
set claim_faults {}
set claimed_rows {}
set spare_state [dict create]
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]

        # A spare tie may feed spares alone, whatever became of them.
        if {$kind eq "tie"} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set strangers [lsearch -all -inline -not -glob [net_loads [$iterm getNet]] spare_*]
                if {[llength $strangers]} {
                    lappend claim_faults "$name ([[$iterm getNet] getName] feeds [join $strangers {, }])"
                }
            }
            continue
        }

        # Inputs by what drives them
        set own_tie {}
        set other_tie {}
        set open {}
        set logic [dict create]
        set tie_faults {}
        set loads {}
        set output_on {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                lappend loads {*}[net_loads $net]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    lappend output_on "$name/$pin on [$net getName]"
                }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                lappend open $pin
                continue
            }
            set tie [spare_tie_driver $net]
            if {$tie eq "NULL"} {
                if {[is_driven $net]} { dict set logic $pin [$net getName] } else { lappend open $pin }
                continue
            }
            if {![string match spare_${cluster}_tie* [$tie getName]]} {
                lappend other_tie $pin
                lappend tie_faults "$name/$pin on [$net getName]"
                continue
            }
            lappend own_tie $pin
            set drivers 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { incr drivers }
            }
            set tie_loads [net_loads $net]
            if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
                lappend tie_faults "$name/$pin on [$net getName]"
            } elseif {[llength $tie_loads] > $spare_tie_fanout || [llength [lsearch -all -not -glob $tie_loads spare_*]] > 0} {
                lappend tie_faults "$name/$pin on [$net getName] with [llength $tie_loads] loads"
            }
        }
        set inputs [expr {[llength $own_tie] + [llength $other_tie] + [llength $open] + [dict size $logic]}]

        # An inverter left on its tie may hold a claimed flop's reset high.
        set tie_high [expr {$kind eq "inv" && [llength $own_tie] == $inputs && [llength $loads] > 0 &&
            [llength [lsearch -all -not -glob $loads spare_*/RESET_B]] == 0}]
        set clock_fault ""
        if {[dict exists $logic CLK] && ![string match clknet_* [dict get $logic CLK]]} {
            set clock_fault "CLK on [dict get $logic CLK], off the clock tree"
        }

        if {[llength $own_tie] == $inputs && [llength $loads] == 0} {
            set state free
        } elseif {$tie_high || ([dict size $logic] == $inputs && [llength $loads] > 0 && $clock_fault eq "")} {
            set state claimed
            lappend claimed_rows [list $name [[$inst getMaster] getName] [lindex $loads 0] [llength $loads]]
        } else {
            set state faulty
            set reasons {}
            set tied [concat $own_tie $other_tie]
            if {[llength $tied] && [dict size $logic]} { lappend reasons "[join $tied {, }] still tied" }
            if {[llength $open]} { lappend reasons "[join $open {, }] open" }
            if {[dict size $logic] && [llength $loads] == 0} { lappend reasons "output open" }
            if {[dict size $logic] == 0 && [llength $loads]} { lappend reasons "drives [lindex $loads 0] without a driven input" }
            if {[llength $other_tie] && [dict size $logic] == 0 && [llength $loads] == 0} {
                lappend reasons "[join $other_tie {, }] on another cluster's tie"
            }
            if {$clock_fault ne ""} { lappend reasons $clock_fault }
            lappend claim_faults "$name ([join $reasons {, }])"
        }
        dict set spare_state $name [list $kind $state]

        # Spares that take no logic signal keep the free-spare rules.
        if {[dict size $logic] == 0} {
            lappend untied {*}$tie_faults {*}[lmap pin $open { string cat "$name/$pin open" }]
            if {$state ne "claimed"} { lappend connected {*}$output_on }
        }
    }
}
set untied [lsort -unique $untied]
verdict spare_inputs [expr {[dict size $clusters] > 0 && [llength $untied] == 0}] \
    [expr {[dict size $clusters] ? "[llength $untied] spare inputs not tied within their cluster [lrange $untied 0 2]" : $none}]
verdict spare_outputs [expr {[dict size $clusters] > 0 && [llength $connected] == 0}] \
    [expr {[dict size $clusters] ? "[llength $connected] spare outputs connected [lrange $connected 0 2]" : $none}]

set state_count [dict create free 0 claimed 0 faulty 0]
dict for {name entry} $spare_state { dict incr state_count [lindex $entry 1] }
set claim_detail [format "%d free, %d claimed, %d neither, %d faults %s" [dict get $state_count free] \
    [dict get $state_count claimed] [dict get $state_count faulty] [llength $claim_faults] [join $claim_faults {, }]]
verdict spare_claims [expr {[dict size $clusters] > 0 && [llength $claim_faults] == 0}] \
    [expr {[dict size $clusters] ? [string trimright $claim_detail] : $none}]

set scanned {}
dict for {cluster members} $clusters {
    foreach member $members {
        set inst [lindex $member 1]
        if {[[$inst getMaster] getName] in $scan_masters || [dict exists $on_chain [$inst getName]]} {
            lappend scanned [$inst getName]
        }
    }
}
verdict spare_scan [expr {[dict size $clusters] > 0 && [llength $scanned] == 0}] \
    [expr {[dict size $clusters] ? "[llength $scanned] spares are scan flops or on a chain [lrange $scanned 0 2]" : $none}]

# REACH OF THE SPARES
# Each unit's logic cells, its ties to macro pins left out, are measured to the
# nearest whole cluster, centre to centre and Manhattan.
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $tie_masters || [$master getType] ne "CORE"} continue
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} continue
    dict lappend unit_cells $unit $inst
}
set reach [expr {$spare_reach * $dbu}]
set reach_rows {}
set unit_clusters [dict create]
foreach unit [lsort [dict keys $unit_cells]] {
    set nearest_clusters [dict create]
    set farthest 0.0
    set farthest_cell ""
    foreach inst [dict get $unit_cells $unit] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best Inf
        set best_cluster ""
        dict for {cluster centre} $sites {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
                set best_cluster $cluster
            }
        }
        if {$best_cluster ne ""} { dict set nearest_clusters $best_cluster 1 }
        if {$best > $farthest} {
            set farthest $best
            set farthest_cell [$inst getName]
        }
    }
    set count [dict size $nearest_clusters]
    set ok [expr {$count > 0 && $farthest <= $reach}]
    set shown [expr {$count > 0 ? [format "farthest cell %.1f um from a cluster" [microns $farthest]] : "no cluster"}]
    set cells [llength [dict get $unit_cells $unit]]
    verdict spare_reach_$unit $ok "$cells cells, $count clusters nearest, $shown (at most $spare_reach um) $farthest_cell"
    lappend reach_rows [list $unit $cells $count [expr {$count > 0 ? [format %.0f [microns $farthest]] : "-"}]]
    dict set unit_clusters $unit [dict keys $nearest_clusters]
}
puts [table {unit cells clusters farthest_um} $reach_rows]

# FREE AND CLAIMED SPARES
proc state_counts {names} {
    set counts [dict create free 0 claimed 0 faulty 0]
    foreach name $names { dict incr counts [lindex [dict get $::spare_state $name] 1] }
    dict values $counts
}

set count_rows {}
dict for {unit nearest} $unit_clusters {
    set names {}
    foreach cluster $nearest {
        foreach member [dict get $clusters $cluster] {
            lassign $member kind inst
            if {$kind ne "tie"} { lappend names [$inst getName] }
        }
    }
    lappend count_rows [list $unit [llength $nearest] {*}[state_counts $names]]
}
puts [table {unit clusters free claimed neither} $count_rows]

set kind_names [dict create]
dict for {name entry} $spare_state { dict lappend kind_names [lindex $entry 0] $name }
set kind_cells [dict create]
foreach {kind master count} $spare_mix { dict set kind_cells $kind $master }
set kind_rows {}
foreach kind [concat [dict keys $kind_cells] [lsort [dict keys [dict remove $kind_names {*}[dict keys $kind_cells]]]]] {
    set cell [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : "-"}]
    set names [expr {[dict exists $kind_names $kind] ? [dict get $kind_names $kind] : {}}]
    lappend kind_rows [list $kind $cell {*}[state_counts $names]]
}
lappend kind_rows [list all - {*}[state_counts [dict keys $spare_state]]]
puts [table {kind cell free claimed neither} $kind_rows]

if {[llength $claimed_rows]} {
    puts [table {claimed cell first_load loads} [lsort -index 0 $claimed_rows]]
}

finish
