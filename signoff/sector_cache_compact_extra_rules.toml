# The kit's extra DRC rules on the derivative's routed layout, in a run of their own with `--only drc`
# (make compact-extra-rules). Everything else is the derivative's whole run.
name = "sector_cache_compact"
include = ["signoff/sector_cache_compact.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml",
    "signoff/power_feed_compact.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/sector_cache.v"
def = "build/compact/final/sector_cache.def"
gds = "build/compact/final/sector_cache.gds"

[decks]
extra_rules = true
