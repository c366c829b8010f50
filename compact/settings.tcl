
# COMPACT DERIVATIVE
# These settings follow the block's own in the derivative's copy of the flow,
# and replace those that the smaller outline changes.

# FLOORPLAN
# Cells and macros of the patched netlist fill 65% of a core 1.4 times as
# wide as it is tall: 369 rows of 4,069 sites, with the block's margins
# (specification, section Compact derivative, Outline).
proc compact_outline {rows sites} {
    lassign $::core_outline margin_x margin_y
    lassign $::site_size site_width row_height
    set right [expr {$margin_x + $sites * $site_width}]
    set top [expr {$margin_y + $rows * $row_height}]
    set ::core_outline [list $margin_x $margin_y $right $top]
    set ::die_outline [list 0 0 [expr {$right + $margin_x}] [expr {$top + $margin_y}]]
}
compact_outline 369 4069
set target_utilization 0.65
set utilization_limits {0.63 0.67}

# The macros stand in two columns, the parity bank west and the slot bank
# east, each as two mirrored pairs that share a channel, with the logic in
# the column between them.
set arrangement columns
# Corridors between the columns and the core's west and east edges carry the
# wires between each pair's channel and the band beside it. Without them the
# first placement routed about 50 wires over the 10 um strip beside the parity
# column and 250 beside the slot column. The inner slot of each pair faces the
# east band and the outer one has its channel to itself, which halves the
# traffic between each channel and the band.
set west_corridor 30.0
set east_corridor 80.0
set slot_band_faces 1

# CLOCK TREE
# The root stands beside the north slot, so the straight line from a tree
# node to a slot cluster's root crosses the macro.
set spine_clear_of_macros 1

# FINISH
# The derivative's first layout left two buffers of the scan_en tree over
# their capacitance limit in shift mode and one directory mask input over its
# slew limit, so the finish stage repairs slew and capacitance in both modes
# before the hold repair.
set finish_repair_design 1
