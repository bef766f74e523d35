Run 17: a third antenna round on run 15's ECO database
=======================================================

Commit 0aa2ff6 on run 15's ECO database: a clone with run 15's stage
folders from synthesis to the ECO copied in, so that ``make final`` ran
only the final stage, the timing sessions and the GDS again. It is not a
run from a clean checkout. Then a partial sign-off, ``signoff run
signoff/greylock_dbe.toml --only
antenna,electrical,slack,clocks,routing,placement``, about 12 minutes.

The final stage's antenna rounds, from the flow's log::

    [final    23.1 s] 63 antenna violations
    [final   843.5 s] 4 antenna violations after round 1
    [final  1779.0 s] 1 antenna violations after round 2
    [final  2738.4 s] 0 antenna violations after round 3

The first two rounds repeat run 15 exactly. The third put one more diode
(197 against 196) and routed again with no router violation.

Verdict of the partial sign-off::

    SIGNOFF PARTIAL greylock_dbe (not signed off): 6 passed; not run: lock,
    design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
    crossings, frozen, macros, grid, power, ir, drc, lvs, corners,
    parasitics, sdc, constrained, exceptions, rebuilt, levels, goals,
    faults, record

==========================================  ==============  ==============
Figure                                      Run 16          Run 17
==========================================  ==============  ==============
antenna nets over the ratio                 1               0
func setup, slow corner                     +0.147 ns       +0.142 ns
func hold, fast corner                      +0.010 ns       +0.010 ns
shift hold, fast corner                     +0.040 ns       +0.042 ns
capture hold, fast corner                   +0.013 ns       +0.013 ns
slew, capacitance and fanout misses         0               0
clock-pin slew, typical corner              85.8 ps         80.3 ps
routing: shorts, opens, rule violations     0               0
==========================================  ==============  ==============

A second partial sign-off, ``--only lvs,drc,ir -j 4``, about 48 minutes,
passed all three: LVS 16 of 16 (macros as black boxes), DRC of the kit's
main rules 3 of 3, IR drop 2 of 2. Not run on run 17: the function checks,
the other checks left out above, and the project's own checks.

With runs 15 to 17, the current flow leaves no item open on run 13's
routed database. A ``make signoff`` of the current commit from a clean
checkout, which is expected to rebuild the same routed database (run 13
read the same figures as run 9 at every stage up to the routed database, at
the flow's pinned thread counts), was not run.
