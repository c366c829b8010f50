# The static drop with the chip's TopMetal2 straps at another pitch than the specification assumes
# (make feed-sensitivity FEED_PITCH=um). The feed points are written to the build folder for the run.
name = "sector_cache"
include = ["signoff/sector_cache_common.toml", "build/signoff/power_feed_other.toml"]

[decks]
extra_rules = false
