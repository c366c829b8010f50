# The speed grade of the compact derivative: clk_core at 7.50 ns, from the copy under build/fast with the grade's
# own patches and the function fixes of release 2.4 after the change of release 1.2, taken through the whole flow
# on the derivative's outline.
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

# The kit's extra rules run in a run of their own (sector_cache_fast_extra_rules.toml).
[decks]
extra_rules = false

# DROP-IN FOR RELEASE 2.2
# Every layer may change, but the chip keeps the pins, their order and the outline of release 2.2 (build/fast22,
# make fast22-gds).
[frozen]
start = "build/fast22/final/sector_cache.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = []
