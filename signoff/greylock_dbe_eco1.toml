# Greylock-DBE ECO 1 sign-off configuration
include = ["signoff/greylock_dbe_eco1.limits.toml", "signoff/greylock_dbe_eco1_frozen.toml", "signoff/greylock_dbe_eco1_common.toml", "signoff/greylock_dbe_eco_common.toml"]

# The kit's main rules only, as at a release of a design over 10,000 cells.
# The extra rules take two hours on this die on eight threads, their slowest
# part (latch-up rules LU.c and LU.c1) 1 hour 53 minutes on one thread (run
# 31), against about 15 minutes for this run's drc check. They run from
# signoff/greylock_dbe_eco1_drc.toml, which shares every other setting, as
# a step of make signoff beside the project's checks after this run.
[decks]
extra_rules = false
