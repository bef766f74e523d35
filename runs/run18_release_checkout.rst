Run 18: the flow from a clean checkout at commit b978d1e
=========================================================

``make signoff`` on a fresh clone of commit b978d1e with an empty build
folder: synthesis to GDS (this record), then the sign-off command (run 19)
and the project's own checks. It is the release run of the fixed flow: the
ECO's cell records keyed by name (commit 2eb9a31) and up to four antenna
rounds in the final stage (commit 0aa2ff6), which runs 15 to 17 had tried
on run 13's databases.

Stage times (``reports/runtime.txt``), with the flow's pinned thread counts
(four, and eight for detailed routing); the first 20 minutes shared the
machine with a CI run:

=====================  ========  =====================  ========
Stage                  Seconds   Stage                  Seconds
=====================  ========  =====================  ========
synth                  73        ECO first func pass    931
floorplan and pdn      25        ECO electrical pass    955
placement              297       ECO second func pass   115
scan                   55        ECO capture pass       833
clock tree             417       final                  2,680
route                  2,066     timing, six sessions   247
=====================  ========  =====================  ========

Synthesis to GDS took about 2.5 hours by the clock (the stages' own times
add up to 2.44 hours); the sign-off command then took about 40 minutes.
Every stage up to the routed database read as in runs 9 and 13 (route before
repair: setup -1.077 ns, hold -0.164 ns; after: -0.040 and +0.050 ns; no
overflow; no routing violation), and the ECO and final stage read as runs 15
and 17, from the flow's log::

    [eco func    141.7 s] 0 cells moved that the repair left alone
    [eco func    141.7 s] after repair: setup 0.057 ns (0.000 total), hold 0.050 ns at the fast corner, 0.102 ns at the slow corner
    [eco electrical   105.7 s] 204 pins over a slew or capacitance limit at some corner
    [eco electrical   113.4 s] 204 buffers
    [eco electrical   113.8 s] 17 clock buffers for 30 slow clock pins
    [eco second   114.6 s] after repair: setup 0.133 ns (0.000 total), hold 0.051 ns at the fast corner, 0.104 ns at the slow corner
    [eco capture    79.6 s] after repair: setup 28.271 ns (0.000 total), hold 0.051 ns at the fast corner, 0.104 ns at the slow corner
    [final    22.0 s] 63 antenna violations
    [final   784.6 s] 4 antenna violations after round 1
    [final  1758.7 s] 1 antenna violations after round 2
    [final  2629.5 s] 0 antenna violations after round 3

The electrical pass took 955 s, against 1,598 s in run 13, whose pass
legalized every cell.

Cell area (``reports/final.area.txt``): 1,088,128 um2 of logic, 109,330 of
clock tree (2,962 cells), 24,982 of hold buffers (1,531) and 1,072 of
antenna diodes (197), 1,223,513 um2 in all; utilization 52.1% at placement
and 56.2% routed. No router violation.

The flow's own timing of the final database, one session per mode and
corner: func setup +0.142 ns at the slow corner, func hold +0.010 ns at the
fast corner, shift hold +0.050 ns at the fast corner, capture hold
+0.014 ns at the fast corner.
