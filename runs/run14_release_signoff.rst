Run 14: sign-off of run 13, the release run
============================================

``signoff run signoff/greylock_dbe.toml --record``, as ``make signoff``
calls it, at commit 445d969 on run 13's GDS in the same clean clone, in all
three modes at the three corners, about 47 minutes. It wrote
``runs/signoff.csv``. The clone had no lock folder beside it, so the
``lock`` check read N/A there; the limits file in ``signoff/`` is the locked
one, which ``make check`` compares.

Verdict::

    SIGNOFF FAIL greylock_dbe (not signed off): 27 passed; failed: slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, record

Two items fail, one pin or endpoint each::

    fail hold/capture/fast_1p32V_m40C: -0.005055 ns (at least 0), cmd_valid to
         u_link_bridge/u_command_fifo/packet_open$_DFF_PN0_/D; 1 of 18314 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_ranking/compare_value[32]$_DFF_P_/Q 377.3 fF (at most 300)

The capacitance item fails for the same pin in every mode, at the slow
(377.3 fF), typical (339.2 fF) and fast (301.2 fF) corners: nine of the 28
electrical items. No pin is over a slew or fanout limit at any corner, and
the clock-pin slew item, open in runs 8 and 10, passes at 84.8 ps. Run 13 gives
the cause of the capacitance miss and the fix of commit 2eb9a31; the hold
miss is described there too.

==========================================  ==============  ==============
Figure                                      Run 10          Run 14
==========================================  ==============  ==============
func setup, slow corner                     +0.119 ns       +0.111 ns
worst hold, any mode and corner             +0.012 ns       -0.005 ns
clock-pin slew, typical corner              341 ps (20)     84.8 ps (0)
slew misses, slow corner                    22              0
capacitance misses, slow corner             38              1
fanout misses                               0               0
power at full load                          148.7 mW        148.8 mW
IR drop at that power (limit 1.6%)          0.74%           0.73%
die area                                    4.12 mm2        4.12 mm2
==========================================  ==============  ==============

Every other check passed: design, size (54,055 cells), bench 15 of 15,
coverage 9 of 9 (lines 100%), structure, equivalence, placement, crossings
11 of 11, grid, gate-level simulation 22 of 22, parasitics, antenna (no
net over a rule), mutants (28 of 30 and 18 of 20; survivors 22 and 28 as
before, 93 and 109 in control), corners, power, constrained, exceptions,
clocks 30 of 30 (port skew and tree included), sdc, macros, routing (no
short, open or rule violation), IR drop, rtl, LVS (macros as black boxes),
DRC of the kit's main rules (590 rules, no marker), goals 4 of 4 and faults.

The project's own checks, each run by ``make`` in the same clone on run 13's
database:

=====================================  ==============  ==========  ======
Check                                  Figure          Limit       State
=====================================  ==============  ==========  ======
``make scan-shift``                    16 chains pass  all         pass
``make check-hold``                    2.05% (1,534)   10%         pass
``make xcheck``                        1,053 words,    none        pass
                                       0 unknown
``make idle-power``                    14.28%          15%         pass
``make shift-ir``                      0.72%           2%          pass
``make ir-maps`` (1.25 x full load)    1.40% VDD,      2%          pass
                                       1.38% VSS
=====================================  ==============  ==========  ======

Idle power: 13.196 mW of standard cells in the idle window against
92.434 mW at full load. The IR maps' full load at its own power reads
1.12% by linear scaling. The pictures in ``runs/ir/`` come from this run.

Shift hold by group at the fast corner (``make shift-hold-groups``,
minimum-capacitance extraction):

=======  ===========================  ===============================
Group    Worst, all data pins (ns)    Worst, scan inputs alone (ns)
=======  ===========================  ===============================
0 to 0   +0.038                       +0.053
1 to 1   +0.052                       +0.052
2 to 2   +0.050                       +0.054
3 to 3   +0.055                       +0.055
others   +15.053 or more              no path
=======  ===========================  ===============================

Between groups the worst shift hold is +15.053 ns (group 2 into group 1),
one 15 ns slot apart.

Tie cells (``make tie-report``): 10,450 ties (8,394 high, 2,056 low),
7,858 of them on reset pins of flops without a reset, 2,523 on macro pins,
65 on other pins, 4 on lockup latches and 6 on antenna diodes. Ties on
macro pins lie 92 um from them on average and 572 um at most, ties on flop
reset pins 6 um on average and 100 um at most.

Views (``make views`` in the same clone, on run 13's database): the GDS,
the LEF abstract, a Liberty model for each mode at the slow and fast
corner, both netlists, the SPEF of both corners, the SDC of each mode at
each corner, ``chains.txt``, ``pin_order.txt`` and ``clocks.txt`` were
built, and each was read back once by the tool that takes it. ``arcs.txt``
compares each model with the block's own timing of the same paths, with
each corner in a session of its own:

=======  ======  ========================  ========  ========  ========
Mode     Corner  Arc                       Block     Model     Largest
                                                               bus diff
=======  ======  ========================  ========  ========  ========
func     slow    ``cmd_data`` setup        +0.011    +0.011    0.000
func     fast    ``cmd_data`` hold         +0.147    +0.147    0.000
func     fast    ``tlm_data`` output       0.784     0.783     -0.001
shift    slow    ``scan_in`` setup         -1.298    -1.298    0.000
shift    fast    ``scan_in`` setup         -0.591    -0.591    0.000
capture  fast    ``cmd_data`` hold         +0.904    +0.904    0.000
=======  ======  ========================  ========  ========  ========

All 24 arcs (four a mode and corner) agree within 1 ps. The release's
views are not committed; ``make views`` builds them from the final
database.
