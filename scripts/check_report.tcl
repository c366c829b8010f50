# VERDICTS
# Every project check sets check_name and then sources this file.
set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    puts "$::check_name: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc stop {message} {
    verdict input 0 $message
    finish
}

# PLANNED UTILIZATION
# The block's core is sized for 53% of cells and macros, and a derivative names its own share in
# FLOORPLAN_TARGET_UTILIZATION. A share that is not a number fails the item and gives an empty string.
proc planned_utilization {item} {
    set share 0.53
    if {[info exists ::env(FLOORPLAN_TARGET_UTILIZATION)]} { set share $::env(FLOORPLAN_TARGET_UTILIZATION) }
    if {![string is double -strict $share]} {
        verdict $item 0 "FLOORPLAN_TARGET_UTILIZATION $share is not a number"
        return ""
    }
    return $share
}

# TABLES
proc table_row {widths row} {
    string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]
}

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [table_row $widths $header] $rule]
    foreach row $rows { lappend lines [table_row $widths $row] }
    lappend lines $rule
    join $lines \n
}
