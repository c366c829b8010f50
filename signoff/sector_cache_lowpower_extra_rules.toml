# The kit's extra DRC rules on the routed layout of release 1.5, in a run of their own with `--only drc`
# (make lowpower-extra-rules). Everything else is the level's whole run.
name = "sector_cache_lowpower"
include = ["signoff/sector_cache_lowpower.limits.toml", "signoff/sector_cache_modes.toml",
    "signoff/sector_cache_rules.toml", "signoff/power_feed_lowpower.toml"]
design = "build/$level/design.json"

# An attempt in a folder of its own is judged with -D level=lowpower_NAME.
[vars]
level = "lowpower"

[files]
synth = "build/$level/synth/sector_cache.v"
def = "build/$level/final/sector_cache.def"
gds = "build/$level/final/sector_cache.gds"

[decks]
extra_rules = true
