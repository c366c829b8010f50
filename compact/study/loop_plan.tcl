# loop_capture at +0.17 ns. On the first layout of release 2.3 the group reached +0.304 ns at slow and
# +0.142 ns at fast (r = 0.47) with its sinks 82 ps above the mean at slow and 53 ps below it at fast, and
# the corner bound then allows a plan of at most +0.173 ns.
set schedule_plan {sram_clock -0.25 loop_capture 0.17}
