# The kit's extra DRC rules on the routed layout of release 1.5, in a run of their own with `--only drc`
# (make lowpower-extra-rules). Everything else is the level's whole run.
name = "sector_cache_lowpower"
include = ["signoff/sector_cache_lowpower.limits.toml", "signoff/sector_cache_modes.toml",
    "signoff/sector_cache_rules.toml", "signoff/power_feed_lowpower.toml"]
design = "build/lowpower/design.json"

[files]
synth = "build/lowpower/synth/sector_cache.v"
def = "build/lowpower/final/sector_cache.def"
gds = "build/lowpower/final/sector_cache.gds"

[decks]
extra_rules = true
