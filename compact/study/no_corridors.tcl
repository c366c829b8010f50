# No corridors beside the columns, as first placed.
set west_corridor 0.0
set east_corridor 0.0
