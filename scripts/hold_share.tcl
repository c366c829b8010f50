# TARGET
set share_limit 0.08

# Hold repair names every buffer it inserts after this pattern, in every stage.
set hold_pattern hold*

set check_name "hold share"
source [file join [file dirname [info script]] check_report.tcl]

# INPUTS
foreach name {CHECK_SETTINGS HOLD_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict input 0 "$name is not set or names no readable file"
        finish
    }
}
if {[catch {
    source $::env(CHECK_SETTINGS)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_def $::env(HOLD_DEF)
} message]} {
    verdict input 0 "cannot read the settings, LEF or DEF: $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_pins {master direction} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} { incr count }
    }
    return $count
}

# CELL AREA
# Fill and decap cells are spacers and count for nothing.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters [dict create]
set not_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![string match $hold_pattern [$inst getName]]} continue
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
    if {[signal_pins $master INPUT] != 1 || [signal_pins $master OUTPUT] != 1} {
        lappend not_buffers "[$inst getName] ([$master getName])"
    }
}

# VERDICT
# A layout with no hold buffer at all is taken as a sign that the repair
# changed its naming, since the SRAM inputs need hold repair at the fast corner.
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set detail "$hold_count cells named $hold_pattern {$hold_masters}"
if {[llength $not_buffers] > 0} {
    append detail ", [llength $not_buffers] of them not buffers: [lrange $not_buffers 0 2]"
}
verdict hold_cells [expr {$hold_count > 0 && [llength $not_buffers] == 0}] $detail
if {$cell_area <= 0} {
    verdict input 0 "[file tail $::env(HOLD_DEF)] holds no standard cells"
    finish
}
set share [expr {$hold_area / $cell_area}]
verdict hold_share [expr {$share < $share_limit}] [format "%.1f of %.1f um2 in %d cells, %.2f%% (limit %.0f%%)" \
    $hold_area $cell_area $cell_count [expr {100 * $share}] [expr {100 * $share_limit}]]
finish
