# Greylock-DBE ECO 1 DRC with the kit's extra rules
# Run with --only drc, outside the sign-off run, because the extra rules
# take over two and a half hours on this die (run 25).
include = ["signoff/greylock_dbe_eco1.limits.toml", "signoff/greylock_dbe_eco1_frozen.toml", "signoff/greylock_dbe_eco1_common.toml"]
name = "greylock_dbe_eco1"
patience = 8

[decks]
extra_rules = true
