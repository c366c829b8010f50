source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_corners {slow typ fast}
read_db $::env(START_DB)
source $rc_script
set_dont_use $pnr_dont_use
run_hook session

# MODES
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
lappend parasitic_scenes shift_slow shift_fast
set_mode func
read_parasitics $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GUIDE
# The patched RTL's netlist must add exactly the registers that the change
# builds, and keep every register of the base layout's netlist.
proc kept_registers {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        if {[lindex $fields 1] eq "kept"} { lappend names [lindex $fields 0] }
    }
    close $handle
    lsort $names
}
set base_registers [kept_registers $::env(BASE_REGISTERS)]
set guide_registers [kept_registers $::env(GUIDE_REGISTERS)]
set added {}
foreach name $guide_registers { if {$name ni $base_registers} { lappend added $name } }
set dropped {}
foreach name $base_registers { if {$name ni $guide_registers} { lappend dropped $name } }
set new_registers [lsort [dict values $flop_registers]]
if {$added ne $new_registers || $dropped ne {}} {
    error "the guide netlist adds {$added} and drops {$dropped}, where this change adds {$new_registers}"
}

# QUERIES
# Registers are found by their RTL names, which the placed cells keep ahead
# of a suffix of synthesis (u_registers.access_q[0]$_DFFE_PP0P_).
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} { dict set registers $name $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the layout" }
    dict get $::registers $name
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc q {name} { [pin [register $name] Q] getNet }

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location $iterm] }
    }
    error "[$net getName] has no driver"
}

proc microns {value} { expr {$value / double($::dbu)} }

# PATCH
# The new logic as gates of the spare mix. Inputs are nets of the layout or
# @name for the output of another gate of the patch. Existing pins that move
# onto a gate's output are listed apart, with the net they leave, which then
# feeds the gate in their place.
set gates [dict create]
proc gate {name kind inputs} { dict set ::gates $name [list $kind $inputs] }
