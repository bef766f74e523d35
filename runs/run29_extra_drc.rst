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

Neither extra-rule part had ended when this record was written (21:40).
The front-end, back-end and well parts gave no marker on either GDS.
