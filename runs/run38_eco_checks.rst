Run 38: project checks on both ECO levels, and the extra DRC rules on ECO 2
===========================================================================

On run 36's databases, after run 37's sign-off runs (whose current files
the supply-current check reads):

=============================================  ===========  =====================================
Step                                           Ran          Result
=============================================  ===========  =====================================
``make eco2-drc-extra`` (eight threads)        00:53-03:22  drc PASS, 862 rules, no marker
``make eco1-checks`` (commit 573d8f5)          01:02-01:44  every step passed
``make eco2-checks`` (commit 23a2a40)          01:19-02:01  every step passed
=============================================  ===========  =====================================

The extra rules (``signoff/greylock_dbe_eco2_drc.toml --only drc -j 8``)
ran 8,978 s beside the checks, in six parts four at a time with the main
rules in parts; the latch-up part (LU.c and LU.c1, 0 errors each) ran on
one thread from 01:00 to 03:22, the other parts ended by 02:35. The verdict
line is ``SIGNOFF PARTIAL greylock_dbe_eco2 (not signed off): 1 passed``,
as for any ``--only`` run, with ``PASS drc 3 of 3 items passed``; its notes
say that the kit's SRAM macros are black boxes and that density was not
checked.

Both checks runs used commit 23a2a40's scripts; ``eco1-checks`` started
before ECO 2's files were committed, and no script that it runs differs
between the two commits.

Figures
-------

================================================  =========================  =========================
Check                                             Release 1.2 (ECO 2)        Release 1.1 (ECO 1)
================================================  =========================  =========================
shift flush through the 16 chains                 SHIFT PASS, 0 wrong bits   SHIFT PASS
                                                  (chain 15: 545 flops)
hold buffers                                      1,540, 2.05% against 10%   1,539, 2.05%
four-state run on the patched RTL                 XCHECK PASS                XCHECK PASS
idle power over full load (standard cells)        14.31% against 15%         14.31%
shift IR drop, 1.25 times the worst group         0.72% against 2%           0.72%
IR maps, 1.25 times full load                     1.40% against 2%           1.40%
macro supply pin shapes without a via             0 of 1,896                 0 of 1,896
supply current, worst segment and via array       0.903 and 0.369 of the     0.902 and 0.369
                                                  limit
supply current of one pin, full load              5.5 to 27.8 mA             5.5 to 27.8 mA
worst shift hold inside a group (fast corner)     +0.050 ns (group 2)        +0.046 ns (group 2)
================================================  =========================  =========================

Release 1.1's figures are those of runs 28, 32 and 34 again, and its
layout picture has the same pixels as the committed one of run 27 (only the
PNG's text chunk differs). Release 1.2's picture, which differs from it in
7 bytes of pixel data, is now ``runs/layout.png``.

Self-tests
----------

In ``eco1-checks``, each failed or stopped as it must:

* the proof on release 1.0's final netlist;
* the pin order with two pins swapped;
* the frozen table's writer with the first swept cell left off the
  splice's list (``not swept: u_telemetry_builder/_690_``), and with
  ``place18609`` moved by a site;
* the repair stage's stop with that cell moved (``1 release cells moved,
  such as place18609``);
* the five target scripts on their bad inputs (``TARGETS SELFTEST PASS``).

In ``eco2-checks`` the same, against ECO 1 as the level below:

* the proof on ECO 1's final netlist (``EQUIVALENCE FAIL: 4 different, 0
  undecided, 2 missing``);
* the pin order with two pins swapped (the pin order itself equals release
  1.0's);
* the frozen table's writer with the first swept cell left off the list
  (``not swept: u_link_bridge/u_telemetry_link/_238_``), and with
  ``place18609`` moved by a site;
* the repair stage's stop with that cell moved;
* the five target scripts on their bad inputs.

Each level's views were written and read back by the tool that takes each
one (``build/greylock_dbe_eco2/views``).

Reports
-------

``runs/eco2/`` holds copies of release 1.2's reports as the make targets
wrote them: ``supply_current.txt``, ``idle_power.txt``, ``shift_ir.txt``
and ``ir_maps.txt`` (``eco2-checks``), ``shift_hold_groups.txt``
(``shift-hold-groups``), ``reset_to_ports.txt`` (``reset-to-ports``, run
36), ``timing_summary.txt`` and ``splice.txt`` (``eco2-final``, run 36).
