
# RELEASE 2.4
# These settings follow the grade's in the copy of release 2.4.

# FLOORPLAN
# The pins stand where release 2.2 has them, so that release 2.4 drops into
# the chip in its place. The pin placer would move them along their edges.
set pin_table fast/pins.tcl
