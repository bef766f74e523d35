Run 42: the strict antenna check on release 1.4's rebuilt base layout
======================================================================

A clean clone of commit 19ae3d3 with an empty build folder ran ``make
signoff`` from 16:47; it was stopped once ``make final`` had written
release 1.0's GDS (17:47), since the layouts of every level were to change.
Its stages took: synthesis 35 s, placement 134 s, scan 27 s, clock tree
188 s, routing 879 s, post-route ECO about 13 minutes, final stage with
three antenna rounds about 12 minutes, and the GDS.

``scripts/antenna_strict.py`` (``make antenna-strict``, four threads) ran
on that GDS from 17:48 to 18:07 and failed, as it must on this layout:

=========================  =========
Rule                       Markers
=========================  =========
Ant.b_Metal2               10
Ant.b_Metal3               28
Ant.b_Metal4               38
Ant.b_Metal5               38
Ant.b_TopMetal1            38
Ant.b_TopMetal2            38
=========================  =========

A gate over the ratio on one layer stays over it on every layer above, so
the 190 markers are 38 gate polygons, with cumulative ratios of 200 to 253
against 200, most of them in pairs at one x position. The worst ones:

===============================  =======  ==================
Gate polygon (lower left, um)    Ratio    First failing layer
===============================  =======  ==================
(2111.755, 999.465)              253      Metal3
(206.1, 1615.185)                241      Metal2
(1997.69, 101.76)                229      Metal3
(227.01, 1615.185)               227      Metal2
(1737.435, 1679.445)             226      Metal3
(2100.535, 986.83)               225      Metal3
===============================  =======  ==================

The same GDS passes the sign-off command's antenna check and the router's,
which do not see the metal and gates inside the macros. ``make
macro-diodes`` on the clock-tree database of the same build failed with all
3,910 macro pins without a diode.
