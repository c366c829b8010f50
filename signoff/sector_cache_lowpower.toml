# Release 1.5: the block of release 1.4 with its power recovered, from the copy under build/lowpower, taken through
# the whole flow on every layer, with the limits of the block and the power goal.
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

# The kit's extra rules run in a run of their own (sector_cache_lowpower_extra_rules.toml).
[decks]
extra_rules = false

# DROP-IN FOR RELEASE 1.4
# Every layer may change, but the chip keeps the pins, their order and the outline of release 1.4 (build/respin,
# make respin-gds), which are those of release 1.2.
[frozen]
start = "build/respin/final/sector_cache.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = []
