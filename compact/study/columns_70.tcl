# Cells and macros at 70%: 355 rows of 3,914 sites.
compact_outline 355 3914
set target_utilization 0.70
set utilization_limits {0.68 0.72}
