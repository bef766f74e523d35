Run 10: sign-off of run 9
=========================

``signoff run signoff/greylock_dbe.toml --record -j 8`` at commit 60f1a89 on
run 9's GDS, in all three modes at the three corners, about 47 minutes. It
wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL greylock_dbe (not signed off): 25 passed; failed: routing,
    lvs, slack; open: clocks, electrical; not applicable: frozen, rebuilt,
    levels, record

Routing, LVS and slack failed only on their pending rows from run 8, under
which nothing failed any more::

    fail pending/*: nothing fails under the pending row greylock_dbe:slack: remove the row

Every other item of those three checks passed: no short or open (the
TopMetal1 short of run 8 is gone with the fixed grid script), LVS clean
apart from the macros, which the command takes as black boxes, and every
setup, hold, recovery and removal item at every mode and corner. The rows
were removed from ``signoff/pending`` after this run.

==========================================  ==============  ==============
Figure                                      Run 8           Run 10
==========================================  ==============  ==============
func setup, slow corner                     -0.492 ns       +0.119 ns
worst hold, any mode and corner             -0.261 ns       +0.012 ns
capture removal                             -0.102 ns       +0.184 ns
clock-pin slew, typical corner              421 ps (43)     341 ps (20)
slew misses, slow corner                    34              22
capacitance misses, slow corner             62              38
fanout misses                               16              0
power at full load                          81.8 mW (run)   148.7 mW
IR drop at that power (limit 1.6%)          0.43%           0.74%
die area                                    3.98 mm2        4.12 mm2
==========================================  ==============  ==============

Run 8's power averaged the whole bench run; run 10 reads the workload's
full-load window (52,331 to 67,691 ns), as the limits now ask.

Still open:

* Slew: 22 pins at the slow corner (worst 0.94 ns on
  ``u_ranking/g_history[1].u_memory/u_macro/A_ADDR[7]`` against 0.595 ns),
  and one at the typical corner. Capacitance: 38 outputs over 300 fF (worst
  ``u_ranking/compare_value[13]`` at 400 fF). These are nets that the ECO's
  repair built or sized on wire-load estimates.
* Clock-pin slew: 20 flops over 150 ps at the typical corner (worst
  ``u_command_parser/coef_write``, 341 ps). Their leaf buffers were
  legalized up to 190 um away, beyond a macro row.

Mutants: 28 of 30 and 18 of 20 caught; the survivors are 22
(``rtl/filterbank.sv:114``) and 28 (``rtl/link_bridge.sv:94``), as before.
Coverage 9 of 9, gate-level simulation 22 of 22, crossings 11 of 11 (the
entry for link flops at the ends of chains is gone), DRC of the kit's main
rules clean, antenna clean, goals 4 of 4 (die area 4.12 mm2).

The project's own checks on run 9's database:

=====================================  ==============  ==========  ======
Check                                  Figure          Limit       State
=====================================  ==============  ==========  ======
``make scan-shift``                    16 chains pass  all         pass
``make check-hold``                    2.03%           10%         pass
``make idle-power``                    14.3%           15%         pass
``make shift-ir``                      0.72%           2%          pass
``make ir-maps`` (1.25 x full load)    1.40%           2%          pass
``make xcheck``                        pass            pass        pass
=====================================  ==============  ==========  ======

Shift hold by group at the fast corner (``make shift-hold-groups`` on run 9's
database, minimum-capacitance extraction). The scan paths stay within their
group, and no chain passes from one group to another:

=======  ===========================  ===============================
Group    Worst, all data pins (ns)    Worst, scan inputs alone (ns)
=======  ===========================  ===============================
0 to 0   +0.026                       +0.054
1 to 1   +0.052                       +0.052
2 to 2   +0.050                       +0.054
3 to 3   +0.054                       +0.054
others   +15.06 or more               no path
=======  ===========================  ===============================

Between groups the worst hold is +15.06 ns, one 15 ns slot apart, so the
staggered root gates leave no shift hold risk between groups in this layout.

Tie cells (``make tie-report`` on run 9): 10,450 ties, 7,858 of them on reset
pins of flops without a reset, 2,523 on macro pins, 65 on other pins and 4 on
lockup latches. Ties on macro pins lie 91 um from them on average and 572 um
at most, ties on flop reset pins 6 um on average and 100 um at most, and
ties on other pins (the root clock gates' test enables among them) within
19 um.

``make views`` on run 9 built every view and read each back; its
``arcs.txt`` shows all 24 model arcs within 1 ps of the block's own timing.
