# Flow settings with a core 200 um narrower than the fixed outline, which the
# synthesized netlist fills at about 58%: the floorplan must stop.
source flow/settings.tcl

set die_outline {0 0 1979.52 1564.92}
set core_outline {10.08 11.34 1969.44 1553.58}
