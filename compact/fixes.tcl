
# RELEASE 2.3
# These settings follow the derivative's in the copy of release 2.3.

# FLOORPLAN
# The pins stand where release 2.0 has them, so that release 2.3 drops into
# the chip in its place. The pin placer would move them along their edges.
set pin_table compact/pins.tcl

# PLACEMENT
# The timing-driven placement left a buffer of its own on scan_in[1], 28 um
# from the pin, and the setup repair then took it 831 um inside, beside the
# first flop of chain 1 in the parity channel. The Liberty view lumped that
# wire into the pin and read the port's setup 33 ps below flat timing. Such
# buffers now stay where the port buffers stay.
set port_buffer_reach 100.0
set port_buffer_keep 1

# CLOCK TREE
# loop_capture keeps the parity sums alone, at +0.20 ns, because the slot
# control leaves of this tree lie late at slow and those beside the parity bank
# early, so no delay cell held the whole group inside the window at both
# corners. The slot control registers keep 0.70 ns and more on their paths in
# without the late clock.
set schedule_plan {sram_clock -0.25 loop_capture 0.20}
set loop_capture_patterns {
    u_parity.p_sum_q* u_parity.q_sum_q*
}

# A spine whose straight line crosses a macro is turned once onto a path clear
# of the macros. The first layout's spine to u_slot3 stepped across u_slot1,
# and the router took that 296 um stage around the macro in 1,377 um, which
# left the pin 0.18 ns from plan at fast.
set spine_macro_crossing turn
