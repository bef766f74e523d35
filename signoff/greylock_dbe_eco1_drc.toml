# Greylock-DBE ECO 1 DRC with the kit's extra rules
# Run with --only drc, outside the sign-off run, because the extra rules
# take over an hour on this die.
include = "signoff/greylock_dbe_eco1.toml"
name = "greylock_dbe_eco1"
patience = 8

[decks]
extra_rules = true
