# loop_capture at +0.20 ns, the speed grade's plan, which keeps 30 ps more setup into the parity sums than
# +0.17 ns. Each delay cell on the leaves beside the parity bank then finds a size inside the window at both
# corners on the first layout's nodes.
set schedule_plan {sram_clock -0.25 loop_capture 0.20}
