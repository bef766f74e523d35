Run 41: ECO 2 with the restored abort flags, staged on an ECO 1 database equal to run 40's
==========================================================================================

Cause
-----

Release 1.3 ends a packet that a reset of one domain cuts with abort words,
called for by the pair of framer flags that the other domain's reset leaves
alone. Each pair (``open_since_link_reset`` with
``one_left_since_link_reset``, and ``open_since_core_reset`` with
``one_left_since_core_reset``) was cleared by its own reset and set again
only by a take. While the first abort word waited at the port, a later
reset of the other domain cleared the second pair too, ``abort_needed``
never rose again, and the next packet's header came in place of the abort
words. Release 1.3's documents counted that as both resets together. That
rule was withdrawn: two resets overlap only when the second is asserted
before the first has ended and ``cmd_ready`` has risen again.

Fix
---

Outside a take each flag is set when its partner in the other pair is set,
so the pair that a reset cleared is restored at the first link edge after
that reset ends. ``link_block`` is still high at that edge, so ``cmd_ready``
rises later, and a reset that the interface counts as separate always finds
one pair that calls for the abort words. The flags are written with an
enable (``take`` or the partner), so they map as before to enabled flops of
the same names, and only the two ``one_left`` registers are new against
release 1.1.

A first trial wrote the flags as the OR of both pairs without an enable.
Synthesis then mapped ``open_since_*`` as plain flops under new names, the
splice reported the two enabled flops of release 1.1 as removed, but left
them in place and in their scan chain, and the sign-off run's equiv and rtl
checks failed on them (46 of 8,695 registers, ``2 registers of the final
netlist have no partner``). The ECO's own proof before routing passed that
netlist. The splice's handling of a register that changes its mapped name is
listed as open in the README.

Tests
-----

ECO 2's ``link_reset`` run gains four cuts: by the core reset, then a link
reset, and by the link reset, then a core reset, each with one and with five
words left. The bench holds ``tlm_ready`` low once the first abort word is
offered, checks that word and that ``cmd_ready`` is high, pulses the other
reset 5, 30, 55 or 17 link cycles later (80 to 280 ns), requests a status
packet, lets it be published, and then raises ``tlm_ready``. The receiver
requires the abort words first and the new packet whole.

==========================================  =================================================
RTL                                         ``link_reset``
==========================================  =================================================
release 1.3 (commit 607ba24)                FAIL, four errors, one for each new cut: ``packet
                                            seq 1, cut by a reset, not ended by an abort word
                                            (got 30800000)``
ECO 2 with the restored flags               pass: ``cut after 7 of 8 words by two abort
                                            words`` and ``cut after 3 of 8 words by an abort
                                            word`` after each pair of resets
==========================================  =================================================

Every other bench run passes on the mended RTL (12 of 12, Verilator).

The proof (``tests/formal/link_abort.sh``) now follows the host's packet.
Every word taken after a reset cut it must be an abort word, up to the one
with ``tlm_last``, and the second abort word must follow the first. Only a
cut by resets of both domains that overlap is left out, where overlap means
that the second is asserted before the crossing block of the first has
ended. A cover reaches an abort word taken after resets of both domains one
after the other. A form that also counted words against the header's length
did not finish in 600 s with abc pdr and was dropped, so only the bench checks
that place.

=====================================================  ============================================
RTL                                                    ``link_abort.sh``
=====================================================  ============================================
ECO 2 with the restored flags                          LINK ABORT PROOF PASS (prove and cover, 2 s)
the same with ``tests/faults/abort_read.patch``        FAIL, counterexample
the same with ``tests/faults/abort_restore.patch``     FAIL, counterexample
release 1.3                                            FAIL, counterexample at step 30
=====================================================  ============================================

``make eco2-link-abort-selftest`` now runs both faults. With a fault patch
that only changes a comment in its list, it failed as it must ("the proof
did not fail on a counterexample with noop_probe").

Stage
-----

``make eco2-final`` in the working build folder, whose ECO 1 netlist and DEF
equal run 40's (SHA-256 a1d9deef492620e8, 111b75692688ad16), 14:03 to
14:35 (32 minutes, synthesis before it took 2 minutes). Release 1.0 and 1.1
were not rebuilt. The splice and the proof::

    [eco2 splice 3.1 s] 20971 compare points: 20772 alike in structure, 195 to prove, 4 new
    [eco2 splice 5.8 s] 2 new registers: u_link_bridge/u_telemetry_link/one_left_since_core_reset$_DFFE_PN0P_, ...
    [eco2 splice 5.8 s] 106 cells built, 56 release nets reused
    [eco2 splice 5.8 s] 69 cells swept
    [eco2 place 4.5 s] 85 nets to route again
    [eco2 prove 10.4 s] EQUIVALENCE PASS: 21141 compare points

The stage's own timing on the routed database::

    func     slow  setup_wns_ns 0.143 setup_tns_ns 0.000 hold_wns_ns 0.066 hold_tns_ns 0.000
    func     fast  setup_wns_ns 1.487 setup_tns_ns 0.000 hold_wns_ns 0.038 hold_tns_ns 0.000
    capture  fast  setup_wns_ns 29.218 setup_tns_ns 0.000 hold_wns_ns 0.041 hold_tns_ns 0.000

The frozen table was written again from the new database (69 swept cells,
2 new clock sinks).

Sign-off and checks
-------------------

Each level's sign-off run went in the repository's own folder, so the lock
check applied. Release 1.0's and 1.1's databases are the working build's,
equal to run 40's, and were not rebuilt.

=========================================  ===========  ===================================================
Step                                       Ran          Result
=========================================  ===========  ===================================================
``make eco2-signoff`` (``--record``)       14:36-15:03  SIGNOFF PASS greylock_dbe_eco2: 31 passed
``signoff run`` of ``greylock_dbe_eco1``   15:04-15:30  SIGNOFF PASS greylock_dbe_eco1: 31 passed
``make eco2-checks``                       15:04-15:51  every step passed
``signoff run`` of ``greylock_dbe``        15:32-15:58  SIGNOFF PASS greylock_dbe: 30 passed
``make eco1-checks``                       15:52-16:31  every step passed
``make eco2-drc-extra``                    14:36-       not finished: in the latch-up part at 17:22
=========================================  ===========  ===================================================

==================================  =====================  =====================
Figure                              Release 1.4, run 41    Release 1.3, run 40
==================================  =====================  =====================
bench runs, gate-level runs         12 runs, 24 of 24      12 runs, 24 of 24
line coverage                       1,028 of 1,028         1,028 of 1,028
branch coverage                     457 of 457             451 of 451
mutants, all and control            28 of 30, 19 of 20     28 of 30, 18 of 20
rtl check on random runs            86 of 29,608 points    87 of 29,608
worst setup (func, slow)            +0.143 ns              +0.144 ns
worst hold                          +0.028 ns              +0.028 ns
logic cells                         54,053                 54,060
full-load power, slow corner        148.9 mW               148.9 mW
static IR drop (sign-off)           0.73%                  0.73%
ECO goals: added, removed,          122, 69, 1, 0; 339     126, 60, 0, 0; 330
resized, moved; nets rerouted
==================================  =====================  =====================

The mutant draw follows the netlist, so it changed: the survivors are 22,
29 and 93, and mutant 109 is now a caught one in ``fft.sv``.

``eco2-checks``: SHIFT PASS through the 16 chains (542 to 546 flops, chain
15 with the two new flops at 545); hold buffers 1,540, 2.05% against 10%;
XCHECK PASS; LINK ABORT PROOF PASS and both faults failing; idle power
14.31% against 15%; shift IR drop 0.72% against 2%; IR maps 1.40% against
2%; supply current worst segment ratio 0.903; macro supply PASS; views read
back; pin order equal to release 1.0's; every self-test failed as it must.
``make reset-to-ports`` gives 7.376 and 3.254 ns from ``core_rst_n`` and
``link_rst_n`` to ``cmd_ready`` at the slow corner (7.358 and 3.210 ns in
run 39).

Local CI (``.ci/run`` with an empty environment on a clean clone of
0d07ec8): 12 passed, 0 failed, 15 minutes 40 seconds.

Not run
-------

No ``make signoff`` from a clean checkout of 0d07ec8 was run, so release 1.4
is not signed off. The kit's extra DRC rules on ECO 2's GDS had not finished
when the work was committed: the single-thread latch-up deck had run since
14:45 (2 hours 18 minutes in all on run 40's GDS, on a less loaded machine). Run 40's took 4 hours 50 minutes, longer than was left
in this working session after the mend and its trial.
