# Release 1.3: the bench's reference model and checks corrected after those of release 1.2. The RTL is release 1.2's,
# so the layout is a copy of the changed layout of release 1.2, the reference of equivalence is the change's
# synthesis, and the copy brings only its bench and model.
name = "sector_cache_reference"
include = ["signoff/sector_cache.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml", "signoff/power_feed.toml"]
design = "build/reference/design.json"

[files]
synth = "build/eco/synth/sector_cache.v"
def = "build/reference/final/sector_cache.def"
gds = "build/reference/final/sector_cache.gds"

# The kit's extra rules run in a run of their own on the same GDS (sector_cache_hit_disable_extra_rules.toml).
[decks]
extra_rules = false

# BASE LAYERS
# The layout is the change of release 1.2 on the base layers of release 1.1, which the sign-off compares as it did
# for release 1.2. That the layout is release 1.2's, byte for byte, is checked where it is copied, because the
# frozen check refuses a start that is the final layout itself.
[frozen]
start = "build/final/sector_cache.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_c43_flop0"]
reason = "the claimed spare flop of release 1.2 that holds CONTROL.hit_disable joins a leaf of the core clock tree"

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
