Run 27: ECO 1 with release cells kept in place (review finding E4)
===================================================================

Run 23's func repair upsized four release cells whose larger master did not
fit their sites, and the legalization after it moved them by 1.0 to
15.1 um, so the goal of no moved release cell failed (run 24). Commit
32b8a9a changed the repair passes (``eco/repair.tcl``,
``eco/repair_lib.tcl``, ``eco/electrical.tcl``):

* after each repair, a resized release cell is set back at its release
  place with its new master; if that master then leaves the core or
  overlaps another release cell, the cell gets its release master back and
  is kept from the resizer, and the repair runs again, up to three rounds;
* the legalization after a repair locks every release cell, resized or
  not, so only ECO cells move;
* a moved release cell, resized or not, stops the stage, and
  ``eco/frozen_except.py`` no longer explains one.

Both ran on run 26's rebuild of release 1.0 (an empty build folder on a new
machine).

First attempt: stopped in the second func pass
----------------------------------------------

``make -j2 release-signoff eco1-final`` at commit 32b8a9a ran the ECO stage
beside release 1.0's sign-off. The func pass gave back 7 sizes in two
rounds and passed. The second func pass gave back one size in its first
round and then stopped in the second round's ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ranking\/u_power_encode\/_462_/Y' and net '_41909_' at grid (795600, 831600): found route to 1 pins, expected 2

The first round's timing repair had swapped pins on one cell, which the
incremental global router does not see, and the limit repair builds its
trees from the global routes. A second try that routed the changed nets
between rounds (``global_route -end_incremental`` and
``-start_incremental``), run by hand on the same input, stopped the same
way. Commit 1518f92 lets only the first round repair the limits (the
electrical pass and the sign-off command's electrical check both follow);
the same pass then ran to its end by hand, and ``make eco1-final`` ran the
whole repair recipe again from the routed splice.

The stage
---------

``make eco1-final`` at commit 1518f92, 20:16 to 20:48 on this machine's
clock (32 minutes), with eight threads in each detailed route. Synthesis,
splice, sweep, placement and the proof gave run 23's figures:

=============================================  ========================================================
Item                                           Figure
=============================================  ========================================================
compare points                                 20,967: 20,510 alike in structure, 449 to prove, 8 new;
                                               36 change
cells added by the splice                      387 (383 gates and the 4 registers)
cells swept                                    160
release cells locked in the placement          74,643
largest move of a new cell in legalization     168.9 um
proof before routing                           21,137 points: 20,437 alike, 700 proved, none different,
                                               none undecided
clock leaves, scan                             as run 23: all four registers in group 2, chain 9
                                               (546 flops; the others 542 or 543)
=============================================  ========================================================

Repair on fresh parasitics
--------------------------

=============  ==========================================  ===========================  ============================
Pass           Before                                      After (resizer's estimate)   Changes
=============  ==========================================  ===========================  ============================
func           setup -0.656 ns (slow), hold -0.043 ns      setup +0.058, hold +0.050    35 cells added, 15 resized;
               (fast), 24 pins over a limit                                             7 release sizes given back
                                                                                        in 2 rounds (8 by count);
                                                                                        102 nets rerouted
electrical     2 pins over a limit, 2 slow clock pins      none                         2 buffers, 1 clock buffer
second func    setup -0.337 ns (slow)                      setup +0.120                 1 cell added, 3 resized;
                                                                                        4 release sizes given back
capture        hold +0.050 ns (fast)                       unchanged                    none
shift, fast    hold +0.050 ns                              unchanged                    none
final          6 antenna violations                        0 after 1 round, 0 routing   10 diodes
                                                           violations
=============  ==========================================  ===========================  ============================

The sizes given back were, in the func pass,
``u_link_bridge/u_command_fifo/_110_``, ``u_command_parser/_50_``,
``place18609`` and ``u_telemetry_builder/_14_`` (run 23's four moved cells),
then ``u_command_parser/_52_``, ``place19440`` and ``place19432``; in the
second func pass ``place18609`` again, then ``place19440``, ``place19432``
and ``place19434``. A size given back is kept from the resizer only in its
own pass, so the next pass tries it again.

The finish stage's summary: 436 cells not in release 1.0 (fill left out),
9 release cells resized, **0 release cells moved**, 0 gone that the splice
did not sweep.

Final timing (``eco1-timing``)::

    func     slow  setup_wns_ns 0.146 hold_wns_ns 0.065
    func     fast  setup_wns_ns 1.487 hold_wns_ns 0.038
    shift    slow  setup_wns_ns 3.881 hold_wns_ns 0.065
    shift    fast  setup_wns_ns 7.098 hold_wns_ns 0.046
    capture  slow  setup_wns_ns 28.274 hold_wns_ns 0.065
    capture  fast  setup_wns_ns 29.233 hold_wns_ns 0.041

Setup in func at the slow corner is +0.146 ns against run 23's +0.104 ns.

Frozen table
------------

``make eco1-frozen-update``::

    frozen: 1802 release cells gone, 0 moved, 1642 of them fill, 0 not swept by the splice
    frozen: 1361 cells new: 387 from the splice, 49 from repair and antenna rounds, 925 fill
    frozen: 165 names in signoff/greylock_dbe_eco1_frozen.toml

The table lost run 23's four moved cells and nothing else, and the
``cells_moved`` row left ``signoff/pending``. The sign-off of this database
is run 28.
