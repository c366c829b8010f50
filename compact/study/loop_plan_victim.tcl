# loop_capture at +0.20 ns without victim_q. At +0.20 ns every sink but victim_q[2,3,5] stayed inside the
# window at both corners, and those hung on a buf_1 on a slot control leaf 0.15 ns after the mean at slow,
# 0.363 ns late at slow. victim_q keeps over 2 ns on its paths in and out, so it needs no late clock.
set schedule_plan {sram_clock -0.25 loop_capture 0.20}
set loop_capture_patterns {
    u_parity.p_sum_q* u_parity.q_sum_q* u_lookup.decision_q* u_slot_control.pin_count_q*
}
