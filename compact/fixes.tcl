
# RELEASE 2.3
# These settings follow the derivative's in the copy of release 2.3.

# FLOORPLAN
# The pins stand where release 2.0 has them, so that release 2.3 drops into
# the chip in its place. The pin placer would move them along their edges.
set pin_table compact/pins.tcl
