Run 13: the flow from a clean checkout at commit 445d969
=========================================================

``make signoff`` on a fresh clone of commit 445d969 with an empty build
folder, on a newly set-up machine: synthesis to GDS (this record), then the
sign-off command (run 14) and the project's own checks. It is the first
full run with the electrical pass inside the ECO and its capacitance margin
of 1.2 (commit 0ef57cb). An earlier attempt at the same flow on run 9's
database was cut off with its machine and left no result.

Stage times (``reports/runtime.txt``), with the flow's pinned thread counts
(four, and eight for detailed routing):

=====================  ========  =====================  ========
Stage                  Seconds   Stage                  Seconds
=====================  ========  =====================  ========
synth                  48        ECO first func pass    779
floorplan and pdn      17        ECO electrical pass    1,598
placement              178       ECO second func pass   134
scan                   34        ECO capture pass       768
clock tree             278       final                  1,973
route                  1,636     timing, six sessions   300
=====================  ========  =====================  ========

Synthesis gave the same 54,055 logic cells as run 9, and every stage up to
the routed database read as in run 9 (route before repair: setup -1.077 ns,
hold -0.164 ns; after: -0.040 and +0.050 ns; no overflow; no routing
violation).

ECO passes, from the flow's log:

=====================  =====================================  =====================================
Pass                   Before                                 After
=====================  =====================================  =====================================
first func             setup -0.559 ns, hold -0.073 ns fast   setup +0.057 ns, hold +0.050 ns fast
electrical             204 pins over a limit (margin 1.2)     204 buffers, 17 clock buffers for 30
                                                              slow clock pins, at most 8 loads
second func            setup +0.124 ns, hold -0.202 ns fast   setup +0.124 ns, hold +0.050 ns fast
capture                hold -0.081 ns fast, -0.178 ns slow    hold +0.051 ns at both corners
=====================  =====================================  =====================================

The final stage found 69 antenna violations, 3 after the first repair round
and none after the second. Cell area: 1,088,137 um2 of logic, 109,330 of
clock tree (2,962 cells), 25,015 of hold buffers (1,533) and 1,230 of
antenna diodes (226), 1,223,713 um2 in all; utilization 52.1% at placement
and 56.2% routed.

The flow's own timing of the final database, one session per mode and
corner: func setup +0.111 ns at the slow corner, func hold +0.011 ns at the
fast corner, shift hold +0.038 ns at the fast corner, and capture hold
+0.005 ns at the slow and 0.000 ns at the fast corner.

Cause of the capacitance miss that run 14 found
-----------------------------------------------

Run 14 reads one capacitance miss: ``u_ranking/compare_value[32]`` drives
377 fF at the slow corner. At the extraction that the electrical pass reads,
the same net carried 185 fF, well inside the margin, so the pass left it
alone; after the pass it carried 374 fF. Its own cells did not change, but
three of its loads moved by 1 to 7 um, and the net was routed again through
the macro rows on a longer detour.

Those loads should not have moved. Comparing the databases before and after
the pass, 968 cells that the pass did not touch had moved, 516 of them by
more than 5 um. The pass keyed its record of the cells from before by their
database handles, and ``remove_fillers`` frees handles that the next new
cells are given: the new buffers looked like cells from before and were
locked with them. ``detailed_placement`` then had no cell to move
("Total cells: 0"), and a later legalization in the same pass placed all
74,644 cells and moved the others. The pass spent 688 s between its last
buffer and its detailed routing; with the fix below it spent 13 s (run 15).
A scratch session reproduced the first half with one new buffer: created
after ``remove_fillers``, it came out locked and was left off its sites.

Commit 2eb9a31 keys the record by cell name, in ``flow/cell_places.tcl``
for both ECO scripts, and stops the electrical pass with an error when a
cell from before has moved. The check was seen to fail on a bad input: on
the first func pass's database, with one cell (``place19665``) shifted by
0.48 um, ``moved_cells`` returned that cell, and with none shifted it
returned nothing. Run 15 tries the fix on this run's routed database.

The capture hold miss of run 14 (-0.005 ns, ``cmd_valid`` into
``u_link_bridge/u_command_fifo/packet_open`` at the fast corner) is an input
port path of 0.13 ns whose launch counts from the port budget's reference
flop in group 3 (``u_band/band_sums[653]``, clock at 1.273 ns) and whose
capture flop sits on the link tree behind the test clock multiplexer (clock
at 1.456 ns). The capture pass left it at +0.051 ns on its own estimate;
the flow's timing of the final database read 0.000 ns and the sign-off
command -0.005 ns. What moved it between the capture pass and the final
stage (the antenna repair's routing, or the clock nets' extraction) was not
traced.
