Run 40: make signoff from a clean checkout of release 1.3
=========================================================

A clean clone of commit 607ba24 with an empty build folder, on a machine
with 15 cores. ``make signoff`` ran from 04:43 to 09:34 (4 hours 50 minutes) and returned 0:

===========================================  ===========  ==================================================
Step                                         Ran          Result
===========================================  ===========  ==================================================
``make final`` (release 1.0)                 04:43-05:52  GDS; ``final/greylock_dbe.v`` and ``.def`` equal
                                                          to run 34's (SHA-256 65d6096821e834fa,
                                                          b02227a7d25cee83)
release 1.0's sign-off run                   05:52-06:15  SIGNOFF PASS greylock_dbe: 29 passed
ECO 1 stage                                  05:52-06:37  ``final/greylock_dbe.v`` and ``.def`` equal to
                                                          run 34's (a1d9deef492620e8, 111b75692688ad16)
ECO 1's sign-off run                         06:37-06:59  SIGNOFF PASS greylock_dbe_eco1: 30 passed
ECO 2 stage                                  06:37-07:15  EQUIVALENCE PASS, 21,141 points; final
                                                          files equal to run 39's
ECO 2's sign-off run                         07:15-07:37  SIGNOFF PASS greylock_dbe_eco2: 30 passed
``eco1-checks``, then ``eco2-checks``        07:37-09:23  every step passed
the kit's extra DRC rules on ECO 2's GDS     07:15-09:33  drc PASS, 3 of 3 items, 8,294 s; no
                                                          marker, density not checked
===========================================  ===========  ==================================================

The clone sat outside the folder that holds the locked limits, so each
level's ``lock`` check read "not applicable". The same ``signoff/`` files
give ``PASS lock 2 of 2`` at each level and ``LOCK PASS`` in the
repository's own folder at commit eec2f74, whose files under ``signoff/``
equal 607ba24's.

Each verdict line also reads ``not applicable: lock, rebuilt, levels,
record`` (release 1.0: ``lock, frozen, rebuilt, levels, record``).
Release 1.0's and ECO 1's runs left ``runs/signoff.csv`` as it was, and
ECO 2's rewrote its own rows with this layout's figures.

==================================  =====================  =====================  =====================
Figure                              Release 1.0            Release 1.1            Release 1.3
==================================  =====================  =====================  =====================
bench runs, gate-level runs         11 runs, 22 of 22      12 runs, 24 of 24      12 runs, 24 of 24
line coverage                       1,007 of 1,007         1,020 of 1,020         1,028 of 1,028
branch coverage                     441 of 441             446 of 446             451 of 451
mutants, all and control            28 of 30, 18 of 20     28 of 30, 18 of 20     28 of 30, 18 of 20
rtl check on random runs            87 of 29,590 points    86 of 29,602           87 of 29,608
worst setup (func, slow)            +0.142 ns              +0.146 ns              +0.144 ns
worst hold                          +0.010 ns              +0.027 ns              +0.028 ns
logic cells                         54,055                 54,051                 54,060
full-load power, slow corner        148.8 mW               148.9 mW               148.9 mW
static IR drop (sign-off)           0.73%                  0.73%                  0.73%
ECO goals: added, removed,                                 426, 160, 9, 0;        126, 60, 0, 0;
resized, moved; nets rerouted                              1,059                  330
==================================  =====================  =====================  =====================

The mutant survivors are those of runs 37 and 39 at every level (22, 29,
93 and 109).

Project checks (``eco1-checks`` and ``eco2-checks``):

================================================  =========================  =========================
Check                                             Release 1.3 (ECO 2)        Release 1.1 (ECO 1)
================================================  =========================  =========================
shift flush through the 16 chains                 SHIFT PASS                 SHIFT PASS
hold buffers                                      1,540, 2.05% against 10%   1,539, 2.05%
four-state run on the patched RTL                 XCHECK PASS                XCHECK PASS
abort-word proof and its self-test                LINK ABORT PROOF PASS;     not run (ECO 2 only)
                                                  FAIL without the read hold
idle power over full load (standard cells)        14.31% against 15%         14.31%
shift IR drop, 1.25 times the worst group         0.72% against 2%           0.72%
IR maps, 1.25 times full load                     1.40% against 2%           1.40%
supply current, worst segment ratio               0.903                      0.902
macro supply connections                          PASS                       PASS
views, pin order, self-tests                      passed                     passed
================================================  =========================  =========================

The excerpts in ``runs/eco2/`` (idle power, IR maps, shift IR, supply
current, shift hold by group, splice, timing summary) and
``runs/eco1/supply_current.txt`` come from this run, and ``runs/layout.png``
from its ``make layout-picture`` on ECO 2. ``runs/eco2/reset_to_ports.txt``
is run 39's, on a database whose netlist and DEF equal this run's.

