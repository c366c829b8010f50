# The inner slot of each pair faces the east band, the outer one its channel alone, and the directory
# stands in the middle of the band.
set slot_band_faces 1
