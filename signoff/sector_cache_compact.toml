# The compact derivative: the function of release 1.2 with the function fixes of release 2.3, from the patched copy
# under build/compact, taken through the whole flow on its own outline.
name = "sector_cache_compact"
include = ["signoff/sector_cache_compact.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml",
    "signoff/power_feed_compact.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/sector_cache.v"
def = "build/compact/final/sector_cache.def"
gds = "build/compact/final/sector_cache.gds"

# The kit's extra rules run in a run of their own, as for the block (sector_cache_compact_extra_rules.toml).
[decks]
extra_rules = false

# DROP-IN FOR RELEASE 2.0
# Every layer may change, but the chip keeps the pins, their order and the outline of release 2.0 (build/compact20,
# make compact20-gds).
[frozen]
start = "build/compact20/final/sector_cache.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = []
