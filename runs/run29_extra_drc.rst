Run 29: the kit's extra DRC rules on releases 1.0 and 1.1
=========================================================

``signoff run signoff/greylock_dbe_eco1_drc.toml --only drc -j 2`` with
``[decks] extra_rules = true`` and ``patience = 8``, at commit 5399f51
(the settings shared with the sign-off configuration, and the extra rules
on), twice side by side on this machine:

* on release 1.0's GDS from run 26 (``-D final=build/greylock_dbe/final
  --out build/signoff/drc_extra_release``), started at 20:29 on this
  machine's clock; the deck's extra-rule part (the kit's
  ``sg13g2_maximal.drc``, which the command runs on one thread in flat
  mode) began at 20:40;
* on release 1.1's GDS from run 27 (``--out build/signoff/drc_extra_eco1``),
  started at 20:53; its extra-rule part began at 21:01.

The front-end, back-end and well parts of both runs ended by 21:19.

The front-end, back-end and well parts gave no marker on either GDS
(``front.lyrdb``, ``back.lyrdb`` and ``wells.lyrdb`` hold no item).

Neither extra-rule part had ended when the work was landed at 00:15: the
part on release 1.0's GDS had run 3 hours 35 minutes and the part on
release 1.1's GDS 3 hours 14 minutes, each on one thread at full load of
its core, with no report written yet. The landing stops both, so the
command gave no verdict on the extra rules. With run 25's 2 hours 32
minutes, the extra-rule part of the kit's deck has now run over three and
a half hours on this die without ending, against ``make signoff``'s six
hours less about two for the flow and the two sign-off runs; it stays
outside ``make signoff``.

Result: the kit's extra rules are not run to the end on either GDS, and
no marker is known from them. Open: a run of the extra-rule part alone on
release 1.1's GDS, started early in a session with nothing else to wait
for, or with the deck's own tiled or deep mode if the command gains a
setting for it.
