set flop_registers {q u_registers.hit_disable_q}
set reset_registers u_registers.*
set net_prefix hit_disable
set change_dir [file dirname [info script]]
source $change_dir/change_start.tcl

set address u_apb_bridge.reg_address_q
set request [q u_apb_bridge.reg_request_q]
set write [q u_apb_bridge.reg_write_q]

# CONTROL at 0x01C: address bits 11 to 5 low, 4 to 2 high
gate upper_a nor [list [q $address\[11\]] [q $address\[10\]]]
gate upper_b nor [list [q $address\[9\]] [q $address\[8\]]]
gate upper_c nor [list [q $address\[7\]] [q $address\[6\]]]
gate bit4_low inv [list [q $address\[4\]]]
gate middle nor [list [q $address\[5\]] @bit4_low]
gate upper_n nand {@upper_a @upper_b}
gate middle_n nand {@upper_c @middle}
gate above nor {@upper_n @middle_n}
gate lower_n nand [list [q $address\[3\]] [q $address\[2\]]]
gate lower inv {@lower_n}
gate control_n nand {@above @lower}
gate control inv {@control_n}

# WRITE
gate write_n nand [list $request $write]
gate control_write nor {@control_n @write_n}
gate next mux [list @q [q u_apb_bridge.reg_write_data_q\[0\]] @control_write]
gate q flop {@next}

# READ
# With the access sequence idle, a read of 0x01C gives bit 0 of the read data
# the register's value. The released logic reads 0 there, so a mux on the data
# register's input serves.
set read_register [register u_registers.read_data_q\[0\]]
set read_input [pin $read_register D]
gate idle nor [list [q u_registers.access_q\[0\]] [q u_registers.access_q\[1\]]]
gate write_low inv [list $write]
gate read_n nand [list $request @write_low]
gate idle_control_n nand {@idle @control}
gate read_select nor {@idle_control_n @read_n}
gate read_bit mux [list [$read_input getNet] @q @read_select]
set moved_pins [list [list $read_input read_bit]]

# LOOKUP
# Each owner-match register loads through an AO21 whose B1 term is the
# advance with the slot's owner match. The mux passes that term, or keep,
# which is low whenever its select is, because the clusters have no tie-high.
gate rewrite_low inv [list [q u_lookup.stage1_rewrite_q]]
gate keep nand {@q @rewrite_low}
gate masked inv {@keep}
foreach slot {0 1 2 3} {
    set owner [register u_lookup.stage2_owner_match_q\[$slot\]]
    set owner_q [[pin $owner Q] getNet]
    set loader [[[pin $owner D] getNet] getFirstOutput]
    set loader_inst [$loader getInst]
    if {[[$loader_inst getMaster] getName] ne "sg13g2_a21o_1" || ([[pin $loader_inst A1] getNet] ne $owner_q &&
                                                                  [[pin $loader_inst A2] getNet] ne $owner_q)} {
        error "[$owner getName] does not load through an AO21 that holds its own output"
    }
    set term [pin $loader_inst B1]
    gate owner_load_$slot mux [list [$term getNet] @keep @masked]
    lappend moved_pins [list $term owner_load_$slot]
}

source $change_dir/change_claim.tcl
source $change_dir/change_finish.tcl
