
# RELEASE 2.4
# These settings follow the grade's in the copy of release 2.4.

# FLOORPLAN
# The pins stand where release 2.2 has them, so that release 2.4 drops into
# the chip in its place. The pin placer would move them along their edges.
set pin_table fast/pins.tcl

# CLOCK TREE
# A spine whose straight line crosses a macro is turned once onto a path clear
# of the macros, as on release 2.3. On the grade's first layout the spine from
# the root of the tree to the u_slot3 cluster went from 0.084 ns from plan at
# the tree to 0.149 ns after routing, and its pin ended 0 ps inside the window
# at fast.
set spine_macro_crossing turn
