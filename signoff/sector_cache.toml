# The whole run of the sign-off command.
name = "sector_cache"
include = ["signoff/sector_cache_common.toml", "signoff/power_feed.toml"]

# DECKS
# The kit's extra rules run on one core and take longer than the rest of the deck on a die of this size; the
# release run of the command leaves them out above 10,000 cells too. They run in a run of their own
# (sector_cache_extra_rules.toml, make signoff-extra-rules).
[decks]
extra_rules = false
