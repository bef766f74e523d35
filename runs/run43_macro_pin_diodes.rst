Run 43: diodes beside every macro pin, at every level
======================================================

The layout of every level is rebuilt with an antenna diode of its own
beside each SRAM macro input and each cell input that a macro output
drives (specification, section Macro pin diodes). The RTL, bench, model
and ECO patches are release 1.4's. Working build folder of the repository
(under /work, so the lock check applies), 15 cores, stages at four threads
and detailed routing at eight; synthesis to the post-route ECO from commit
74e52d3, the later stages from be650b8.

Release 1.0's level
-------------------

=========================  ========  ===================================================
Stage                      Time      Result
=========================  ========  ===================================================
floorplan                  10 s      3,333 diodes fixed in front of the macro inputs (all
                                     but the 21 clock pins), on the first free sites of
                                     the first five rows past each pin channel; the
                                     floorplan check reads 0.525 against 0.52 +/- 0.01
placement to post-route    39 min    as before: clock tree, routing with no overflow and
ECO                                  no violation, func, electrical, second func and
                                     capture passes
shift hold                 5 min     -0.025 ns before (tlm_data outputs); 36 cells
                                     changed; 0.050 ns on estimates; no routing violation
diodes, first pass         4.5 min   1,096 pins without a diode: 521 diodes left on a
                                     repair or hold buffer's input net went back to their
                                     pins, 575 new beside the macro clock pins and the
                                     cells that macro outputs drive; 1,474 nets routed
                                     again; 3,908 pins with a diode within 40 um
                                     (farthest 39.5 um)
func repair on a fresh     4.7 min   before: setup +0.085 ns, hold +0.006 ns (fast);
extraction                           20 cells new or resized, 36 nets routed again
diodes, second pass        4.2 min   5 pins that the repair gave a buffer took their
                                     diodes back; 6 nets routed again; 3,908 of 3,908
                                     within reach
final                      25 min    76, 3, 1, 1, 0 router antenna violations over four
                                     rounds; views, parasitics, timing, GDS
=========================  ========  ===================================================

Final timing of the flow (worst slack, ns):

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.142        +1.456        +0.136        +0.038
shift    +2.668        +7.102        +0.147        +0.051
capture  +28.485       +29.298       +0.136        +0.038
=======  ============  ============  ============  ============

Cells (final stage's count): 70,120 logic, 4,133 antenna diodes (22,497
um2, 1.81% of the cell area), 3,050 clock and 1,500 hold cells.

Sign-off run of level ``greylock_dbe`` (``make release-signoff``, six
threads, 20:22 to 20:46):
``SIGNOFF FAIL greylock_dbe (not signed off): 29 passed; failed:
electrical``. Every other check passed, the lock check with it: setup
+0.142 ns (func, slow), hold +0.018 ns (fast corner), 148.8 mW,
IR drop 0.71%, LVS over 481,765 instances, no DRC marker in 590 rules, no
open or short, 0 nets over the antenna rule, 3,354 of 3,354 macro inputs
proved equal to the synthesized netlist. The electrical misses, at the slow
corner in all three modes:

* slew at ``u_reorder/g_buffer[1].u_buffer/u_macro/A_DIN[20]``, 0.662 ns
  against 0.595 ns: a hold buffer (``sg13g2_dlygate4sd3_1``) drives the
  pin 180 um away;
* capacitance at ``u_link_bridge/u_readout_buffer/u_macro/B_DOUT[16]``,
  65.44 fF against 64 fF: the macro output drives two cells about 200 um
  away, each with its diode.

Their cause was not traced. Two differences from the post-route ECO's
electrical pass stand out: the diode stage's repair works before the final
stage's antenna rounds, which add diodes and route again, and it judges
the extraction unscaled, where the electrical pass scales every
capacitance by 1.2. An earlier form of the diode stage, without that repair
pass, left 15 slew misses and one capacitance miss, and one without the
shift hold stage a shift hold miss of -0.016 ns at the fast corner.
``runs/signoff.csv`` holds this run's figures for ``greylock_dbe``.

``make release-antenna``: ``make macro-diodes`` passed (3,908 of 3,908
pins within 40 um, the farthest 39.5 um); ``make antenna-strict`` failed
with 8 markers, two gate polygons at a ratio of 201 from Metal4 against
200, at (1476.265, 1109.6) and (1475.38, 1108.13) um, under the scan flop
``u_fft/g_pair[2].u_first/out_index[6]``. No macro input is over the
ratio. The router's own check passes that net.

ECO 1's level
-------------

``make eco1-final`` on the base level's final database, 20:22 to 21:15:

* splice: 383 cells built, 182 release nets reused, 3 macro input diodes
  moved to their pin's new net, 158 cells swept;
* placement: 387 new cells with 75,312 release cells locked;
* proof before routing: EQUIVALENCE PASS, 21,141 compare points, 607 to
  prove;
* routing, then the func, electrical, second func, capture and shift
  passes (setup +0.143 ns and hold +0.051 ns at the fast corner after the
  func pass);
* diode pass: 7 pins without a diode, 6 diodes that guarded no pin moved to
  them, 1 new, 9 nets routed again; 3,907 of 3,907 pins within 40 um;
* final: 6 router antenna violations, none after one round.

``make eco1-frozen-update`` wrote the frozen table from the new databases
(158 swept cells, 4 new registers, no clock buffer). Sign-off run of level
``greylock_dbe_eco1`` (``make eco1-signoff``, 21:15 to 21:42):
``SIGNOFF PASS greylock_dbe_eco1: 31 passed; not applicable: rebuilt,
levels, record``, with the lock check applied. Setup +0.130 ns, hold +0.015
ns, 148.9 mW, IR drop 0.71%, no electrical miss at any corner, frozen 7 of
7 items, goals 432 cells added, 158 removed, 2 resized, 0 moved and 1,074
nets rerouted (against 500, 200, 20, 0 and 1,300), rtl check 8,702 of
8,789 registers proved and 0 differences in 64 random runs.

``make macro-diodes`` passed (3,907 of 3,907 within 40 um, the farthest
39.5 um). ``make antenna-strict`` failed with 18 markers on four gate
polygons: the base level's two at 201 from Metal4, and two at 200 from
Metal3 at (1209.66, 416.4) and (1209.66, 418.27) um, under the buffer
``fanout24389``. No macro input is over the ratio.

ECO 2's level
-------------

``make eco2-final`` on ECO 1's final database, 21:15 to 21:57: the splice
built 106 cells, reused 56 release nets, moved 1 macro input diode to its
pin's new net and swept 68 cells; the proof before routing gave
EQUIVALENCE PASS on 21,145 compare points (697 to prove); the diode pass
found 10 pins without a diode, moved 8 diodes that guarded no pin to them
and added 2 (13 nets routed again); the final step found no router antenna
violation. Flow timing: setup +0.109 ns (func, slow), hold +0.051 ns.

``make eco2-frozen-update`` wrote the frozen table from the new databases
(68 swept cells). Sign-off run of level ``greylock_dbe_eco2`` (``make
eco2-signoff``, 21:57 to 22:18): ``SIGNOFF PASS greylock_dbe_eco2: 31
passed; not applicable: rebuilt, levels, record``, with the lock check
applied. Setup +0.109 ns, hold +0.015 ns, 148.9 mW, IR drop 0.71%, no
electrical miss, frozen 7 of 7 items, goals 121 cells added, 68 removed, 0
resized, 0 moved and 336 nets rerouted (against 180, 75, 20, 0 and 600),
coverage 1,028 lines and 457 branches, mutants 28 of 30 and 19 of 20, rtl
check 8,704 of 8,791 registers proved and 0 differences in 64 random runs.

``make macro-diodes`` passed (3,911 of 3,911 within 40 um, the farthest
39.5 um). ``make antenna-strict`` failed with the ECO 1 level's 18 markers
on the same four gate polygons (201, 201, 200, 200). No macro input is over
the ratio.

Local CI
--------

``.ci/run`` in an empty environment on a clean clone of be650b8 (the flow
and splice changes): 12 checks passed, the flow through global placement
with the fixed diodes and its floorplan check (0.525) among them.

Project checks on the base level
--------------------------------

Run beside ECO 2's stage, 21:45 to 22:05: ``make check-hold`` passed (1,502
hold buffers, 2.01% of the cell area against 10%), ``make macro-supply``
passed (15 macros, 1,896 Metal4 supply shapes, none without a via, 48
straps too thin over a shape for a via), ``make idle-power`` passed (14.71%
against 15%), ``make shift-ir`` passed (0.78% of 1.08 V at 1.25 times the
worst group's slot power, against 2%) and ``make scan-shift`` passed (16
chains, no wrong bit). The other project checks did not run on release
1.5.
