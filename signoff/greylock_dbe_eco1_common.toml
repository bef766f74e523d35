# Greylock-DBE ECO 1: the parts of the sign-off configuration that the
# sign-off run and the extra-rule DRC run share
design = "eco/design.json"

# The layout under judgement; -D final=FOLDER points at a saved copy
[vars]
final = "build/greylock_dbe_eco1/final"

[files]
synth = "build/greylock_dbe_eco1/synth/greylock_dbe.v"
odb = "$final/greylock_dbe.odb"
gds = "$final/greylock_dbe.gds"

# Review finding R9: the two-port wrappers' assertion must catch a
# same-address read and write
[[fault]]
patch = "tests/faults/delay_collision.patch"
build = "make eco1-sources"
fails = "bench"

# ECO 1 against release 1.0's final database: the [frozen] table, with
# every added, swept and refilled cell by name, is generated into
# signoff/greylock_dbe_eco1_frozen.toml (make eco1-frozen checks it)

# The ECO's own size targets (review finding E5), from the trial splice of
# run 21: 387 cells added and 160 swept by the splice, 245 release nets
# whose wires were dropped, and no release cell moved. The repair and
# antenna rounds that the trial did not run get room for about 110 cells
# and for the nets that their detailed routes rip up and route again.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
