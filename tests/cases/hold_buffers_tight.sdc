source constraints/sector_cache_func.sdc

# HOLD MARGIN
# Beyond the worst hold slack of every class on the closed layout.
set_clock_uncertainty -hold 0.5 [all_clocks]
