source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline is fixed in the settings. The cells and macros of the
# synthesized netlist, before scan flops and repair buffers, must fill the
# core within the limits, or the outline no longer fits the netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
lassign $core_outline core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set sizing [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_limits lowest highest
if {$sizing < $lowest || $sizing > $highest} {
    error [format "the netlist fills %.1f%% of the fixed core of %.2f by %.2f um, outside %.0f%% to %.0f%%:\
cells %.0f um2, macros %.0f um2" [expr {100 * $sizing}] $core_width $core_height [expr {100 * $lowest}] \
        [expr {100 * $highest}] $cell_area $macro_area]
}
foreach {value step name} [list $core_left $site_width "core west edge" $core_bottom $row_height "core south edge" \
        $core_width $site_width "core width" $core_height $row_height "core height"] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "$name $value um is not a whole number of sites or rows"
    }
}
initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Buffers of synthesis were chosen before cells had places. Placement and
# repair buffer again where needed.
remove_buffers

# TRACKS
# Metal1 to Metal5 get the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# MACROS
proc macro_of {master pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no $master instance matches $pattern"
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put_macro {inst x y orientation} {
    set x [snap $x $::core_left $::site_width]
    set y [snap $y $::core_bottom $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set halo [expr {round($::macro_halo * $::dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    return [list $x $y]
}

set slot_width [expr {[[[ord::get_db] findMaster $slot_master] getWidth] / double($dbu)}]
set slot_height [expr {[[[ord::get_db] findMaster $slot_master] getHeight] / double($dbu)}]
set parity_width [expr {[[[ord::get_db] findMaster $parity_master] getWidth] / double($dbu)}]
set parity_height [expr {[[[ord::get_db] findMaster $parity_master] getHeight] / double($dbu)}]
set directory_width [expr {[[[ord::get_db] findMaster $directory_master] getWidth] / double($dbu)}]
set directory_height [expr {[[[ord::get_db] findMaster $directory_master] getHeight] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]

# Slot bank against the north edge. The upper row faces its pins south and the
# lower row, mirrored, faces them north into the shared channel. The gap
# between the columns carries the clock, reset and test entry and all wiring
# between the channel and the middle band.
set slot_west [expr {$middle - $column_gap / 2.0 - $slot_width}]
set slot_east [expr {$middle + $column_gap / 2.0}]
set slot_upper [expr {$core_top - $slot_height}]
set slot_lower [expr {$slot_upper - $bank_channel - $slot_height}]
set slot_west [lindex [put_macro [macro_of $slot_master *u_slot0*] $slot_west $slot_upper R0] 0]
set slot_upper_placed [lindex [put_macro [macro_of $slot_master *u_slot1*] $slot_east $slot_upper R0] 1]
put_macro [macro_of $slot_master *u_slot2*] $slot_west $slot_lower MX
lassign [put_macro [macro_of $slot_master *u_slot3*] $slot_east $slot_lower MX] slot_east slot_lower

# Parity bank in the south-west corner, which leaves the south-east corner to
# format egress. P takes the west column and Q the east, each with its low half
# in the lower row, so every column's channel holds one whole sum register.
# The bank stands one halo in from the west edge, so the west end of its
# channel keeps a route to the middle band.
set parity_west [expr {$core_left + $macro_halo}]
set parity_east [expr {$parity_west + $parity_width + $column_gap}]
set parity_lower $core_bottom
set parity_upper [expr {$parity_lower + $parity_height + $bank_channel}]
put_macro [macro_of $parity_master *u_p_low*] $parity_west $parity_lower MX
put_macro [macro_of $parity_master *u_p_high*] $parity_west $parity_upper R0
set parity_east [lindex [put_macro [macro_of $parity_master *u_q_low*] $parity_east $parity_lower MX] 0]
set parity_upper [lindex [put_macro [macro_of $parity_master *u_q_high*] $parity_east $parity_upper R0] 1]

# Directory at the east end of the middle band, under the slot bank, pins south
# towards the lookup unit. It too stands one halo in from the edge, which keeps
# a vertical route past it.
set directory_x [expr {$core_right - $macro_halo - $directory_width}]
set directory_y [expr {$slot_lower - 2 * $macro_halo - $directory_height}]
set directory_y [lindex [put_macro [macro_of $directory_master *u_directory*] $directory_x $directory_y R0] 1]

set band_bottom [expr {$parity_upper + $parity_height + $macro_halo}]
set band_top [expr {$slot_lower - $macro_halo}]
if {$directory_y - $macro_halo < $band_bottom + 2 * $macro_halo} {
    error "middle band too low for the directory: core height $core_height um"
}
if {$slot_west - $macro_halo < $core_left} {
    error "slot bank wider than the core: core width $core_width um"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
# The constraints are read once the scan flops stand, because rebuilding a
# flop drops the exceptions that name it.
source $::env(FLOW_DIR)/scan_replace.tcl
read_sdc $::env(SDC_FILE)

# PINS
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set lookup_top [expr {$directory_y - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like dec_*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [ports_like {bm_* lkp_*}] -region right:$parity_upper-$lookup_top
set_io_pin_constraint -pin_names [ports_like fmt_*] \
    -region bottom:[expr {$parity_east + $parity_width + $macro_halo}]-[expr {$core_right - $core_margin}]
set_io_pin_constraint -pin_names [ports_like apb_*] \
    -region top:[expr {$core_left + $core_margin}]-[expr {$slot_west - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like {clk_core pclk scan_clk rst_core_n presetn test_mode scan_*}] \
    -region top:[expr {$slot_west + $slot_width + $macro_halo}]-[expr {$slot_east - $macro_halo}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# SAVE
write_db $out/$design.odb
write_def $out/$design.def

# REPORTS
set report [open $out/floorplan.txt w]
puts $report [format "synthesized cell area   %.1f um2" $cell_area]
puts $report [format "macro area              %.1f um2" $macro_area]
puts $report [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %.2f x %.2f um" [lindex $die_outline 2] [lindex $die_outline 3]]
puts $report [format "utilization at sizing   %.1f %%" [expr {100.0 * $sizing}]]
close $report
report_design_area
