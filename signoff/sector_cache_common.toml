# The configuration shared by the whole run (sector_cache.toml), the run of the kit's extra DRC rules
# (sector_cache_extra_rules.toml) and the run of the static drop on other feed points
# (sector_cache_feed.toml). Each names its own feed points.
include = ["signoff/sector_cache.limits.toml", "signoff/sector_cache_modes.toml", "signoff/sector_cache_rules.toml"]
design = "design.json"

[files]
synth = "build/synth/sector_cache.v"
def = "build/final/sector_cache.def"
gds = "build/final/sector_cache.gds"
