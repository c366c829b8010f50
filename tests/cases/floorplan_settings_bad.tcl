source flow/settings.tcl

set target_utilization 0.60
set signal_layers Metal2-TopMetal1
set scan_chain_count 4
