# The metal-only change of release 1.2 (CONTROL.hit_disable) on the routed layout of release 1.1: the patched RTL and
# bench, the patched RTL's synthesized netlist as the reference of equivalence, and the changed layout.
name = "sector_cache_hit_disable"
include = ["signoff/sector_cache.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml", "signoff/power_feed.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sector_cache.v"
def = "build/eco/final/sector_cache.def"
gds = "build/eco/final/sector_cache.gds"

# The kit's extra rules run in a run of their own, as for release 1.1 (sector_cache_hit_disable_extra_rules.toml).
[decks]
extra_rules = false

# BASE LAYERS
# The change reroutes on Metal1 to Metal5 and Via1 to Via4, so the contacts, the grid's TopVia1 and TopMetal1 and the
# chip's TopVia2 and TopMetal2 must stay as released. The claimed flop is a new sink of the core clock tree.
[frozen]
start = "build/final/sector_cache.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_c43_flop0"]
reason = "the claimed spare flop that holds CONTROL.hit_disable joins a leaf of the core clock tree"

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0
