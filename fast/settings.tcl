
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
# The dec_tag input registers stand at their pins. The placer put the low
# byte 550 um in, beside search_tag_q, its copy for the in-flight search, so
# the long wire lay inside the decoder's input budget.
set capture_near_ports {u_ingress.in_tag_q*}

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

# The group's delay cells scale by about 0.4 from slow to fast, so a plan of
# +0.25 ns left its sinks at the window's edge. At +0.20 ns they should sit
# about 0.28 ns late at slow and 0.11 ns at fast (specification, section Speed
# grade, Clock plan).
set schedule_plan {sram_clock -0.25 loop_capture 0.20}

# FINISH
# With dec_tag registered at the pins, the low byte's path into the 256-way
# accumulated lookup crosses 550 um after the register, and the first routed
# layout missed it by 22 ps behind a small gate driving the long net, so setup
# is repaired on the extracted wires before the hold repair.
set finish_repair_setup 1
