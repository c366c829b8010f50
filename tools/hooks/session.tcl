# No limit of the block asks for crosstalk cures on resets, block inputs and
# wires over blocks, so the router adds no buffers for them.
set_signoff_parts -noise_cures 0
