Run 28: sign-off of ECO 1 (release 1.1) on run 27
=================================================

``make eco1-signoff`` at commit 5399f51 on run 27's database: first
``make eco1-frozen``, which regenerated the frozen table from the two final
databases and found it equal to the committed one, then ``signoff run
signoff/greylock_dbe_eco1.toml --record -j 6``, 20:57 to 21:19 on this
machine's clock (22 minutes), in the clone that sits beside the lock
folder. The ECO level's configuration now leaves the kit's extra DRC rules
out (``[decks] extra_rules = false``), as release 1.0's does; run 24 had
run them by default, and its drc check had not ended after 75 minutes. The
extra rules run on their own (run 29). ::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  electrical   28 of 28 items passed, 195 s
    PASS  slack        63 of 63 items passed, 200 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  coverage     9 of 9 items passed, 262 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  lvs          16 of 16 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  rtl          7 of 7 items passed, 1163 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 19 s
    SIGNOFF PASS greylock_dbe_eco1: 31 passed; not applicable: rebuilt, levels, record

Figures
-------

=====================================  ==========================================================
Item                                   Figure
=====================================  ==========================================================
setup slack                            +0.146 ns (func, slow corner); shift +3.881, capture +28.274
hold slack                             +0.027 ns (shift and capture, fast corner); func +0.027
                                       (fast), +0.046 (typical), +0.065 (slow)
power in the full-load window          148.9 mW
static IR drop                         0.73% VDD, 0.72% VSS (at most 1.6%)
ECO goals (frozen figures)             cells added 426 (at most 500), removed 160 (200),
                                       resized 9 (20), **moved 0 (0)**, nets rerouted 1,059
                                       (1,300)
frozen                                 ports, pins, pin order, outline, placement and clock tree:
                                       0 changes beyond the 160 swept cells and 5 clock-tree
                                       changes that the table names
bench, gatesim                         16 of 16; 24 of 24 (synthesized and final netlists, 12
                                       runs each, from four starts)
mutants                                28 of 30, 18 of 20 in control
coverage                               lines 1,019 of 1,019, branches 442 of 442, with the four
                                       written exclusions (14 of 639 points)
drc                                    590 rules of the kit's main deck, no marker
=====================================  ==========================================================

The sign-off command's hold figure is its worst over every mode and
corner: +0.027 ns at the fast corner. The flow's own timing report
(``eco1-timing``, run 27) reads +0.038 ns for func at the fast corner; the
two differ in how they load the corners.

The rtl check is not a full proof
---------------------------------

As in release 1.0 (runs 22 and 26), the rtl check passed with the note
"not a full proof: 86 of 29602 compare points rest on 20000 random
cycles". ``rtl/points.txt`` of this run lists them:

===============================================================  ======
Registers left to random runs                                    Bits
===============================================================  ======
``u_ranking.u_threshold_compare.limit`` [8] to [23]              16
``u_filterbank.partial_low[0]`` and ``partial_low[1]``           28
``u_fft.g_pair[0..2].g_twiddle.u_twiddle.product_*_carry``       38
``u_fft.g_pair[2].g_twiddle.u_twiddle.weight_difference``        2
``u_power.partial_carry``                                        2
===============================================================  ======

Release 1.0's list (run 26) is the same with ``limit[7]`` added (87). All
lie behind a multiplier or its partial sums, which ECO 1 does not touch;
the ECO's own equiv check (final netlist against the synthesized one) and
the ECO stage's proof before routing proved every point.

The record check wrote 17 figures of ``greylock_dbe_eco1`` to
``runs/signoff.csv`` beside release 1.0's.
