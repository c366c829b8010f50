# The kit's extra DRC rules on the speed grade's routed layout, in a run of their own with `--only drc`
# (make fast-extra-rules). Everything else is the speed grade's whole run.
name = "sector_cache_fast"
include = ["signoff/sector_cache_fast.limits.toml", "signoff/sector_cache_rules.toml",
    "signoff/power_feed_fast.toml"]
design = "build/fast/design.json"

[files]
synth = "build/fast/synth/sector_cache.v"
def = "build/fast/final/sector_cache.def"
gds = "build/fast/final/sector_cache.gds"

# MODES
# The constraints take the grade's clk_core period from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/sector_cache_func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/sector_cache_shift.sdc"]

[decks]
extra_rules = true
