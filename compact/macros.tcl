# MACROS
source $::env(FLOW_DIR)/macro_place.tcl

# A pair shares one channel: the lower macro is mirrored, pins north, and the
# upper one faces its pins south. Returns the lower edge of the pair and the
# upper edge of its top macro, as placed.
proc put_pair {master lower upper x bottom {orientations {MX R0}}} {
    set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($::dbu)}]
    set bottom [lindex [put_macro [macro_of $master $lower] $x $bottom [lindex $orientations 0]] 1]
    set top [lindex [put_macro [macro_of $master $upper] $x [expr {$bottom + $height + $::bank_channel}] \
        [lindex $orientations 1]] 1]
    list $bottom [expr {$top + $height}]
}

# The highest lower edge that keeps a pair inside the core.
proc top_pair_bottom {master} {
    set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($::dbu)}]
    snap [expr {$::core_top - 2 * $height - $::bank_channel}] $::core_bottom $::row_height
}

if {$arrangement eq "columns"} {
    # Parity column against the west edge: the P pair at the south, near format
    # egress, and the Q pair at the north. Each channel holds one whole sum
    # register and opens east into the logic column.
    set parity_x [snap [expr {$core_left + $west_corridor}] $core_left $site_width]
    set parity_east [expr {$parity_x + $parity_width}]
    lassign [put_pair $parity_master *u_p_low* *u_p_high* $parity_x $core_bottom] - west_band_bottom
    lassign [put_pair $parity_master *u_q_low* *u_q_high* $parity_x [top_pair_bottom $parity_master]] west_band_top -

    # Slot column against the east edge, beside the buffer manager's port.
    set slot_x [snap [expr {$core_right - $east_corridor - $slot_width}] $core_left $site_width]
    # With slot_band_faces, the inner macro of each pair faces the east band
    # and the outer one has the channel to itself.
    set south_orients [expr {$slot_band_faces ? {MX MX} : {MX R0}}]
    set north_orients [expr {$slot_band_faces ? {R0 R0} : {MX R0}}]
    lassign [put_pair $slot_master *u_slot3* *u_slot1* $slot_x $core_bottom $south_orients] - east_band_bottom
    lassign [put_pair $slot_master *u_slot2* *u_slot0* $slot_x [top_pair_bottom $slot_master] $north_orients] \
        east_band_top -

    # Directory at the top of the east band, pins south to the lookup unit. It
    # keeps the corridor clear, as the slot column does.
    set directory_x [expr {$slot_x + $slot_width - $directory_width}]
    set directory_y [expr {$east_band_top - 2 * $macro_halo - $directory_height}]
    if {$slot_band_faces} {
        set directory_y [expr {($east_band_bottom + $east_band_top - $directory_height) / 2}]
    }
    set directory_y [lindex [put_macro [macro_of $directory_master *u_directory*] $directory_x $directory_y R0] 1]

    set column_west [expr {$parity_east + $macro_halo}]
    set column_east [expr {$slot_x - $macro_halo}]
    if {$column_east - $column_west < 4 * $macro_halo} {
        error "no logic column between the banks: core width $core_width um"
    }
    if {$west_band_top - $west_band_bottom < 4 * $macro_halo} {
        error "west band too low between the parity pairs: core height $core_height um"
    }
    if {$directory_y - $east_band_bottom < 4 * $macro_halo} {
        error "east band too low for the directory: core height $core_height um"
    }

    # Pin spans: west, east, south, then the north edge's APB and clock parts
    set column_middle [expr {($column_west + $column_east) / 2.0}]
    set pin_spans [list [expr {$west_band_bottom + $macro_halo}] [expr {$west_band_top - $macro_halo}] \
        [expr {$east_band_bottom + $macro_halo}] [expr {$east_band_top - $macro_halo}] \
        $column_west $column_east $column_west $column_middle $column_middle $column_east]
} elseif {$arrangement eq "banks"} {
    # The block's two-by-two banks on the smaller core: the slot bank spans
    # the north edge with all the remaining width in its gap, and the parity
    # bank keeps the south-west corner.
    set slot_east [snap [expr {$core_right - $slot_width}] $core_left $site_width]
    set slot_lower [top_pair_bottom $slot_master]
    lassign [put_pair $slot_master *u_slot2* *u_slot0* $core_left $slot_lower] slot_lower -
    put_pair $slot_master *u_slot3* *u_slot1* $slot_east $slot_lower
    set gap_west [expr {$core_left + $slot_width + $macro_halo}]
    set gap_east [expr {$slot_east - $macro_halo}]

    set parity_west [expr {$core_left + $macro_halo}]
    set parity_east [expr {$parity_west + $parity_width + $column_gap}]
    lassign [put_pair $parity_master *u_p_low* *u_p_high* $parity_west $core_bottom] - band_bottom
    lassign [put_pair $parity_master *u_q_low* *u_q_high* $parity_east $core_bottom] - -
    set parity_east [expr {$parity_east + $parity_width}]

    set directory_x [expr {$core_right - $macro_halo - $directory_width}]
    set directory_y [expr {$slot_lower - 2 * $macro_halo - $directory_height}]
    set directory_y [lindex [put_macro [macro_of $directory_master *u_directory*] $directory_x $directory_y R0] 1]
    if {$directory_y - $macro_halo < $band_bottom + 2 * $macro_halo} {
        error "middle band too low for the directory: core height $core_height um"
    }

    # Pin spans: west, east, south, then the north edge's APB and clock parts
    set gap_middle [expr {($gap_west + $gap_east) / 2.0}]
    set pin_spans [list [expr {$band_bottom + $macro_halo}] [expr {$slot_lower - $macro_halo}] \
        [expr {$band_bottom + $macro_halo}] [expr {$directory_y - $macro_halo}] \
        [expr {$parity_east + $macro_halo}] [expr {$core_right - $core_margin}] \
        $gap_west $gap_middle $gap_middle $gap_east]
} else {
    error "unknown arrangement $arrangement"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
if {$pin_table ne ""} {
    source [file join [file dirname $::env(FLOW_DIR)] $pin_table]
} else {
    lassign $pin_spans west_low west_high east_low east_high south_low south_high apb_low apb_high clock_low clock_high
    set_io_pin_constraint -pin_names [ports_like dec_*] -region left:$west_low-$west_high
    set_io_pin_constraint -pin_names [ports_like {bm_* lkp_*}] -region right:$east_low-$east_high
    set_io_pin_constraint -pin_names [ports_like fmt_*] -region bottom:$south_low-$south_high
    set_io_pin_constraint -pin_names [ports_like apb_*] -region top:$apb_low-$apb_high
    set_io_pin_constraint -pin_names [ports_like {clk_core pclk scan_clk rst_core_n presetn test_mode scan_*}] \
        -region top:$clock_low-$clock_high
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
