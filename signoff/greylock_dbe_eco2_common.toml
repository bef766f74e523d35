# Greylock-DBE ECO 2: the parts of the sign-off configuration that the
# sign-off run and the extra-rule DRC run share
design = "eco/eco2/design.json"

# The layout under judgement; -D final=FOLDER points at a saved copy
[vars]
final = "build/greylock_dbe_eco2/final"

[files]
synth = "build/greylock_dbe_eco2/synth/greylock_dbe.v"
odb = "$final/greylock_dbe.odb"
gds = "$final/greylock_dbe.gds"

# Review finding R9: the two-port wrappers' assertion must catch a
# same-address read and write
[[fault]]
patch = "tests/faults/delay_collision.patch"
build = "make eco2-sources"
fails = "bench"

# ECO 2 against ECO 1's final database: the [frozen] table is generated into
# signoff/greylock_dbe_eco2_frozen.toml (make eco2-frozen checks it)

# The ECO's own size targets, from the splice of run 39 before its repair
# passes: 113 cells added and 60 swept, 83 nets whose wires were dropped,
# and no cell of ECO 1 moved. The read hold changes the cones of the read
# pointer and address, so the splice rebuilds them. The repair and antenna
# rounds get room for about 70 more cells (ECO 1's added 39 to its splice)
# and 15 more removed, and for seven times the nets dropped (ECO 1 rerouted
# 4.3 times its own).
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
