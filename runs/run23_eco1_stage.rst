Run 23: ECO 1 on release 1.0's final database, from an empty build folder
=========================================================================

Release 1.0 was rebuilt from an empty build folder at commit 1c3eda5 by
``make signoff`` (synthesis to GDS in one hour), with the same final timing
as runs 18 and 20 (setup +0.142 ns in func at the slow corner, hold
+0.010 ns in func at the fast corner). That ``make signoff`` then stopped
before the ECO stage, since no rule named the placement stage's list of new
cells (fixed by commit 0a13637). ``make eco1-final`` at commit 0a13637 then
ran the ECO stage on that database in 34 minutes (14:20 to 14:54 on this
machine's clock), with eight threads in each detailed route. Release 1.0's
own sign-off was not run again here: run 22 signed off the same database.

Synthesis and splice
--------------------

The release RTL mapped in the ECO's synthesis equals release 1.0's
synthesized netlist byte for byte (``cmp`` in ``eco/eco.mk``). The splice
found the same 36 changed compare points as the trial of run 21::

    [eco1 splice     3.2 s] 20967 compare points: 20510 alike in structure, 449 to prove, 8 new
    [eco1 splice     6.3 s] 383 cells built, 182 release nets reused
    [eco1 splice     6.3 s] 160 cells swept
    [eco1 splice     6.5 s] 26 inputs of new cells taken from a nearer buffer of their net

=============================================  ========================================================
Item                                           Figure
=============================================  ========================================================
cells added by the splice                      387 (383 gates and the 4 registers)
cells swept                                    160
nets without wires after placement             248 (635 at the start of routing, with the new cells' own)
largest move of a new cell in legalization     168.9 um
release cells moved by the placement           0 (74,643 locked)
proof before routing                           EQUIVALENCE PASS: 21,137 points, 20,437 alike, 700 by z3,
                                               none undecided
=============================================  ========================================================

Clock leaves and scan
---------------------

=================================================  =====================================  =====  =====  ========
New register                                       Clock leaf                             Group  Sinks  Distance
=================================================  =====================================  =====  =====  ========
``u_acquisition_control/integration_calibrate``    ``clksplit_45_clk``                    2      4      392 um
``u_command_parser/calibrate``                     ``clksplit_45_clk``                    2      5      202 um
``u_ranking/dump_quiet``                           leaf of ``u_ranking/threshold_clk``    2      7      262 um
``u_ranking/rank_calibrate``                       leaf of ``u_ranking/threshold_clk``    2      8      189 um
=================================================  =====================================  =====  =====  ========

The sink counts include the new register, so no leaf is over the fanout
limit of 8. ``dump_quiet`` and ``rank_calibrate`` sit behind the gate of
``u_threshold_gate`` that the RTL gives them (review finding E7). All four
were stitched into chain 9 of group 2, after
``u_fft/g_pair[2].g_twiddle.u_twiddle/weight_sum[6]`` and ``weight_real[1]``.
The electrical pass found the two registers on ``clksplit_45_clk`` slow at
their clock pins (392 and 202 um of wire) and gave them a clock buffer at
their middle, ``eco1_clock_buffer_0``.

Repair on fresh parasitics
--------------------------

=====================  =============================================  ============================  =========
Pass                   Before                                         After                         Changes
=====================  =============================================  ============================  =========
func                   setup -0.656 ns (slow), hold -0.043 ns         setup +0.172, hold +0.050     35 cells added, 10 resized,
                       (fast), 24 pins over a slew limit                                            95 nets rerouted
electrical             2 pins over a limit, 2 slow clock pins         none                          2 buffers, 1 clock buffer
second func            setup -0.117 ns (slow)                         setup +0.117                  1 cell added, 1 resized
capture                setup 28.273, hold +0.050 ns (fast)            unchanged                     none
shift, fast corner     hold +0.050 ns                                 unchanged                     none
final antenna round    6 antenna violations                           0, 0 routing violations       diodes
=====================  =============================================  ============================  =========

Each detailed route of a pass took 4 to 6 minutes. The func pass upsized
four release cells whose larger master did not fit their site, so the
detailed placement that follows the repair moved them: ``place18609``
(1.9 and 3.8 um), ``u_command_parser/_50_`` (3.8 um),
``u_link_bridge/u_command_fifo/_110_`` (15.1 um) and
``u_telemetry_builder/_14_`` (1.0 um). Review finding E4 asks that release
cells stay in place; this is a miss of the ECO stage, which keeps release
cells locked only around the placement of the new cells, and the goal of no
moved cell fails on it (run 24).

Final timing (``eco1-timing``)::

    func     slow  setup_wns_ns 0.104  hold_wns_ns 0.065
    func     fast  setup_wns_ns 1.487  hold_wns_ns 0.036
    shift    slow  setup_wns_ns 3.881  hold_wns_ns 0.065
    shift    fast  setup_wns_ns 7.098  hold_wns_ns 0.047
    capture  slow  setup_wns_ns 28.273 hold_wns_ns 0.065
    capture  fast  setup_wns_ns 29.233 hold_wns_ns 0.039

Frozen table
------------

``eco/frozen_except.py`` compared the two final databases: 1,797 release
cells gone (160 swept, 1,637 fill), 4 moved (the upsized cells above), and
1,358 cells new (387 from the splice, 49 from repair and the antenna
rounds, 922 fill), with no release cell gone that the splice did not sweep.
A first frozen check of the sign-off command on a table that listed every
added cell and fill failed, since it counts neither as a change and rejects
an except name that matches nothing; the committed table
(``signoff/greylock_dbe_eco1_frozen.toml``) lists the 160 swept cells, the 4
moved ones, the 4 new registers and the new clock buffer, and the frozen
check then passed alone. The command's figures were cells added 426,
removed 160, resized 6, moved 4 and nets rerouted 1,046. The ECO's goals
were written after these figures had been read, from run 21's trial
figures with room for the repair and antenna rounds that the trial did not
run; they are therefore not blind.
