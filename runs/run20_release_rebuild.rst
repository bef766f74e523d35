Run 20: release 1.0 rebuilt from a clean checkout as the ECO's base
===================================================================

ECO 1 is applied to release 1.0's final database, so release 1.0 was built
again with ``make final`` on a fresh clone of commit 8f365ee (release 1.0's
RTL and scripts, which no later commit changes) with an empty build folder.
The clone lies beside the lock folder, so the sign-off run on this database
(run 22) judges the lock.

Stage times (``reports/runtime.txt``), at the flow's pinned thread counts;
the machine also ran bench and synthesis work beside it:

=====================  ========  =====================  ========
Stage                  Seconds   Stage                  Seconds
=====================  ========  =====================  ========
synth                  50        ECO first func pass    967
floorplan and pdn      16        ECO electrical pass    807
placement              177       ECO second func pass   85
scan                   38        ECO capture pass       618
clock tree             297       final                  2,057
route                  1,572     timing, six sessions   240
=====================  ========  =====================  ========

Synthesis to GDS took about two hours by the clock. Every figure that the
flow reports matches runs 13, 15, 17 and 18: the same ECO passes (func
setup -0.559 ns before repair and +0.057 ns after, the capture pass from
-0.091 to +0.051 ns of hold), the same three antenna rounds (63, 4, 1, then
no violation), the same cell areas (1,088,128 um2 of logic, 109,330 of clock
tree in 2,962 cells, 24,982 of hold buffers in 1,531 cells and 1,072 of
diodes in 197), and the same final timing::

    func    slow  setup_wns_ns 0.142  hold_wns_ns 0.091
    func    fast  setup_wns_ns 1.485  hold_wns_ns 0.010
    shift   fast  setup_wns_ns 7.098  hold_wns_ns 0.050
    capture fast  setup_wns_ns 29.232 hold_wns_ns 0.014

The flow therefore rebuilds release 1.0 exactly at its pinned thread counts,
and a later ``make`` in the same folder found every stage's inputs unchanged
and rebuilt nothing.
