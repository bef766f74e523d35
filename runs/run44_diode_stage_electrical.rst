Run 44: the electrical pass in the diode stage, at every level
===============================================================

Run 43's base level failed the sign-off command's electrical check on two
pins. Both nets had been lengthened by the diode stage's first pass, which
added a diode on each and routed them again: the net into
``u_reorder/g_buffer[1].u_buffer/u_macro/A_DIN[20]`` (a hold buffer 180 um
away drives it) and the readout buffer's ``B_DOUT[16]`` (two cells about
200 um away, each with its new diode). The func repair pass that followed
did not buffer them, since the resizer sees only wire load on the nets
that it builds. The diode stage now runs the flow's electrical pass (the
post-route repair's, with the capacitance scaled by 1.2 and a buffer beside
each pin or driver over a limit) on a fresh extraction of the first diode
pass, then the func repair pass and the second diode pass as before
(commit 2796815). The strict antenna check now passes a gate up to a
cumulative ratio of 220, which the customer lets stand under that form of
the deck, and fails on a gate over it.

Working build folder of the repository (under /work, so the lock check
applies), 15 cores, stages at four threads and detailed routing at eight,
commit 2796815. The stages up to the post-route ECO ran again on run 43's
databases, since the electrical pass's script is one of their inputs; the
post-route ECO's database came out byte for byte equal to run 43's, so the
shift hold stage was not run again.

Release 1.0's level
-------------------

=========================  ========  ===================================================
Stage                      Time      Result
=========================  ========  ===================================================
post-route ECO             18 min    as in run 43 (func, electrical with 233 buffers and
                                     13 clock buffers, second func, capture)
diodes, first pass         4.8 min   1,096 pins without a diode: 521 diodes moved back to
                                     their pins, 575 new; 1,474 nets routed again
electrical pass            5.8 min   26 pins over a slew or capacitance limit at some
                                     corner on the scaled extraction, both of run 43's
                                     misses among them (14 of them bit-mask inputs of the
                                     readout buffer); 26 buffers and 1 clock buffer; 54
                                     pins on nets routed again; no routing violation
func repair on a fresh     6.2 min   before: setup +0.085 ns, hold +0.006 ns (fast);
extraction                           21 cells new or resized, 38 nets routed again;
                                     after: setup +0.110 ns, hold +0.051 ns
diodes, second pass        5.1 min   26 pins without a diode: 22 diodes that guarded no
                                     pin moved to them, 4 new; 36 nets routed again;
                                     3,903 of 3,903 pins within 40 um (farthest 39.5 um)
final                      28 min    76, 3, 1, 1, 0 router antenna violations over four
                                     rounds; views, parasitics, timing, GDS
=========================  ========  ===================================================

Final timing of the flow (worst slack, ns):

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.125        +1.451        +0.134        +0.037
shift    +2.642        +7.102        +0.139        +0.051
capture  +28.485       +29.298       +0.134        +0.037
=======  ============  ============  ============  ============

Cells (final stage's count): 70,147 logic, 4,137 antenna diodes (22,519
um2, 1.81% of the cell area), 3,050 clock and 1,501 hold cells.

Sign-off run of level ``greylock_dbe`` (``make release-signoff``, six
threads, 00:08 to 00:30): ``SIGNOFF PASS greylock_dbe: 30 passed; not
applicable: frozen, rebuilt, levels, record``, with the lock check
applied. Electrical 28 of 28 items with no miss at any corner; setup
+0.125 ns (func, slow), hold +0.024 ns (func and shift, fast), 148.9 mW,
IR drop 0.71% (VDD) and 0.71% (VSS) against 1.6%, LVS over 481,664
instances, 75,478 nets and 127 ports, no DRC marker in 590 rules, no open
or short, no net over the antenna rule, 54,055 logic cells, mutants 28 of
30 and 18 of 20, coverage 100% of lines and branches, rtl check 8,698 of
8,785 registers proved and 3,354 of 3,354 macro inputs.
``runs/signoff.csv`` holds this run's figures for ``greylock_dbe``.

``make release-antenna``: ``make macro-diodes`` passed (3,903 of 3,903
pins within 40 um, the farthest 39.5 um); ``make antenna-strict`` passed
with 8 markers on two gate polygons at a ratio of 200.8 from Metal4, at
(1476.265, 1109.6) and (1475.38, 1108.13) um, under the scan flop
``u_fft/g_pair[2].u_first/out_index[6]`` (the same two as in run 43),
within the allowance of 220. No macro input is over 200.

Project checks on the base level, 00:31 to 00:50: ``make check-hold``
passed (1,503 hold buffers, 2.01% of the cell area against 10%), ``make
idle-power`` passed (14.72% against 15%), ``make shift-ir`` passed (0.78%
of 1.08 V against 2%), ``make macro-supply`` passed (15 macros, 1,896
Metal4 supply shapes, none without a via) and ``make scan-shift`` passed
(16 chains, no wrong bit).

ECO 1's level
-------------

``make eco1-final`` on the base level's final database, 00:08 to 01:08:

* splice: 383 cells built, 182 release nets reused, 3 macro input diodes
  moved to their pin's new net, 158 cells swept;
* proof before routing: EQUIVALENCE PASS, 21,141 compare points, 607 to
  prove;
* routing, then the func, electrical, second func, capture and shift
  passes (hold +0.051 ns at the fast corner after the capture pass);
* diode pass: 2 pins without a diode, 2 diodes that guarded no pin moved to
  them, none new;
* final: 9 router antenna violations, 1 after the first round, none after
  the second.

``make eco1-frozen-update`` left the committed frozen table as it was (162
names). Sign-off run of level ``greylock_dbe_eco1`` (``make
eco1-signoff``, 01:09 to 01:31): ``SIGNOFF PASS greylock_dbe_eco1: 31
passed; not applicable: rebuilt, levels, record``, with the lock check
applied. Setup +0.109 ns, hold +0.027 ns, 148.9 mW, IR drop 0.71%, no
electrical miss at any corner, frozen 7 of 7 items, goals 438 cells added,
158 removed, 2 resized, 0 moved and 1,084 nets rerouted (against 500, 200,
20, 0 and 1,300), LVS over 481,168 instances, bench 16 of 16, gatesim 24
of 24, coverage 1,020 lines and 446 branches, mutants 28 of 30 and 18 of
20, rtl check 8,702 of 8,789 registers proved and 0 differences in 64
random runs.

``make macro-diodes`` and ``make antenna-strict`` on the level, 01:09 to
01:30: both passed, the first with 3,903 of 3,903 pins within 40 um
(farthest 39.5 um). The strict check marks the base level's two gate
polygons at 200.8 from Metal4 (8 markers), within the allowance of 220;
run 43's two gates at 200 under the buffer ``fanout24389`` are gone.

ECO 2's level
-------------

``make eco2-final`` on ECO 1's final database, 01:09 to 01:45: the splice
built 106 cells, reused 56 release nets, moved 1 macro input diode to its
pin's new net and swept 68 cells; the proof before routing gave
EQUIVALENCE PASS on 21,145 compare points (697 to prove); the diode pass
found 8 pins without a diode and moved 8 diodes that guarded no pin to
them (11 nets routed again, 3,907 of 3,907 pins within 40 um); the final
step found no router antenna violation. Flow timing after the passes:
setup +0.109 ns (func, slow), hold +0.051 ns (fast).

``make eco2-frozen-update`` left the committed frozen table as it was (70
names). Sign-off run of level ``greylock_dbe_eco2`` (``make
eco2-signoff``, 01:46 to 02:06): ``SIGNOFF PASS greylock_dbe_eco2: 31
passed; not applicable: rebuilt, levels, record``, with the lock check
applied. Setup +0.109 ns, hold +0.026 ns (fast corner, every mode), 148.9
mW, IR drop 0.71%, no electrical miss, frozen 7 of 7 items, goals 121
cells added, 68 removed, 0 resized, 0 moved and 338 nets rerouted (against
180, 75, 20, 0 and 600), LVS over 481,070 instances, bench 16 of 16,
gatesim 24 of 24, coverage 1,028 lines and 457 branches, mutants 28 of 30
and 19 of 20, rtl check 8,704 of 8,791 registers proved and 0 differences
in 64 random runs.

``make macro-diodes`` and ``make antenna-strict`` on the level, 01:46 to
02:06: both passed, the first with 3,907 of 3,907 pins within 40 um
(farthest 39.5 um); the strict check marks the same two gate polygons at
200.8 from Metal4 (8 markers), within the allowance of 220. No macro input
is over 200.

``runs/signoff.csv`` holds this run's figures for all three levels.

Further project checks on the base level
----------------------------------------

01:36 to 02:08: ``make ir-maps`` passed (1.46% at 1.25 times full load
against 2%), ``make supply-current`` passed (worst 0.912 of a limit),
``make views`` read every view back, ``make layout-picture`` wrote
``runs/layout.png``. ``make reset-to-ports`` stopped with ``no path from
core_rst_n to cmd_ready``: the base level has no such path, which is the
fault that ECO 2 mends (run 36's record), and on release 1.4's base
layout (run 42's database) the script stops the same way. Its figures
belong to the ECO 2 level.

The kit's extra DRC rules on the base level
-------------------------------------------

``signoff run signoff/greylock_dbe_eco1_drc.toml --only drc -j 6 -D
final=build/greylock_dbe/final``, the command that ``make
release-drc-extra`` gives, started by hand beside the ECO stages so that
only one make walked the stages' inputs, 00:34 to 03:06: drc PASS, 862
KLayout rules, no marker, 9,104 s. The ECO levels' GDS were not run.

ECO 2's project checks
----------------------

``make eco2-checks``, 02:10 to 03:19, passed: scan shift (16 chains of 542
to 545 flops, no wrong bit), hold buffers (1,510, 2.01% of the cell area),
the four-state run, the abort-word proof and its self-test, idle power
(14.76%), shift IR (0.78%), IR maps (1.47% at 1.25 times full load),
macro supplies, supply current (worst 0.912 of a limit), the layout
picture, shift hold by group, the tie report, the macro diodes, the strict
antenna check, the views (pin order equal to release 1.0's) and every
self-test. ``make reset-to-ports`` on the level: ``cmd_ready`` and
``tlm_valid`` fall 8.382 and 8.317 ns after ``core_rst_n`` and 3.418 and
3.344 ns after ``link_rst_n`` at the slow corner (3.036, 3.023, 1.321 and
1.305 ns at the fast corner), against 7.376 and 3.254 ns to ``cmd_ready``
at the slow corner in run 41; the longer time from ``core_rst_n`` was not
traced.

Clean build of the base level
-----------------------------

``make final`` in a clean clone of commit 1430f0f with an empty build
folder, 02:27 to 03:59, beside the checks above: the databases of the
route, post-route ECO, shift hold, diode and final stages, and the final
netlist, are byte for byte those of the working build; the GDS differs only
in the time stamps of its library and structure records, and the SPEF only
in its date line. The final stage's antenna rounds read 76, 3, 1, 1 and 0
as in the working build. No sign-off run was made on the clean build, and
the ECO levels were not built in it.

ECO 1's project checks
----------------------

``make eco1-checks``, 03:20 to 04:29, beside the clean build, passed: scan
shift (16 chains of 542 to 545 flops, no wrong bit), hold buffers (1,510,
2.01%), the four-state run, idle power (14.75%), shift IR (0.78%), IR maps
(1.47%), macro supplies, supply current (worst 0.912 of a limit), the
macro diodes, the strict antenna check, the views (pin order equal to
release 1.0's) and every self-test.
