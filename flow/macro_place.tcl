# PLACEMENT PROCEDURES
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

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# MACRO SIZES
set slot_width [expr {[[[ord::get_db] findMaster $slot_master] getWidth] / double($dbu)}]
set slot_height [expr {[[[ord::get_db] findMaster $slot_master] getHeight] / double($dbu)}]
set parity_width [expr {[[[ord::get_db] findMaster $parity_master] getWidth] / double($dbu)}]
set parity_height [expr {[[[ord::get_db] findMaster $parity_master] getHeight] / double($dbu)}]
set directory_width [expr {[[[ord::get_db] findMaster $directory_master] getWidth] / double($dbu)}]
set directory_height [expr {[[[ord::get_db] findMaster $directory_master] getHeight] / double($dbu)}]
