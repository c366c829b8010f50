# Spines that cross a macro turned once onto a path clear of the macros. The
# spine of sram_clock_root13350 stepped over u_slot1 from north to south, and
# the router took that 296 um stage around the macro's west end in 1,377 um.
set spine_macro_crossing turn
