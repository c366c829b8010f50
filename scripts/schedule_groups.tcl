# SCHEDULED SINKS
# SRAM clock pins by instance pattern, pin and count.
set sram_clock_pins {
    u_slot_bank.u_slot?.u_macro A_CLK 4
    u_directory.u_sram.u_macro A_CLK 1
    u_parity.u_?_*.u_macro A_CLK 4
    u_parity.u_?_*.u_macro B_CLK 4
}

# The plan and the loop_capture registers are the flow's settings, which the
# clock tree stage reads too.
if {![info exists ::env(CHECK_SETTINGS)] || ![file readable $::env(CHECK_SETTINGS)]} {
    puts "FAIL input: CHECK_SETTINGS does not name readable flow settings"
    exit 1
}
uplevel #0 [list source $::env(CHECK_SETTINGS)]

