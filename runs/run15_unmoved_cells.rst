Run 15: the ECO with its cell records keyed by name
====================================================

The fix of commit 2eb9a31 (run 13 gives the cause), tried on run 13's
routed database: a clone of commit 2eb9a31 with run 13's stage folders from
synthesis to routing copied in, so that ``make final`` ran the ECO, the
final stage, the timing sessions and the GDS again (the hashes of every
earlier stage's inputs were unchanged), and then the sign-off command
(run 16). It is not a run from a clean checkout.

ECO passes, from the flow's log, against run 13:

=====================  =====================================  =====================================
Pass                   Run 13                                 Run 15
=====================  =====================================  =====================================
first func             after: setup +0.057 ns, hold +0.050    the same; 0 cells moved that the
                       ns fast                                repair left alone
electrical             204 buffers, 17 clock buffers;         the same buffers; legalization moved
                       legalization moved all 74,644 cells    the 221 new cells alone; 13 s
                       in 688 s, 968 old cells displaced      instead of 688 s
second func            before: hold -0.202 ns fast            before: hold -0.212 ns fast;
                                                              after: +0.051 ns, 18 cells
capture                before: hold -0.081 ns fast            before: hold -0.091 ns fast;
                                                              after: +0.051 ns, 20 cells
=====================  =====================================  =====================================

Before the later passes, OpenSTA on the electrical pass's own extraction
(one session per corner with the func constraints, ``report_check_types``
for slew, capacitance and fanout) found no pin over a limit at the slow,
typical or fast corner, where run 13's database had four slew and three
capacitance misses at the slow corner at the same point.

The final stage found 63 antenna violations, 4 after the first round and 1
after the second, its last: ``electrical_net_186``, a net that the
electrical pass built from a buffer beside its driver to a group of loads,
keeps a Metal3 ratio of 382 against 200 at
``u_accumulator/old_sum[44]$_DFF_P_/SCD`` with three diodes on it. Commit
0aa2ff6 lets the stage run up to four rounds while a violation remains;
run 17 tries it.

The flow's own timing of the final database: func setup +0.147 ns at the
slow corner, func hold +0.011 ns and capture hold +0.014 ns at the fast
corner, shift hold +0.049 ns at the fast corner. Cell area 1,223,508 um2
(1,531 hold buffers, 196 antenna diodes), utilization 56.2% routed.
