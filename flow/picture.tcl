source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(DEF)

# Claimed spares of a metal-only change, from its claims table (third column)
set claimed {}
if {[info exists ::env(CLAIMS)] && $::env(CLAIMS) ne ""} {
    set handle [open $::env(CLAIMS)]
    foreach line [lrange [split [read $handle] \n] 1 end] {
        if {[llength $line] >= 3} { lappend claimed [lindex $line 2] }
    }
    close $handle
}

# Supply wiring and names are left out so that cells and macros stay visible.
# Spare cells are highlighted in yellow and claimed ones in magenta.
# Highlights exist only in a GUI session, so the image is saved from a hidden
# one.
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set view {}
set hidden {Nets/Power Nets/Ground Misc/Instances/names}
gui::show {
    select -type Inst -name spare_* -highlight 1
    foreach name $claimed { select -type Inst -name $name -highlight 3 }

    # A close view of a change shows its claimed cells and the new nets
    # alone, over the cells and macros.
    if {[info exists ::env(PICTURE_AREA)]} {
        select -type Net -name $::env(PICTURE_NETS) -highlight 3
        set view [list -area $::env(PICTURE_AREA)]
        lappend hidden Nets/Signal Nets/Clock
    }
    set options {}
    foreach option $hidden { lappend options -display_option [list $option false] }
    save_image -width $picture_width {*}$view {*}$options $::env(PICTURE)
} false
