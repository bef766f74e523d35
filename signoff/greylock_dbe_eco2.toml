# Greylock-DBE ECO 2 sign-off configuration
include = ["signoff/greylock_dbe_eco2.limits.toml", "signoff/greylock_dbe_eco2_frozen.toml", "signoff/greylock_dbe_eco2_common.toml", "signoff/greylock_dbe_eco_common.toml"]

# The kit's main rules only, as at a release of a design over 10,000 cells.
# The extra rules run from signoff/greylock_dbe_eco2_drc.toml, which shares
# every other setting, as a step of make signoff beside the project's
# checks after this run.
[decks]
extra_rules = false
