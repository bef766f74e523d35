Run 21: trial splice of ECO 1 on run 20's routed database
==========================================================

The ECO's own size targets are set from a trial splice, since the first
estimate (10 to 30 cells) did not allow for the cones of ``bad_commands`` and
the ``CONTROL`` register. The splice (``eco/splice.py``) and the placement of
the new cells (``eco/place.tcl``) ran at commit a65cf6c on run 20's routed
database (``build/greylock_dbe/route``), whose netlist is release 1.0's
before the post-route ECO and the antenna rounds.

Synthesis of the patched RTL first maps the release RTL in a fresh session,
and its flattened netlist equals release 1.0's netlist byte for byte. The
release's mapping is then kept for every module whose source the patch leaves
alone, so only ``u_acquisition_control``, ``u_command_parser``, ``u_ranking``,
``u_telemetry_builder`` and the top differ from release 1.0's netlist. Without
that step a first synthesis of the patched RTL alone changed the mapping of
the filterbank, the median network and the twiddle multipliers too (4,588
cells of the filterbank differed), because Yosys numbers its internal names
across the whole design.

Of 20,967 compare points of the synthesized netlists, 20,510 were equal in
structure and 449 were proved equal or different with z3, and 8 were new::

    [eco1 splice    10.8 s] 20967 compare points: 20510 alike in structure, 449 to prove, 8 new
    [eco1 splice    15.9 s] 36 compare points change: ...

=============================================  =========================================
Compare points that change                     Count
=============================================  =========================================
``bad_commands`` next state                    16
``history_fill`` next state                    4
history macros' ``A_MEN``                      3
new registers (``D`` and ``RESET_B``)          8
``u_band`` flag input and the two mask ends    3
``spectrum_every_dump`` next state             1
``readout_data[1]`` (status word 4)            1
=============================================  =========================================

=============================================  ============  =============
Figure                                         Trial         Target set
=============================================  ============  =============
cells added by the splice (4 registers)        387           see the goals
cells swept                                    160
release nets reused inside the cones           182
nets whose wires were dropped                  245
largest move of a new cell in legalization     146.4 um
release cells moved                            0
=============================================  ============  =============

The largest move is the gate that combines ``rank_valid``, ``rank_flag`` and
``dump_quiet`` for the three history macros, whose pins lie in two macro
rows, so the middle of its loads falls inside a macro. The new registers took
clock leaves with room under the fanout limit of 8: the two on free-running
clocks a leaf of group 2 about 13 and 43 um away, and ``rank_calibrate`` and
``dump_quiet`` the leaf of ``u_threshold_gate`` that clocks
``dump_threshold``, about 210 to 240 um away. All four were stitched into
chain 11 of group 2, which grows from 543 to 547 flops, within 5% of the
others.

The proof before routing (``eco/prove.py``) compared 21,137 points of the
placed result with the resynthesized netlist, counting each clock gate's
copies, and passed (20,437 alike in structure, 700 proved with z3). On run
20's own routed netlist, without the change, it failed as it must with 28
points different and 4 missing.

Not run in this trial: repair, routing and the sign-off command. The targets
on cells added, removed and moved and on nets rerouted are set from these
figures with room for the repair's buffers and the antenna diodes.
