Run 36: the three levels rebuilt, and the ECO 2 stage on ECO 1
================================================================

A new machine with an empty build folder. ``make eco1-final`` started at
22:24 at commit d1eb1b8 and rebuilt release 1.0 to GDS (63 minutes, done at
23:31) and ECO 1 on it (done at 00:11). Its ECO 1 stage ran with the
level-aware scripts that commit 573d8f5 holds, since the stages hash their
scripts' contents when they start. ``make eco1-frozen`` at 573d8f5 then
resynthesized ECO 1 with the committed ``eco/synth.tcl`` and found its
netlist and its frozen table unchanged. ``make eco2-final`` ran from 00:13
to 00:52 with the files of commit 23a2a40.

Both lower levels came out byte-equal to run 34, so the generic ECO rules
leave ECO 1 as it was:

==========================================  =================  =================
File                                        SHA-256, run 34    run 36
==========================================  =================  =================
release 1.0 ``final/greylock_dbe.v``        65d6096821e834fa   same
release 1.0 ``final/greylock_dbe.def``      b02227a7d25cee83   same
release 1.1 ``final/greylock_dbe.v``        a1d9deef492620e8   same
release 1.1 ``final/greylock_dbe.def``      111b75692688ad16   same
==========================================  =================  =================

Release 1.2's files: ``final/greylock_dbe.v`` bc090ac0df2c332a2ad413c7d2936cc4d12036ae27fc6653b6826b8dbfe77cfc,
``final/greylock_dbe.def`` 033396289ccddd35b3ca64716a928589f6a7b6e3bab57aef62ded733c214f1cd.

ECO 2 stage
-----------

Synthesis mapped the release RTL (equal to release 1.0's netlist), rebuilt
ECO 1's design from its five changed modules (equal to ECO 1's netlist),
and took ``telemetry_link``, ``command_fifo`` and ``link_bridge`` from the
ECO 2 mapping. The splice against ECO 1's netlist::

    [eco2 splice 3.1 s] 20971 compare points: 20774 alike in structure, 193 to prove, 4 new
    [eco2 splice 3.8 s] 8 compare points change: ...one_left_since_core_reset$_DFFE_PN0P_/D, .../RESET_B,
        ...one_left_since_link_reset$_DFFE_PN0P_/D, .../RESET_B, u_command_fifo/cmd_ready$_DFF_PN0_/RESET_B,
        u_telemetry_link/tlm_last$_DFF_PN0_/D, u_telemetry_link/tlm_valid$_DFF_PN0_/D, .../RESET_B
    [eco2 splice 5.8 s] 49 cells built, 28 release nets reused
    [eco2 splice 5.8 s] 5 cells swept
    [eco2 splice 6.0 s] ...one_left_since_core_reset$_DFFE_PN0P_: clock clknet_4_5__leaf_link_domain_clk_regs (group 3, link branch, 8 sinks, 62.0 um)
    [eco2 splice 6.0 s] ...one_left_since_link_reset$_DFFE_PN0P_: clock clknet_4_7__leaf_link_domain_clk_regs (group 3, link branch, 8 sinks, 43.4 um)
    [eco2 splice 6.1 s] ...one_left_since_core_reset$_DFFE_PN0P_: chain 15 after u_link_bridge/u_telemetry_link/tlm_data[12]$_DFF_PN0_

The two new registers hang on leaves of the link branch and sit between
two link flops of chain 15 (545 flops). Placement locked ECO 1's 75,074
cells and moved no new cell more than 11.4 um from its spot; 42 nets lost
their wires. The proof before routing::

    [eco2 prove 6.9 s] 21141 compare points, 20340 alike in structure, 801 to prove
    [eco2 prove 11.3 s] EQUIVALENCE PASS: 21141 compare points

The repair passes, each on its own extraction:

========================  ===================  ===================  =========================
Pass                      setup before (slow)  setup after (slow)   changes
========================  ===================  ===================  =========================
func                      +0.144 ns            +0.112 ns            4 new cells for 3 pins
                                                                    over a limit
electrical                                                          none
second func               -0.820 ns            +0.143 ns            1 release size given back
capture                   +28.272 ns           +28.272 ns           none
shift (fast corner hold)  +0.050 ns            +0.050 ns            none
========================  ===================  ===================  =========================

The second func pass read -0.820 ns (TNS -12.458 ns) on the electrical
pass's extraction before its repair, which tried a size on
``u_telemetry_builder/_14_``, gave the release size back when it did not fit
its place, and reached +0.143 ns; the final timing below agrees. ECO 1's
second pass shows the same kind of step in this rebuild (-0.337 ns to
+0.120 ns). The cause of the low reading was not traced. Detailed routing
left no violation, and the final stage's antenna rounds cleared the one
antenna net in two rounds.

Timing of the final database (``timing/summary.txt``)::

    func     slow  setup_wns_ns 0.143 hold_wns_ns 0.065
    func     fast  setup_wns_ns 1.487 hold_wns_ns 0.038
    shift    slow  setup_wns_ns 3.880 hold_wns_ns 0.065
    shift    fast  setup_wns_ns 7.098 hold_wns_ns 0.050
    capture  slow  setup_wns_ns 28.272 hold_wns_ns 0.065
    capture  fast  setup_wns_ns 29.232 hold_wns_ns 0.035

``make eco2-frozen-update`` wrote the frozen table: 286 cells of ECO 1
gone, 281 of them fill and the 5 that the splice swept, none moved, and 57
new cells (51 from the splice, 6 from the repair and antenna rounds) beside
130 fill.

Reset pins to the link outputs
------------------------------

``make reset-to-ports`` on this database, which times each reset pin's fall
to the fall of ``cmd_ready`` and ``tlm_valid`` through the asynchronous
clears (input delay taken off, 20 fF on each port):

===================  ===========  ===========
Path                 slow corner  fast corner
===================  ===========  ===========
core_rst_n to cmd    7.374 ns     2.735 ns
core_rst_n to tlm    7.186 ns     2.685 ns
link_rst_n to cmd    3.275 ns     1.239 ns
link_rst_n to tlm    3.064 ns     1.184 ns
===================  ===========  ===========

The path from ``core_rst_n`` passes the core reset synchronizer's clear,
its test-mode multiplexer and the buffer tree of the core reset, then the
link side's synchronizer and the new gate on the register's reset pin. On
ECO 1's database the same script stops with ``no path from core_rst_n to
cmd_ready``, which is the fault that ECO 2 mends.
