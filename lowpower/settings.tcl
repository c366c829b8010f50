
# RELEASE 1.5
# These settings follow the respin's in the copy of the flow of release 1.5.

# CLOCK TREE
# Setup slack above 0.4 ns goes back as smaller cells after the tree's timing
# repair (specification, section Power recovery (release 1.5)).
set recover_power_percent 100
set recover_power_margin 0.4
