set check_name "sizing study"
source [file join [file dirname [info script]] check_report.tcl]

set hold_pattern hold*
set spare_pattern spare_*
set slack_limits {0.5 1.0}

foreach name {CHECK_SETTINGS SIZING_DEF SIZING_SPEF SIZING_SDC SIZING_INSTANCES SIZING_TABLE SIZING_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {CHECK_SETTINGS SIZING_DEF SIZING_SPEF SIZING_SDC SIZING_INSTANCES} {
    if {![file readable $::env($name)]} { stop "cannot read $::env($name)" }
}
if {[catch { uplevel #0 [list source $::env(CHECK_SETTINGS)] } message]} {
    stop "cannot read the settings: $message"
}

# DESIGN
# The constraints come last, because their port budgets follow the mean
# clock arrival on the extracted wires.
if {[catch {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    read_def $::env(SIZING_DEF)
    read_spef $::env(SIZING_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SIZING_SDC)
} message]} {
    stop "cannot load the design: $message"
}

# INSTANCE POWER
set power [dict create]
set handle [open $::env(SIZING_INSTANCES)]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { stop "unexpected header: $header" }
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        stop "unparsed line in the instance table: [string range $line 0 60]"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $handle

# SIZES OF EACH KIND
# A kind is the cell name without its drive suffix, as in sg13g2_nand2 for sg13g2_nand2_2.
set sizes [dict create]
foreach lib_cell [get_lib_cells */*] {
    if {[regexp {^(.+)_([0-9]+)$} [get_name $lib_cell] -> kind drive]} { dict lappend sizes $kind $drive }
}

proc usable {cell} {
    foreach pattern $::pnr_dont_use {
        if {[string match $pattern $cell]} { return 0 }
    }
    return 1
}

# CELLS
set worst [sta::worst_slack -max]
set rows {}
set skipped [dict create]
set at_smallest 0
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    set lib_cell [get_property $inst liberty_cell]
    if {$lib_cell eq "" || $master in $::sram_masters} continue
    if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $outputs] == 0 || [llength $inputs] == 0} continue
    if {[string match $hold_pattern $name]} { dict incr skipped hold; continue }
    if {[string match $spare_pattern $name]} { dict incr skipped spare; continue }
    set clock 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} { set clock 1 }
    }
    if {$clock} { dict incr skipped clock; continue }
    if {![regexp {^(.+)_([0-9]+)$} $master -> kind drive]} { dict incr skipped "no drive suffix"; continue }
    set smallest [tcl::mathfunc::min {*}[dict get $sizes $kind]]
    if {$drive == $smallest} { incr at_smallest; continue }
    if {![dict exists $power $name]} { stop "$name is not in the instance table" }

    set slack ""
    foreach pin $outputs {
        set pin_slack [get_property $pin slack_max]
        if {![string is double -strict $pin_slack] || abs($pin_slack) >= 1e30} continue
        if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
    }
    set smallest_cell ${kind}_$smallest
    set drive_one [expr {[llength [get_lib_cells -quiet */${kind}_1]] > 0}]
    lappend rows [list $name $master $smallest_cell [usable $smallest_cell] $drive_one $slack [dict get $power $name]]
}
if {[llength $rows] == 0} { stop "no upsized logic cell found" }

# LIST
set out [open $::env(SIZING_LIST) w]
puts $out "instance\tcell\tsmallest\tsmallest_usable\tdrive_1_exists\tslack_ns\ttotal_w"
foreach row [lsort -real -decreasing -index 6 $rows] {
    lassign $row name master smallest_cell is_usable drive_one slack watts
    puts $out [join [list $name $master $smallest_cell $is_usable $drive_one [expr {$slack eq "" ? "none" : $slack}] \
        $watts] \t]
}
close $out

# SUMMARY
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

set summary {}
set by_kind [dict create]
set kind_watts [dict create]
set kind_smallest [dict create]
set limits [concat -1e30 $slack_limits]
foreach limit $limits {
    set count 0
    set watts 0.0
    set usable_count 0
    set usable_watts 0.0
    foreach row $rows {
        lassign $row name master smallest_cell is_usable drive_one slack cell_watts
        if {$limit > -1e30 && ($slack eq "" || $slack <= $limit)} continue
        incr count
        set watts [expr {$watts + $cell_watts}]
        if {$is_usable} {
            incr usable_count
            set usable_watts [expr {$usable_watts + $cell_watts}]
        }
        if {$limit == [lindex $slack_limits 0]} {
            set kind [regsub {_[0-9]+$} $master {}]
            dict lappend by_kind $kind $master
            dict set kind_smallest $kind [list $smallest_cell $is_usable]
            dict set kind_watts $kind [expr {([dict exists $kind_watts $kind] ? [dict get $kind_watts $kind] : 0.0) + $cell_watts}]
        }
    }
    set title [expr {$limit == -1e30 ? "every upsized cell" : "slack above $limit ns"}]
    lappend summary [list $title $count [mw $watts] $usable_count [mw $usable_watts]]
}
set untimed [llength [lsearch -all -index 5 -exact $rows ""]]

set kind_rows {}
foreach kind [lsort -command [list apply {{watts a b} {
    expr {[dict get $watts $a] < [dict get $watts $b] ? 1 : -1}
}} $kind_watts] [dict keys $by_kind]] {
    set counts [dict create]
    foreach master [dict get $by_kind $kind] { dict incr counts [regsub {^sg13g2_} $master {}] }
    set types [join [lmap {master count} $counts { string cat "$master x$count" }] ", "]
    lassign [dict get $kind_smallest $kind] smallest_cell is_usable
    lappend kind_rows [list [regsub {^sg13g2_} $kind {}] [llength [dict get $by_kind $kind]] $types \
        [regsub {^sg13g2_} $smallest_cell {}] [expr {$is_usable ? "yes" : "no"}] [mw [dict get $kind_watts $kind]]]
}

set skipped_text [join [lmap {reason count} $skipped { string cat "$count $reason" }] ", "]
set text [list ".. Generated by scripts/sizing_study.tcl (make sizing-study); do not edit." "" "Sizing study" [string repeat = 12] "" \
    "Logic cells of [file tail $::env(SIZING_DEF)] above the smallest drive of their kind, timed at $::slow_corner on\
[file tail $::env(SIZING_SPEF)] with [file tail $::env(SIZING_SDC)] and propagated clocks. The worst setup slack of\
the layout is [format %.3f $worst] ns. A cell's slack is the worst setup slack at its outputs, and its power is\
the sign-off run's at the typical corner ([file tail $::env(SIZING_INSTANCES)]). Flops, clock gates, macros and tie\
cells are left out, and so are the cells skipped here: $skipped_text. The smallest size is usable where the\
layout's dont-use list does not name it. $at_smallest logic cells are at the smallest size of their kind and\
[llength $rows] are upsized, $untimed of them on no timed path\
(counted in the first row only)." "" \
    [table {Cells Count "Power mW" "Smallest usable" "Their power mW"} $summary] "" \
    "Cells with more than [lindex $slack_limits 0] ns of slack by kind:" "" \
    [table {Kind Cells "Cell types" Smallest Usable "Power mW"} $kind_rows] ""]
set out [open $::env(SIZING_TABLE) w]
puts -nonewline $out [join $text \n]
close $out
puts [table {Cells Count "Power mW" "Smallest usable" "Their power mW"} $summary]
puts "sizing study: [llength $rows] upsized cells, worst slack [format %.3f $worst] ns, table in $::env(SIZING_TABLE)"
exit 0
