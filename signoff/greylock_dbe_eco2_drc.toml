# Greylock-DBE ECO 2 DRC with the kit's extra rules
# Run with --only drc and eight threads (make eco2-drc-extra, a step of make
# signoff), as for ECO 1, whose extra rules took two hours with no marker
# (run 31).
include = ["signoff/greylock_dbe_eco2.limits.toml", "signoff/greylock_dbe_eco2_frozen.toml", "signoff/greylock_dbe_eco2_common.toml", "signoff/greylock_dbe_eco_common.toml"]
name = "greylock_dbe_eco2"
patience = 8

[decks]
extra_rules = true
