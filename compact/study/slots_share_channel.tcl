# Each slot pair shares one channel, lower macro MX under upper R0, with the 60 um east corridor of the
# first corridor placement.
set slot_band_faces 0
set east_corridor 60.0
