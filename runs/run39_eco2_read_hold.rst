Run 39: ECO 2 with the read hold, staged on run 36's ECO 1 database
===================================================================

Cause
-----

A packet cut by a reset with one word left ends with an abort word without
``tlm_last`` and a second with it. In release 1.2 the framer could read a
newly published word while the first abort word waited at the port, or in
the cycle in which it was taken, because ``abort_needed`` requires
``~tlm_valid`` and so stops holding ``buffer_read`` once the abort word is
loaded. The take of the first abort word then loaded the new packet's header
from the skid or arrival path, ``remaining`` took its length, and the
second abort word never came. A host that frames by length loses the new
packet with the fragment.

Fix
---

``buffer_read`` also waits while ``first_abort_offered`` is high, that is
while a word without ``tlm_last`` is offered and either ``one_left`` flag
says the next word is the packet's last. In any other word those flags
coincide with ``tlm_last`` high. The framer stays empty, so after the take
``abort_needed`` rises and loads the abort word with ``tlm_last``. No
register is added.

Tests
-----

ECO 2's ``link_reset`` run gains two cuts with one word left, one by each
reset, with ``tlm_ready`` held low after the pulse while a status packet is
requested and published, then raised 300 core cycles later. The bench checks
that the first abort word is offered while ``tlm_ready`` is low, and its
receiver requires the second abort word next and the new packet whole.

==========================================  =================================================
RTL                                         ``link_reset``
==========================================  =================================================
release 1.2 (commit 680b657)                FAIL: ``packet seq 1: the abort word without
                                            tlm_last is followed by 30800002 (tlm_last 0)``,
                                            and the same for the core reset's cut (seq 3)
ECO 2 with the read hold (commit 607ba24)   pass, both cuts: ``cut after 7 of 8 words by two
                                            abort words``, then the new status packet matches
==========================================  =================================================

``tests/formal/link_abort.sh`` proves the rule on ``telemetry_link`` alone
(abc pdr, one clock, resets sampled each cycle), with the interface's
minimum reset width, ``link_block`` up to three link edges after a reset,
and read data other than the abort word. A reset of each domain before the
second abort word is taken is left out, as the specification's section
Resets counts it as both resets together. It covers the no-backpressure
case too, where a packet is published in the cycle in which the first abort
word is offered.

=====================================================  ============================================
RTL                                                    ``link_abort.sh``
=====================================================  ============================================
ECO 2 with the read hold                               LINK ABORT PROOF PASS (prove and cover, 2 s)
the same with ``tests/faults/abort_read.patch``        FAIL, counterexample at step 18
release 1.2                                            FAIL, counterexample at step 18
=====================================================  ============================================

An earlier form of the check, with a core reset only two cycles long,
found a word taken in the first cycle of a block. The interface's four-cycle
minimum rules that case out, so the design was left as it is.

Stage
-----

``make eco2-final`` in run 36's build folder, 04:00 to 04:38 (38 minutes),
with the read hold's RTL patch. Its tb and model patches changed afterwards,
which the stage's hashes do not cover, as synthesis reads the RTL alone.
Release 1.0 and 1.1 were not rebuilt. The splice::

    [eco2 splice 3.3 s] 20971 compare points: 20771 alike in structure, 196 to prove, 4 new
    [eco2 splice 4.3 s] 19 compare points change: ... u_readout_buffer/u_macro/B_MEN,
        u_telemetry_link/buffer_read_address[0] to [7], in_flight, read_pointer[8], ...
    [eco2 splice 6.5 s] 111 cells built, 53 release nets reused
    [eco2 splice 6.5 s] 60 cells swept
    [eco2 place 5.9 s] 83 nets to route again
    [eco2 prove 12.5 s] EQUIVALENCE PASS: 21141 compare points

The read hold changes the function of ``buffer_read``, so every compare
point in its fan-out (the read pointer, the read address, ``in_flight`` and
the buffer macro's read enable) takes a new cone, and 60 release cells are
swept where run 36 swept 5. ECO 2's size targets were set from run 36's
splice. They are set again from this splice by the same rule: 113 plus
about 70 cells added (180), 60 plus 15 removed (75), 20 resized, none
moved, and seven times the 83 nets dropped (600).

The repair passes, each on its own extraction:

========================  ===================  ===================  ==========================
Pass                      setup before (slow)  setup after (slow)   changes
========================  ===================  ===================  ==========================
func                      +0.144 ns            +0.111 ns            12 new cells, 11 pins over
                                                                    a limit before
electrical                                                          1 data buffer
second func               -0.821 ns            +0.144 ns            1 release size given back
capture                   +28.214 ns           +28.214 ns           none
shift (fast corner hold)  +0.050 ns            +0.050 ns            none
========================  ===================  ===================  ==========================

The second func pass starts from the same low reading as in run 36
(-0.820 ns there). Its cause: the first func pass's electrical repair
inserts ``fanout24371`` as a ``sg13g2_buf_1`` in a net of the ECO 1 dump
counter's enable, sized while the new nets have no parasitics
(``EST-0027: no estimated parasitics. Using wire load models``). Routed, it
drives 0.210 pF with a 1.315 ns slew, and the path into
``u_telemetry_builder/dump_counter[11]`` reads -0.821 ns on the electrical
pass's extraction. The second pass sizes it up to ``sg13g2_buf_8`` (a new
cell, so it may), and the same path reads +0.181 ns on the final
extraction. Both readings were repeated in an OpenSTA session on the
saved databases (electrical: -0.821 ns; final: worst +0.144 ns). The final stage's
antenna round cleared the three antenna nets in one round. Final timing
(``timing/summary.txt``)::

    func     slow  setup_wns_ns 0.144 hold_wns_ns 0.066
    func     fast  setup_wns_ns 1.487 hold_wns_ns 0.038
    shift    slow  setup_wns_ns 3.881 hold_wns_ns 0.066
    shift    fast  setup_wns_ns 7.098 hold_wns_ns 0.050
    capture  slow  setup_wns_ns 28.214 hold_wns_ns 0.066
    capture  fast  setup_wns_ns 29.218 hold_wns_ns 0.041

``make reset-to-ports`` on this database (input delay taken off, 20 fF on
each port):

===================  ===========  ===========
Path                 slow corner  fast corner
===================  ===========  ===========
core_rst_n to cmd    7.358 ns     2.729 ns
core_rst_n to tlm    7.277 ns     2.716 ns
link_rst_n to cmd    3.210 ns     1.219 ns
link_rst_n to tlm    3.111 ns     1.202 ns
===================  ===========  ===========

Trial sign-off
--------------

``signoff run signoff/greylock_dbe_eco2.toml -j 6`` on this database at
commit 607ba24, without ``--record``, 04:43 to 05:07::

    SIGNOFF PASS greylock_dbe_eco2: 32 passed; not applicable: rebuilt, levels

Setup +0.144 ns and hold +0.028 ns over every mode and corner, 148.88 mW at
full load, gatesim 24 of 24, coverage and the ECO goals met (126 cells
added, 60 removed, 330 nets rerouted), and the four mutant survivors of
run 37 (22, 29, 93 and 109) again, with 28 of 30 and 18 of 20 caught.

Not run here: ECO 2's project checks and the kit's extra DRC rules, which
run 40 runs on a clean checkout.
