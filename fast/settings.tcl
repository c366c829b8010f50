
# SPEED GRADE
# These settings follow the derivative's in the speed grade's copy of the flow.

# PLACEMENT
# At 7.50 ns an SRAM read leaves a few hundred ps after DOUT, and the placer
# left the slot bank's read registers up to 0.15 pF of wire away.
set capture_beside_macros 1
# The lookup's status registers take the directory's output through the
# track compare and drive the lookup port, so they stand at the directory's
# pins and the long wire is on the port's side, which has over 1.8 ns.
set capture_near_macros {u_lookup.response_status_q* u_directory.u_sram.u_macro}

# CLOCK TREE
# loop_capture keeps decision_q and victim_q. The parity sum registers leave
# it, since they keep over 2 ns after the XOR moved behind the new read
# registers, and so does pin_count_q, which no longer follows the directory's
# output. The read registers stay on the balanced clock: on the first tree
# their delay cells in the parity channels reached +0.33 ns at slow and only
# +0.096 ns at fast, outside the window, and their reads keep about 0.16 ns
# without the late clock. No port register is scheduled.
set loop_capture_patterns {
    u_lookup.decision_q* u_slot_control.victim_q*
}
