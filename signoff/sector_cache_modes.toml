# The modes of releases 1.1 to 2.0, with clk_core at the period of the constraints (8.47 ns).
[[mode]]
name = "func"
sdc = ["constraints/sector_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sector_cache_shift.sdc"]
