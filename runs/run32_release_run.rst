Run 32: release 1.1's release run, make signoff to its end
==========================================================

``make signoff`` in a fresh clone of commit 1ee6da9, beside the lock
folder, with an empty build folder, started at 00:35 on this machine's
clock, three minutes after run 31's extra-rule DRC on release 1.1's GDS,
which ran beside it on eight threads until 02:32. Commit 1ee6da9 is
0e4f53e (run 30) with the records of runs 29 and 30, the frozen writer's
self-test on a moved cell, and the self-test of the repair stage's stop
on a moved release cell. The run ended at 03:01 with exit 0, 2 hours 25
minutes after its start.

=====================================================  ===========  ================================================
Step                                                   Ended        Result
=====================================================  ===========  ================================================
``make final`` (release 1.0, synthesis to GDS)         01:35        the same layout as run 26 (DEF byte-equal;
                                                                    ``strmcmp`` finds no difference in the GDS)
release 1.0's sign-off, beside the ECO 1 stage         01:53        SIGNOFF PASS greylock_dbe: 30 passed; not
                                                                    applicable: frozen, rebuilt, levels, record
ECO 1 stage (``eco1-final``)                           02:07        proof before routing: EQUIVALENCE PASS, 21,137
                                                                    compare points; final netlist byte-equal to
                                                                    run 27's, GDS equal by ``strmcmp``
``eco1-frozen``                                        02:07        the committed frozen table equals the
                                                                    databases' table
ECO 1's sign-off (``eco1-signoff``)                    02:26        SIGNOFF PASS greylock_dbe_eco1: 31 passed; not
                                                                    applicable: rebuilt, levels, record
project checks, views, self-tests (``eco1-checks``)    03:01        every step passed (below)
=====================================================  ===========  ================================================

Sign-off figures
----------------

Every figure of both levels' ``report.json`` equals runs 26 and 28, and
every check item has the same status and text but for the folder that it
names; only the RTL simulation's run time differs (2.9 s and 3.9 s).
``--record`` left ``runs/signoff.csv`` unchanged.

==============================================  ==========================  ==========================
Figure                                          Release 1.0 (runs 26, 32)   Release 1.1 (runs 28, 32)
==============================================  ==========================  ==========================
worst setup slack (func, slow corner)           +0.142 ns                   +0.146 ns
worst hold slack (fast corner)                  +0.010 ns (func)            +0.027 ns (shift, capture)
logic cells                                     54,055                      54,051
utilization                                     56.2%                       56.2%
full-load power, slow corner                    148.8 mW                    148.9 mW
static IR drop (sign-off)                       0.73%                       0.73%
DRC markers, the kit's main rules (590)         0                           0
ECO goals: added, removed, resized, moved                                   426, 160, 9, 0
nets rerouted                                                               1,059
==============================================  ==========================  ==========================

Project checks on ECO 1's database
----------------------------------

``make eco1-checks`` ran to its end for the first time inside one ``make
signoff``. Each figure equals the README's for release 1.1 (runs 27 and
28):

* shift flush through the 16 chains on the final netlist: SHIFT PASS, 0
  wrong bits;
* hold buffers: 1,539, 2.05% of the cell area against 10%;
* four-state run on the patched RTL: XCHECK PASS;
* idle power 14.3% (limit 15%); shift IR drop 0.72%; IR maps 1.40% at 1.25
  times full load (limit 2%);
* macro supply: every one of the 1,896 macro supply pin shapes has a via;
* supply current: worst ratio 0.902 of the kit's limit;
* layout picture, shift hold by group and the tie report. This record
  first gave 0.053 ns (shift_clk3 to itself) as the worst group; that is
  shift_clk3's own figure, and the worst over the groups is 0.046 ns
  (shift_clk2 to itself, at scan inputs) in run 34, on the same layout,
  as in the ECO 1 stage's report (run 27). Run 32's log was lost with its
  machine, so it was not read again;
* views: every view read back (GDS, LEF, both netlists, and the timing
  model of each mode at each corner against the block's arcs);
* pin order equal to release 1.0's;
* self-tests, each failing as it must: two swapped pins, the ECO proof on
  release 1.0's netlist (28 different), the frozen table's writer on an
  unswept cell and on a moved release cell, the repair stage's stop on a
  moved release cell (first run inside ``make signoff``), and the target
  scripts' self-tests (TARGETS SELFTEST PASS).

The IR maps in ``runs/ir/`` come from this run's ``make ir-maps`` on
release 1.1's database (full load and the worst shift group, VDD and
VSS).

Result: release 1.1's release run. One ``make signoff`` from a clean
checkout reaches SIGNOFF PASS for ``greylock_dbe`` and
``greylock_dbe_eco1`` and every project check, view read-back and
self-test, in 2 hours 25 minutes. The kit's extra DRC rules ran beside it
(run 31); later commits make them the last step of ``make signoff``, run
on this run's build as run 33, which the machine's shutdown ended before its DRC step (runs table).
