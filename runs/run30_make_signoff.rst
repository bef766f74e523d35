Run 30: make signoff from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit 0e4f53e, beside the lock
folder, with an empty build folder, started at 21:40 on this machine's
clock, while run 29's two extra-rule DRC runs were going on beside it:

=====================================================  ===========  ================================================
Step                                                   Ended        Result
=====================================================  ===========  ================================================
``make final`` (release 1.0, synthesis to GDS)         22:44        same GDS size as run 26's (100,297,668 bytes)
release 1.0's sign-off, beside the ECO 1 stage         23:05        SIGNOFF PASS greylock_dbe: 30 passed; not
                                                                    applicable: frozen, rebuilt, levels, record
ECO 1 stage (``eco1-final``)                           23:20        final netlist byte-equal to run 27's
``eco1-frozen``                                        23:21        the committed frozen table equals the
                                                                    databases' table
ECO 1's sign-off (``eco1-signoff``)                    23:42        SIGNOFF PASS greylock_dbe_eco1: 31 passed; not
                                                                    applicable: rebuilt, levels, record
project checks and views on ECO 1 (``eco1-checks``)    not ended    passed up to the views at landing (below)
=====================================================  ===========  ================================================

The sign-off figures equal runs 26 and 28: release 1.0 setup +0.142 ns and
hold +0.010 ns, release 1.1 setup +0.146 ns and hold +0.027 ns, cells
moved 0, cells added 426, nets rerouted 1,059, 148.9 mW and 0.73% static
drop. The record check wrote the same figures to ``runs/signoff.csv``,
which did not change. The ECO stage's repair passes gave the same figures
as run 27, the sizes given back included.

``make eco1-checks`` had not ended when the work was landed at 00:15,
which stopped it inside ``make views``. Up to then each check had passed
with run 27's figures: shift flush (SHIFT PASS), hold buffers (HOLD CHECK
PASSED), the four-state run (XCHECK PASS), idle power 14.3%, shift IR
0.72%, IR maps 1.40%, macro supply (no shape without a via), supply
current (worst ratio 0.902), the layout picture, shift hold by group and
the tie report. The views, the pin-order comparison and the self-tests
did not run in this run; they passed when the steps of ``make
eco1-checks`` ran one by one on run 27's database, which this run's
database equals. So ``make signoff`` is shown
to reach both verdicts from a clean checkout in 2 hours 2 minutes, and
its last step is not shown to its end here.
