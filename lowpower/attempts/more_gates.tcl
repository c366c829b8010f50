
# ATTEMPT: MORE GATES AND SMALLER LEAF BUFFERS
# With the patch of the same name, the lookup request registers, the egress
# FIFO words, the sector context and the cancel registers of ingress open
# their clocks only to load (power study of release 1.4). The sink clusters
# are driven by buf_2 within the tree builder's own span: bounded at 60 um
# they came to 1,649 clusters in place of 772, which took the saving.
set cts_leaf_buffer sg13g2_buf_2
