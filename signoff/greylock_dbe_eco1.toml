# Greylock-DBE ECO 1 sign-off configuration
include = ["signoff/greylock_dbe_eco1.limits.toml", "signoff/greylock_dbe_eco1_frozen.toml", "signoff/greylock_dbe_eco1_common.toml"]

# The kit's main rules only, as at a release of a design over 10,000 cells.
# The extra-rule parts of the deck ran past an hour on this die without
# finishing (run 4), so they run once outside the sign-off run, from
# signoff/greylock_dbe_eco1_drc.toml, which shares every other setting.
[decks]
extra_rules = false
