Run 12: electrical pass inside the ECO (trial, no margin)
=========================================================

The third attempt at the electrical and clock-pin slew misses of run 10.
Run 11 had cleared both with buffers placed after the ECO, but lost hold
by 0.207 ns with nothing left to repair it, and six of its buffers drove 9
to 20 loads. This trial runs the pass inside the ECO instead, on run 9's
first func pass and its extraction (``eco/greylock_dbe.func.odb`` and
``.func.spef``), with the script of commit 0ef57cb before its capacitance
margin was added. The flow's commands were run by hand in a separate build
folder: the electrical pass and its route, a third extraction, the second
func pass and the capture pass with its route, and one more extraction.
The final stage (antenna repair, fill) and the sign-off command were not
run on it. The figures below come from OpenSTA on that last extraction,
one session per mode and corner with the mode's own constraints, and
``report_check_types`` for the limits.

Cause
-----

The misses sit on nets that cross the two macro rows of the ranking history
and the accumulator (y 433 to 749 um). Their routes go through the 20 um
gaps between the macros and run three to four times their bounding box
(``u_ranking/compare_value[13]``: 671 um of bounding box, 1,961 um routed,
389 fF). The placement estimate reads 0.4 to 0.5 ns of slew on them against
2.0 to 2.5 ns extracted, and the ECO's resizer sizes them on wire load
(EST-0027), so they reach the final stage unrepaired. The slow clock pins
are the same story for the clock tree: a leaf buffer placed between two
groups of flops on either side of the macro rows was legalized at one edge
of them (``clkbuf_3_1_0``, 360 um from its six flops).

Changes against run 11
----------------------

* The pass runs between the first func pass and the second, so the second
  func pass and the capture pass repair setup and hold on a fresh
  extraction of its result.
* A driver's loads are split by location into groups of at most 8, each
  under its own ``sg13g2_buf_8`` beside the driver.
* Slow clock pins of one leaf net are grouped by location, no group wider
  than 80 um, and each group gets its own ``sg13g2_buf_8`` at its middle.

Result
------

The pass listed 77 pins over a limit at some corner, placed buffers for
them and 15 clock buffers for 29 slow clock pins (at most 6 loads on any
net that a new buffer touches), and routed with no violation.

==================================  ================  ================
Figure                              Run 11            Run 12
==================================  ================  ================
func setup, slow corner             +0.001 ns         +0.100 ns
func hold, fast corner              -0.207 ns         +0.050 ns
shift hold, fast corner             not read          +0.051 ns
capture hold, fast corner           not read          +0.050 ns
clock-pin slew, typical corner      358 ps (4 flops)  79 ps
capacitance misses, slow corner     0                 9, worst 354 fF
misses at the typical corner        not read          2 (one macro output)
fanout misses                       10                0
==================================  ================  ================

Lines from the second func pass and the capture pass::

    [eco second] before repair: setup 0.041 ns, hold -0.200 ns at the fast corner, -0.282 ns at the slow corner
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [eco second] after repair: setup 0.145 ns, hold 0.050 ns at the fast corner, 0.119 ns at the slow corner
    [eco capture] before repair: hold -0.087 ns at the fast corner, -0.195 ns at the slow corner
    [eco capture] after repair: hold 0.050 ns at the fast corner, 0.119 ns at the slow corner

Hold and fanout are repaired, and no clock pin is over 150 ps. Nine
capacitance misses remain, and none of them was on the pass's list. Their
wire capacitance grew by 8 to 33% between the pass's extraction and the
last one, as the pass's routes and the later passes' hold buffers took
their tracks:

===================================  ==============  ==============
Net                                  Pass (fF)       After (fF)
===================================  ==============  ==============
``u_ranking/compare_value[47]``      266             354
``u_ranking/arrival_address[6]``     279             323
``u_accumulator/store_value[39]``    296             321
``u_ranking/write_word[98]``         278             319
``u_ranking/history_word[21]``       261             301
``u_ranking/encode_value[2]``        279             302
===================================  ==============  ==============

Fix taken
---------

The pass now reads its extraction with the capacitance unit scaled by 1.2,
so that every net above 250 fF of a 300 fF limit is buffered as well
(commit 0ef57cb). On run 9's first func pass that raises the listing from
82 to 224 lines at the slow corner. Run 13 is the same trial with the
margin.

Not checked here: the final stage's antenna repair and its reroutes, the
sign-off command's own extraction, DRC and LVS.
