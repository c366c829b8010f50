# Release 2.0, the compact derivative: the function of release 1.2 from the patched copy under build/compact, taken
# through the whole flow on its own outline.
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
