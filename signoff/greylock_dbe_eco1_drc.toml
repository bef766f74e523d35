# Greylock-DBE ECO 1 DRC with the kit's extra rules
# Run with --only drc and eight threads (make eco1-drc-extra, a step of make
# signoff, and make release-drc-extra for release 1.0's GDS). The command
# then runs the extra rules in six parts, four at a time, beside the main
# rules in parts; on this die they took two hours, the longest part (LU.c
# and LU.c1) 1 hour 53 minutes on one thread, with no marker (run 31). With
# two threads or fewer the extra rules run as one part on one thread, which
# had not ended after 3 hours 35 minutes (run 29). A patience of 8 let that
# part run on.
include = ["signoff/greylock_dbe_eco1.limits.toml", "signoff/greylock_dbe_eco1_frozen.toml", "signoff/greylock_dbe_eco1_common.toml", "signoff/greylock_dbe_eco_common.toml"]
name = "greylock_dbe_eco1"
patience = 8

[decks]
extra_rules = true
