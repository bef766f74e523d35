Run 34: make signoff to its last step, the kit's extra DRC rules included
=========================================================================

``make signoff`` in a fresh clone of commit b1dfe16, beside the lock
folder, with an empty build folder, started at 04:00 on this machine's
clock as the first run of the session, on a new machine with no build
results. Commit b1dfe16 has the ``make signoff`` of commits d3338b3 and
de2a69e: after ECO 1's sign-off, ``make eco1-closing-checks`` runs ``make
eco1-checks`` beside the kit's extra DRC rules on ECO 1's GDS
(``signoff/greylock_dbe_eco1_drc.toml --only drc -j 8``). Run 32 (commit
1ee6da9) ended before that step existed. The commits after b1dfe16 change
records and comments, and the dry-run branch of ``eco1-closing-checks``,
which a real run does not take. From 05:03 run 35 (the extra rules on
release 1.0's GDS, eight threads) ran beside it.

=====================================================  ===========  ================================================
Step                                                   Ended        Result
=====================================================  ===========  ================================================
``make final`` (release 1.0, synthesis to GDS)         05:03        63 minutes; antenna clean after the third round
release 1.0's sign-off, beside the ECO 1 stage         05:23        SIGNOFF PASS greylock_dbe: 30 passed; not
                                                                    applicable: frozen, rebuilt, levels, record
ECO 1 stage (``eco1-final``)                           05:37        proof before routing: EQUIVALENCE PASS, 21,137
                                                                    compare points
``eco1-frozen``                                        05:39        the committed frozen table equals the
                                                                    databases' table
ECO 1's sign-off (``eco1-signoff``)                    06:02        SIGNOFF PASS greylock_dbe_eco1: 31 passed; not
                                                                    applicable: rebuilt, levels, record
project checks, views, self-tests (``eco1-checks``)    06:46        every step passed (below)
the kit's extra DRC rules on ECO 1's GDS               08:27        drc PASS, no marker, 8702 s
=====================================================  ===========  ================================================

Sign-off figures
----------------

Both ``--record`` runs left ``runs/signoff.csv`` unchanged, so the
figures that it holds (runs 26 and 28) came out the same. The figures
below are read from this run's two ``report.json`` files; each equals the
README's and run 32's.

==============================================  ==========================  ==========================
Figure                                          Release 1.0                 Release 1.1
==============================================  ==========================  ==========================
worst setup slack (func, slow corner)           +0.142 ns                   +0.146 ns
worst hold slack (fast corner)                  +0.010 ns (func)            +0.027 ns (each mode)
logic cells                                     54,055                      54,051
utilization                                     56.2%                       56.2%
full-load power, slow corner                    148.8 mW                    148.9 mW
static IR drop (sign-off)                       0.73%                       0.73%
DRC markers, the kit's main rules               0                           0
ECO goals: added, removed, resized, moved                                   426, 160, 9, 0
nets rerouted                                                               1,059
==============================================  ==========================  ==========================

The ECO stage's own log gives the same steps as run 27's record: the
func pass from setup -0.656 ns to +0.058 ns with seven release sizes given
back in two rounds, the second func pass to +0.120 ns, and no antenna
net after the final stage's first round.

Earlier builds were lost with the machines that made them, so the layouts
are compared by figure here, not by file. For later runs, the SHA-256 of
this run's netlists and DEF files:

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
release 1.0 ``final/greylock_dbe.v``        65d6096821e834faacce1db329f4963df4d2fffae9e7092f83cd24f9740cff4c
release 1.0 ``final/greylock_dbe.def``      b02227a7d25cee837bda92e0e0e247d09fc20daa698e8af36e101f81862ee8c7
release 1.1 ``final/greylock_dbe.v``        a1d9deef492620e84d848b1c0e5b4c2c4f42379dca38230979e0333eee591a33
release 1.1 ``final/greylock_dbe.def``      111b75692688ad166afffe2eeada000f825d41cbcaa7b057e1fb2433aaddc0ec
==========================================  ================================================================

Project checks on ECO 1's database
----------------------------------

``make eco1-checks`` ran from 06:02 to 06:46 beside the extra rules, and
every step passed with the figures of run 32 and the README:

* shift flush through the 16 chains on the final netlist: SHIFT PASS;
* hold buffers: 1,539, 2.05% of the cell area against 10%;
* four-state run on the patched RTL: XCHECK PASS;
* idle power 14.3% (limit 15%); shift IR drop 0.72%; IR maps 1.40% at 1.25
  times full load (limit 2%);
* macro supply: PASS, a via on every one of the 1,896 macro supply pin
  shapes;
* supply current: worst segment at 0.902 of the kit's limit, worst via
  array at 0.369;
* shift hold by group: worst 0.046 ns within a group (shift_clk2 to
  itself, at scan inputs), at least 15.06 ns between groups; the tie
  report: 10,450 tie cells;
* views: every view read back (GDS, LEF, both netlists, and the timing
  model of each mode at each corner against the block's arcs);
* pin order equal to release 1.0's;
* self-tests, each failing as it must: two swapped pins, the ECO proof on
  release 1.0's netlist (28 different), the frozen table's writer on an
  unswept cell and on a moved release cell, the repair stage's stop on a
  moved release cell, and the target scripts' self-tests (TARGETS SELFTEST
  PASS).

The four IR maps that ``make ir-maps`` wrote and the layout picture are
byte-equal to the committed ``runs/ir`` maps (run 32) and
``runs/layout.png`` (run 27).

The kit's extra DRC rules on ECO 1's GDS
----------------------------------------

``make eco1-closing-checks`` ran ``signoff run
signoff/greylock_dbe_eco1_drc.toml --only drc -j 8 --out
build/signoff/eco1_drc_extra`` from 06:02 to 08:27: ``PASS drc 3 of 3
items passed, 8702 s`` (gds/wires 0 missing, gds/cells 0 differ, 862
KLayout rules), no marker in any part. The longest part, LU.c and LU.c1,
took 8,202 s at 2.5 GB (6,805 s in run 31, 8,392 s in run 35 on release
1.0's GDS). Run 35 ran beside it until 07:31.

Result
------

``make signoff`` from a clean checkout ran to its last step with exit 0 at
08:27, 4 hours 27 minutes after its start: SIGNOFF PASS for ``greylock_dbe`` and
``greylock_dbe_eco1``, every project check, view read-back and self-test,
and the kit's extra DRC rules on ECO 1's GDS with no marker. This is
release 1.1's release run.

After the run, ``make eco1-closing-checks`` of commit cec27c2, whose dry
run only prints the DRC command, was run on this run's build with two
fast steps named in place of the real ones (``ECO1_CHECKS`` and
``ECO1_DRC_COMMAND``): it passed with ``eco1-pin-order`` and ``true``,
failed with a DRC command that fails (``false``), failed with an unknown
checks target, and ``make -n`` started nothing and wrote no log.

