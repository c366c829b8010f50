
# RELEASE 1.5
# These settings follow the respin's in the copy of the flow of release 1.5.

# CLOCK TREE
# The sink clusters are driven by buf_2, in the tree builder's own span. At the
# tree it cut the clock's estimate from 6.2 to 4.9 mW with 1,150 leaf buffers;
# bounded at 60 um the clusters came to 1,649 and saved nothing (record Release
# 1.5 layout).
set cts_leaf_buffer sg13g2_buf_2

# Setup slack above 0.4 ns goes back as smaller cells after the tree's timing
# repair (specification, section Power recovery (release 1.5)).
set recover_power_percent 100
set recover_power_margin 0.4

# FINISH
# With buf_2 leaves the routed layout missed setup by 0.028 ns on one path
# into u_ingress.found_entry_q, launched 0.29 ns late from the beat gate's
# branch, so setup is repaired on the extracted wires as well.
set finish_repair_setup 1
