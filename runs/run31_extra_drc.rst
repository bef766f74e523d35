Runs 31 and 35: the kit's extra DRC rules to their end, on releases 1.1 and 1.0
===============================================================================

``signoff run signoff/greylock_dbe_eco1_drc.toml --only drc -j 8`` with
``[decks] extra_rules = true`` and ``patience = 8``, at commit 7be6830
(configuration as at 0e4f53e), each with its own ``--out``:

* on release 1.1's GDS from run 27 (``--out
  build/signoff/drc8_eco1``), started at 00:32 on this machine's clock,
  as the first run of the session; run 32 (``make signoff`` from a clean
  checkout) was started beside it three minutes later;
* on release 1.0's GDS from run 26 (``-D final=build/greylock_dbe/final
  --out build/signoff/drc8_release``), started at 02:10, when the first
  run was down to its last part.

With eight threads the command cuts the kit's extra deck
(``sg13g2_maximal.drc``) into six parts and runs them four at a time
beside the main deck's front-end, back-end and well parts, each part
flat on one thread. Run 29 had used two threads, where the extra deck is
one flat part on one thread.

Release 1.1 (run 27's GDS)
--------------------------

The comparison of the GDS with the database took the first seven
minutes (00:32 to 00:39). Each part's time is its KLayout log's own
figure; memory is the log's last reading.

==========================================================  =====  ========  ==========  =======
Part                                                        Rules  Time (s)  Memory      Markers
==========================================================  =====  ========  ==========  =======
extra 0: the rest of the extra rules                          179     5,356  4.6 GB            0
extra 1: LU.a                                                   1       791  1.4 GB            0
extra 2: LU.d                                                   1       848  1.6 GB            0
extra 3: LU.d1                                                  1       866  2.1 GB            0
extra 4: LU.c and LU.c1                                         2     6,805  2.5 GB            0
extra 5: metal, via and slot rules                             88       426  2.9 GB            0
main deck, front end                                                    413  3.2 GB            0
main deck, back end                                                     346  2.4 GB            0
main deck, wells                                                        442  2.0 GB            0
==========================================================  =====  ========  ==========  =======

The command's result: ``PASS drc 3 of 3 items passed, 7218 s`` (gds/wires:
0 shapes of the database missing from the GDS; gds/cells: 0 cells
differ; deck: ran 862 KLayout rules), ``SIGNOFF PARTIAL
greylock_dbe_eco1`` as ``--only`` gives, with the notes that the kit's
SRAM macros are black boxes, not checked inside, and that density was
not checked. No part wrote a marker (every ``.lyrdb`` holds no item), so
no marker is caused by ECO 1's cells or wires and the ECO is not run
again.

The slow part is the pair of latch-up rules LU.c and LU.c1 (maximum
extension of an abutted well or substrate tie beyond its contact), which
grow each abutted tie's contacts inside the active area in 0.21 um steps
up to 6 um, flat over the whole die: 1 hour 53 minutes on one thread at
2.5 GB, its memory flat from the first reading to the end. A stack taken
with gdb at 1 hour 32 minutes showed it inside KLayout's flat local
interaction processor. Run 29's single part holds all six parts' rules in
a row. The six parts' times add up to 4 hours 12 minutes; one part derives
the shared layers once where each part here derives them again, so that
sum is an upper figure. It agrees with run 29's part not having ended at
3 hours 35 minutes.

Release 1.1's GDS in run 32 has the same content as run 27's
(``strmcmp`` gives no difference; it does report the differences between
release 1.0's and release 1.1's GDS), so this result holds for the
release run's GDS.

Release 1.0 (run 26's GDS)
--------------------------

First attempt, on run 26's GDS. Started at 02:10 beside run 32's last
steps. The parts ended at these times on this machine's clock:

* extra 1 (LU.a) at 02:28, extra 2 (LU.d) at 02:29, extra 5 (metal, via
  and slot rules) at 02:35, extra 3 (LU.d1) at 02:52 and extra 0 (the rest
  of the extra rules) at 03:41;
* the main deck's back end at 02:34, wells at 02:40 and front end at 02:41.

Extra 4 (LU.c and LU.c1) was still running at 03:50, 1 hour 40 minutes
into that part, when the machine was shut down. The shutdown ended the
run and took the build folder with it. So the command gave no verdict, and
the parts' marker databases were lost before they were read. This
attempt gives no result for release 1.0: neither a pass nor a marker.

Second attempt, run 35, on release 1.0's GDS as run 34 rebuilt it from an
empty build folder (run 34's sign-off of it gives the figures of run 26;
``--record`` left ``runs/signoff.csv`` unchanged). ``signoff run
signoff/greylock_dbe_eco1_drc.toml --only drc -j 8 -D
final=FOLDER --out FOLDER`` from a clone of commit fd78559 (the configuration's
settings as at 0e4f53e; later commits changed only its comments), with FOLDER the release 1.0 final folder of run 34's build
and an output folder of its own. It started at 05:03, when run 34's ``make
final`` ended, and ran beside the rest of run 34: both sign-off runs, the
ECO stage, the project's checks and, from 06:10, run 34's own extra rules
on ECO 1's GDS. The comparison of the GDS with the database took until
05:11.

==========================================================  =====  ========  ==========  =======
Part                                                        Rules  Time (s)  Memory      Markers
==========================================================  =====  ========  ==========  =======
extra 0: the rest of the extra rules                          179     5,770  4.6 GB            0
extra 1: LU.a                                                   1       775  1.4 GB            0
extra 2: LU.d                                                   1       804  1.6 GB            0
extra 3: LU.d1                                                  1       871  2.1 GB            0
extra 4: LU.c and LU.c1                                         2     8,392  2.7 GB            0
extra 5: metal, via and slot rules                             88       390  2.9 GB            0
main deck, front end                                                    360  3.2 GB            0
main deck, back end                                                     323  2.4 GB            0
main deck, wells                                                        368  2.0 GB            0
==========================================================  =====  ========  ==========  =======

The command's result: ``PASS drc 3 of 3 items passed, 8839 s`` (gds/wires:
0 shapes of the database missing from the GDS; gds/cells: 0 cells
differ; deck: ran 862 KLayout rules), ``SIGNOFF PARTIAL
greylock_dbe_eco1`` as ``--only`` gives, with the same two notes (SRAM
macros as black boxes; density not checked). The configuration names the
level ``greylock_dbe_eco1``; only the layout folder differs, and the
deck's rules are the same for both levels. No part wrote a marker, so
release 1.0's grid, macros and placement carry no marker that the next
base release must fix. LU.c and LU.c1 took 8,392 s here against 6,805 s
in run 31 on a single thread each time; this run shared the machine with
more work than run 31 did, and the difference was not traced further.
The run took 2 hours 27 minutes.

Result
------

The kit's extra DRC rules have run to their end on both GDS files with no
marker and the command's PASS for drc: release 1.1 in run 31 (two hours)
and release 1.0 in run 35 (2 hours 27 minutes). At eight threads they fit
beside the project's checks after the second verdict, so ``make signoff``
runs them as its last step on ECO 1's GDS (``make eco1-closing-checks``;
run 34 is the first ``make signoff`` with that step); ``make
release-drc-extra`` runs them on release 1.0's GDS.
