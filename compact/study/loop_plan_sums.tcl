# loop_capture at +0.20 ns with the parity sums alone. The slot control leaves lie 0.08 to 0.23 ns after
# the mean at slow but only 0.04 to 0.11 ns at fast, so the smallest delay cells there overshoot the window
# at slow. decision_q, pin_count_q and victim_q keep 0.7 ns and more on their paths in at slow, where the
# sums keep 0.47 ns.
set schedule_plan {sram_clock -0.25 loop_capture 0.20}
set loop_capture_patterns {
    u_parity.p_sum_q* u_parity.q_sum_q*
}
