Run 19: sign-off of run 18, the release run
============================================

``signoff run signoff/greylock_dbe.toml --record``, as ``make signoff``
calls it, at commit b978d1e on run 18's GDS in the same clean clone, in all
three modes at the three corners, about 40 minutes. It wrote
``runs/signoff.csv``. The clone had no lock folder beside it, so the
``lock`` check read N/A there; the limits file in ``signoff/`` is the locked
one, which ``make check`` compares.

Verdict::

    SIGNOFF PASS greylock_dbe: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, record

==========================================  ==============  ==============
Figure                                      Run 14          Run 19
==========================================  ==============  ==============
func setup, slow corner                     +0.111 ns       +0.142 ns
func hold, fast corner                      +0.010 ns       +0.010 ns
shift hold, fast corner                     +0.033 ns       +0.042 ns
capture hold, fast corner                   -0.005 ns       +0.013 ns
worst removal, any mode and corner          +0.176 ns       +0.165 ns
clock-pin slew, typical corner              84.8 ps         80.3 ps
slew, capacitance and fanout misses         1               0
antenna nets over the ratio                 0               0
power at full load                          148.8 mW        148.8 mW
IR drop at that power (limit 1.6%)          0.73% VDD,      0.73% VDD,
                                            0.72% VSS       0.72% VSS
die area                                    4.12 mm2        4.12 mm2
==========================================  ==============  ==============

The worst paths, from the command's items: func setup
``u_ranking/compare_value[45]`` into
``u_ranking/u_threshold_compare/scaled_sum[0]`` (+0.142 ns); func hold at
the fast corner ``scan_in[12]`` into the scan input of
``u_band/band_sums[531]`` (+0.010 ns), which is also the worst capture hold
(+0.013 ns); shift hold at the fast corner
``u_ranking/encode_address[0]`` into ``u_ranking/compare_address[0]``
(+0.042 ns). The worst capacitance is a macro output at 57.6 fF against
64 fF, the worst slew a macro address pin at 0.528 ns against 0.595 ns
(slow corner). Port skew passes in every mode and corner (worst 0.437 ns
against 0.5 ns on ``core_clk`` in func at the slow corner).

Every check ran and passed: design, size (54,055 cells), bench 15 of 15,
coverage 9 of 9 (lines and branches 100%), structure, equivalence,
placement, crossings 11 of 11, grid, gate-level simulation 22 of 22,
parasitics, antenna, electrical 28 of 28, slack 63 of 63, mutants (28 of 30
and 18 of 20), corners, power, constrained, exceptions, clocks 30 of 30,
sdc, macros, routing (no short, open or rule violation), IR drop, rtl, LVS
16 of 16 (macros as black boxes), DRC of the kit's main rules (590 rules,
no marker), goals 4 of 4 and faults. The kit's extra DRC rules are left out
(``extra_rules = false``) and density is not checked, as the command's
notes say.

The project's own checks, each run by ``make signoff`` in the same clone on
run 18's database after the verdict:

=====================================  ==============  ==========  ======
Check                                  Figure          Limit       State
=====================================  ==============  ==========  ======
``make scan-shift``                    16 chains, 0    all         pass
                                       wrong bits
``make check-hold``                    2.04% (1,532)   10%         pass
``make xcheck``                        1,053 words,    none        pass
                                       0 unknown
``make idle-power``                    14.24%          15%         pass
``make shift-ir``                      0.72%           2%          pass
``make ir-maps`` (1.25 x full load)    1.39% VDD,      2%          pass
                                       1.38% VSS
=====================================  ==============  ==========  ======

Idle power: 13.156 mW of standard cells in the idle window against
92.391 mW at full load. The IR maps' full load at its own power reads
1.11% by linear scaling. The pictures in ``runs/ir/`` and
``runs/layout.png`` come from this run.

Shift hold by group at the fast corner (``make shift-hold-groups``,
minimum-capacitance extraction):

=======  ===========================  ===============================
Group    Worst, all data pins (ns)    Worst, scan inputs alone (ns)
=======  ===========================  ===============================
0 to 0   +0.055                       +0.055
1 to 1   +0.050                       +0.050
2 to 2   +0.050                       +0.054
3 to 3   +0.055                       +0.055
others   +15.062 or more              no path
=======  ===========================  ===============================

Between groups the worst shift hold is +15.062 ns (group 3 into group 2),
one 15 ns slot apart.

Tie cells (``make tie-report``): 10,450 ties (8,394 high, 2,056 low), as in
run 14: 7,858 on reset pins of flops without a reset, 2,523 on macro pins,
65 on other pins, 4 on lockup latches and 6 on antenna diodes.

Views: ``make signoff`` built them at commit b978d1e in the same clone, as
its last step, and read each back. The release's views, whose abstract
carries antenna figures on every signal pin, were built by ``make views`` at
commit cbebdb1 on a copy of this clone's build folder, where make rebuilt
nothing but the views; every view was read back once by the tool that takes
it, and ``make views-selftest`` passed, the abstract without one input's and
one output's antenna figures among its damaged copies. Byte for byte, every
view of the two builds is the same but the abstract. ``arcs.txt`` compares
each model with the block's own timing of the same paths, each corner in a
session of its own:

=======  ======  ========================  ========  ========  ========
Mode     Corner  Arc                       Block     Model     Largest
                                                               bus diff
=======  ======  ========================  ========  ========  ========
func     slow    ``cmd_data`` setup        +0.069    +0.069    0.000
func     fast    ``cmd_data`` hold         +0.145    +0.145    0.000
func     fast    ``tlm_data`` output       0.785     0.784     -0.001
shift    slow    ``scan_in`` setup         -1.260    -1.260    0.000
shift    fast    ``scan_in`` setup         -0.564    -0.564    0.000
capture  fast    ``cmd_data`` hold         +0.903    +0.903    0.000
=======  ======  ========================  ========  ========  ========

All 24 arcs (four a mode and corner) agree within 1 ps. The views are not
committed; ``make views`` builds them from the final database.
