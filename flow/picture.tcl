source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply wiring and names are left out so that cells and macros stay visible.
# Spare cells are highlighted in yellow. Highlights exist only in a GUI
# session, so the image is saved from a hidden one.
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
gui::show {
    select -type Inst -name spare_* -highlight 1
    save_image -width $picture_width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/names false} \
        $::env(PICTURE)
} false
