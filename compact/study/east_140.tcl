# A wider corridor beside the slot column, for the read data of both slot channels on its way to hit egress.
set east_corridor 140.0
