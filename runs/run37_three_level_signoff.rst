Run 37: sign-off of release 1.0, ECO 1 and ECO 2 on run 36's layouts
=====================================================================

Each level's sign-off run with ``--record`` and six threads, on run 36's
databases:

=================================  ============  ===========  ==================================================
Level                              Commit        Ran          Verdict
=================================  ============  ===========  ==================================================
release 1.0 (``release-signoff``)  573d8f5       23:36-23:57  SIGNOFF PASS greylock_dbe: 30 passed; not
                                                              applicable: frozen, rebuilt, levels, record
release 1.1 (``eco1-signoff``)     573d8f5       00:15-00:35  SIGNOFF PASS greylock_dbe_eco1: 31 passed; not
                                                              applicable: rebuilt, levels, record
release 1.2 (``eco2-signoff``)     23a2a40       00:56-01:17  SIGNOFF PASS greylock_dbe_eco2: 31 passed; not
                                                              applicable: rebuilt, levels, record
=================================  ============  ===========  ==================================================

The first two ran with ECO 2's files present but not yet committed; no
file that either configuration reads differs between its commit and
23a2a40. The commits after 23a2a40 change documents and records only.

Release 1.0's and ECO 1's runs left ``runs/signoff.csv`` unchanged, so
their recorded figures (runs 26 and 28) came out the same, and ECO 2's
added its own rows. Both configurations now run backpressure with its
saturation phase and without the coverage exclusion of
``dropped_sum[16] ? 16'hffff``:

==================================  =====================  =====================  =====================
Figure                              Release 1.0            Release 1.1            Release 1.2
==================================  =====================  =====================  =====================
bench runs, gate-level runs         11 runs, 22 of 22      12 runs, 24 of 24      12 runs, 24 of 24
line coverage                       1,007 of 1,007         1,020 of 1,020         1,028 of 1,028
branch coverage                     441 of 441             446 of 446             451 of 451
coverage exclusions                 3                      3                      3
mutants, all and control            28 of 30, 18 of 20     28 of 30, 18 of 20     28 of 30, 18 of 20
rtl check on random runs            87 of 29,590 points    86 of 29,602           87 of 29,608
worst setup (func, slow)            +0.142 ns              +0.146 ns              +0.143 ns
worst hold                          +0.010 ns (func,       +0.027 ns (fast)       +0.027 ns (fast)
                                    fast)
logic cells                         54,055                 54,051                 54,054
full-load power, slow corner        148.8 mW               148.9 mW               148.9 mW
static IR drop (sign-off)           0.73%                  0.73%                  0.73%
DRC markers, the kit's main rules   0                      0                      0
ECO goals: added, removed,                                 426, 160, 9, 0;        55, 5, 0, 0;
resized, moved; nets rerouted                              1,059                  146
frozen                                                     7 of 7                 7 of 7
==================================  =====================  =====================  =====================

Coverage reached the saturation with the exclusion gone at every level.
The mutant draw hit none of ECO 2's new logic. The survivors are the four
of earlier runs, and after this run each was worked through by reading the
RTL and by bench runs of mutated copies (outside the repository) with a
probe on the affected signal. None was killed, and no test was added:

* 22 (``filterbank.sv:114``, ``refresh_second`` set by a coefficient write):
  the first step after a table write takes a stale coefficient. Tables are
  refused while running, so that step is always step 0 of a run, in fill
  frame 0, which is never accumulated. The probe saw one differing
  filterbank output (index 0, tag 0) per run start and identical bench
  logs at every level.
* 28 or 29 (``link_bridge.sv``, ``readout_write & ~core_block`` stuck at
  1): the two overlap only in the cycle or two after a link reset reaches
  the core, and the stray write lands in a reserved packet that the reset
  then drops, while the link side is blocked. A case written to make the
  mutant write (link resets during spectrum writes) gave two stray writes
  and the same bench output as the design.
* 93 (bit 25 of ``discarded_samples``): a long counter that no short run
  reaches, which the mutant bars allow for.
* 109 (``core_guard`` not reset): with every reset held at least 80 ns,
  as the interface requires, any acknowledge seen after a release answers
  this reset's request, so the mutant only reopens the crossing about 8
  core cycles sooner. The logs of resets, link_reset and calibration
  differ from the design's in cycle numbers only. No document bounds the
  reopening time, so no test can hold it.

These are arguments and probe runs, not proofs.

ECO 2's goals came from run 36's splice before its repair passes (at most
120 cells added, 20 removed, 20 resized, 0 moved and 300 nets rerouted).
Its frozen check holds ports, pins, pin order, outline, placement and the
clock tree to ECO 1's final database, with the 5 swept cells and the 2 new
link-clock sinks listed.
