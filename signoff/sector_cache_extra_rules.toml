# The kit's extra DRC rules on the routed layout, run once on a closed layout with `--only drc`
# (make signoff-extra-rules). Everything else is the whole run's configuration.
name = "sector_cache"
include = ["signoff/sector_cache_common.toml", "signoff/power_feed.toml"]

[decks]
extra_rules = true
