Run 24: sign-off of ECO 1 (release 1.1) on run 23's database
============================================================

``make eco1-signoff`` at commit 7cbd225: ``make eco1-frozen`` found the
committed frozen table equal to the one that the two databases give, then
``signoff run signoff/greylock_dbe_eco1.toml --record -j 6`` started at
16:33 on this machine's clock, beside the project's checks on the same
database and the extra-rule DRC run of run 25.

When this record was written (18:06) the run had not ended. Its log then
read::

    PASS  lock  design  size  structure  bench  crossings  equiv  placement
          antenna  parasitics  grid  electrical  slack  corners  frozen
          coverage  exceptions  constrained  clocks  sdc  power  gatesim
          routing  ir  macros  mutants  rtl  lvs              (28 checks)
    N/A   rebuilt      no [[rebuilt]] view is listed

and drc, goals, faults and record were still running or waiting: two of
the six parts of the DRC deck had run over 75 minutes, against 40 minutes
for the whole drc check of run 22. No verdict, no ``--record`` row and no
DRC result of this run is therefore in this commit, and
``runs/signoff.csv`` holds no ``greylock_dbe_eco1`` row.

Known before the verdict: a frozen-only run of the command on the same
database (``--only frozen``, run 23's record) read cells added 426, removed
160, resized 6, moved 4 and nets rerouted 1,046. Against the goals of the
configuration (at most 500, 200, 20, 0 and 1,300) the goal on moved cells
fails; ``signoff/pending`` lists it as
``greylock_dbe_eco1:goals:cells_moved`` with its cause.

The project's checks on run 23's database, run one by one beside this run
(``make eco1-checks``'s targets):

==============================  ======  ===========================================================
Check                           Result  Figure
==============================  ======  ===========================================================
eco1-scan-shift                 pass    16 chains, 0 wrong bits; chain 9 holds 546 flops
check-hold                      pass    1,539 hold buffers, 2.05% of the cell area (limit 10%)
eco1-xcheck                     pass    1,053 telemetry words, no unknown value
idle-power                      pass    14.31% of full load (limit 15%)
shift-ir                        pass    0.72% at 1.25 times group 0's slot power (limit 2%)
ir-maps                         pass    1.40% at 1.25 times full load (limit 2%)
supply-current                  pass    worst segment 0.902, worst via array 0.369 of its limit
layout-picture                  done    ``runs/layout.png``
shift-hold-groups               done    worst 0.052 ns, group 3 into itself, from the scan inputs
tie-report                      done
views                           pass    every view read back
eco1-pin-order                  pass    equal to release 1.0's (after the fix of its output folder)
eco1-pin-order-selftest         pass    two swapped pins fail
eco1-prove-selftest             pass    release 1.0's netlist fails the ECO proof
eco1-frozen-selftest            pass    a swept cell left off the splice's list fails the writer
==============================  ======  ===========================================================

``eco1-pin-order`` failed at first, since its rule did not create the
folder of release 1.0's pin order; commit e1a40ce fixes the rule, and the
comparison and its self-test then passed. The supply-current figures read
the command's ir current files of this run, which had ended (ir passed,
0.73% on VDD and 0.72% on VSS at 148.9 mW).
