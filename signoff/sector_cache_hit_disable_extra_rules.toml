# The kit's extra DRC rules on the changed layout of release 1.2, in a run of their own with `--only drc`
# (make eco-extra-rules). Everything else is the change's whole configuration.
name = "sector_cache_hit_disable"
include = ["signoff/sector_cache.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml", "signoff/power_feed.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sector_cache.v"
def = "build/eco/final/sector_cache.def"
gds = "build/eco/final/sector_cache.gds"

[decks]
extra_rules = true
