# The arrangement as first placed: no corridors beside the columns, and each slot pair sharing one
# channel.
set west_corridor 0.0
set east_corridor 0.0
set slot_band_faces 0
