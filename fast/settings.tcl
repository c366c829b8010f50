
# SPEED GRADE
# These settings follow the derivative's in the speed grade's copy of the flow.

# PLACEMENT
# At 7.50 ns an SRAM read leaves a few hundred ps after DOUT, and the placer
# left the slot bank's read registers up to 0.15 pF of wire away.
set capture_beside_macros 1

# CLOCK TREE
# The parity read registers take the late clock from the sum registers, which
# now keep over 2 ns after the XOR moved behind the read registers. The
# lookup's status registers join, since the directory's output reaches them
# through the track compare.
set loop_capture_patterns {
    u_parity.p_read_q* u_parity.q_read_q* u_lookup.decision_q* u_lookup.response_status_q*
    u_slot_control.pin_count_q* u_slot_control.victim_q*
}
