
# ATTEMPT: SMALLER LEAF BUFFERS
# The 703 leaf buffers of release 1.4 (554 buf_4, 137 buf_8, 12 buf_16) draw
# 1.75 mW of internal power for at most eight flops each. A buf_2 has half a
# buf_4's internal energy and drives eight clock pins within 60 um with an
# edge of about 0.15 ns.
set cts_leaf_buffer sg13g2_buf_2
set cts_leaf_span 60.0
