Run 25: the kit's extra DRC rules
=================================

``signoff run signoff/greylock_dbe_eco1_drc.toml --only drc -j 2`` with
``[decks] extra_rules = true`` and ``patience = 8``, first on release 1.0's
GDS from run 23's rebuild (``-D final=build/greylock_dbe/final``), started
at 14:21 on this machine's clock. The deck's front-end, back-end and well
parts ended by 14:46 with no marker. The extra-rule part (the kit's
``sg13g2_maximal.drc``, which the command runs on one thread in flat mode)
had not ended when it was stopped at 17:01, 2 hours 32 minutes after it
began, inside the deck's ``ext_interacting`` step near its line 1993; its
report holds no item. The command's own process had been stopped by
mistake at 16:33 together with a sign-off run that had been started on a
stale configuration, so the command gave no verdict and the deck's process
was left to run alone until then.

The same run on release 1.1's GDS (``--out build/signoff/drc_extra_eco1``)
started at 16:33 and had not ended when this record was written.

Result: the extra rules are not run to the end on either GDS. No marker
was seen in the parts that ended, and none is known in the extra-rule part.
The time that the part needs on this die is over two and a half hours on
one thread, far beyond ``make signoff``'s six hours less the flow, so it
stays outside ``make signoff``. Open: a run of the extra-rule part to its
end, with more patience, on release 1.1's GDS.
