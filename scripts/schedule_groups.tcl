# SCHEDULED SINKS
# SRAM clock pins by instance pattern, pin and count.
set sram_clock_pins {
    u_slot_bank.u_slot?.u_macro A_CLK 4
    u_directory.u_sram.u_macro A_CLK 1
    u_parity.u_?_*.u_macro A_CLK 4
    u_parity.u_?_*.u_macro B_CLK 4
}
set loop_capture_patterns {
    u_parity.p_sum_q* u_parity.q_sum_q* u_lookup.decision_q*
    u_slot_control.pin_count_q* u_slot_control.victim_q*
}

