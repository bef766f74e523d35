Run 9: split band multiply, outline at 52%, each violation class at its cause
=============================================================================

The flow at commit 60f1a89, from synthesis to GDS with ``make final``, on a
new outline. It takes run 8's misses one class at a time. Every stage ran
from a changed input, so nothing was kept from run 7.

Changes against run 7:

* RTL (commit f840df5, the one change after the freeze): the band unit's
  byte multiply takes two stages, eight shifted rows compressed to a
  carry-save pair and then one carry add. A first split into two nibble
  products was tried at placement and read -0.283 ns from
  ``u_band/multiply_upper`` into ``u_band/partial_low[50]``, because each
  product mapped to ripple adders some 40 gates deep. It was dropped before
  the clock tree.
* Outline: the core is sized from the scan netlist's cells plus one tie for
  each of its 10,446 constant pins (0.075 mm2), and the macros, at 52%. Die
  2,395.20 by 1,719.90 um (4.12 mm2), core 2,354.88 by 1,682.10 um.
* Ties on macro pins are set beside their pins after global placement
  (2,523 moved), and ties more than 20 um from their load are set back after
  the clock tree (48).
* Scan: a buffer in front of each clock gate that shares its enable with
  copies (164 buffers on 73 enables). The link-domain flops stand between
  two halves of the core flops of their chain, with 4 lockup latches, so no
  chain ends on a link flop. 16 chains of 542 or 543 flops.
* Clock tree: nets over a fanout of 8 split by location (44 buffers on 18
  nets), then nets with a clock pin over 0.10 ns at the slow corner split in
  two (18 buffers). The link test input is aimed at the core flops' mean
  with its buffer's delay counted, and the reset ports get delay cells
  against the tree (one each).
* ECO: func pass and route, a second extraction, a second func pass that
  sizes only, and the capture pass on the fresh parasitics, then one route.

Timing through the flow (func, slow corner unless marked):

======================================  ===============  ===================
Step                                    Setup WNS (ns)   Hold WNS (ns)
======================================  ===============  ===================
detailed placement, ideal clocks        +0.598           not timed
after the clock tree and its repair     +0.055           +0.050 (fast)
global route, before repair             -1.077           -0.164
global route, after repair              -0.040           +0.050
after antenna repair at global route    -0.208           +0.016 (fast)
routed, scaled extraction, before ECO   -0.559           -0.073 (fast)
ECO func pass (estimate)                +0.057           +0.050 (fast)
extracted again after its route         +0.049           -0.031 (fast)
ECO second func pass (estimate)         +0.165           +0.050 (fast)
ECO capture pass, capture mode          not timed        -0.077 to +0.050
final, scaled extraction                +0.119           +0.012 (fast)
======================================  ===============  ===================

Final timing of the flow, each mode and corner in a session of its own, on
the final stage's scaled extraction::

    func    slow  setup +0.119  hold +0.113    fast  setup +1.510  hold +0.012
    shift   slow  setup +4.120  hold +0.113    fast  setup +7.098  hold +0.026
    capture slow  setup +28.271 hold +0.113    fast  setup +29.232 hold +0.015

The worst func setup path runs from ``u_ranking/compare_value[45]`` into the
threshold compare, and the worst func hold from ``cmd_valid`` into a
command FIFO entry gate. In capture the reset ports now meet removal by
+0.156 ns (run 8: -0.102 ns), and the command inputs meet hold.

The routed design before the ECO missed on the threshold compare
(``u_ranking/u_threshold_compare/scaled_sum[0]``, -0.558 ns), on the enable
of a copied ranking clock gate (-0.464 ns) and on a history macro's enable
(-0.342 ns); the ECO's first pass mended all three. Band unit paths no
longer appear among the 20 worst.

Clock tree figures from ``cts.link_test_clock.txt`` and
``cts.reset_ports.txt``::

    link flops 438, tree below the mux 1.195 ns, core flop mean 3.429 ns,
    target at the test input 2.234 ns
    branch delaynet_48_core_clk at 2.143 ns, 0 pad buffers, test input at
    2.408 ns, link flops at 3.604 ns against 3.429 ns
    core_rst_n  4 reset pins, clock past reset -0.340 ns before and -1.638 ns
    after 1 delay cells
    link_rst_n  2 reset pins, clock past reset 0.249 ns before and -0.467 ns
    after 1 delay cells

The link flops still land 0.175 ns after the core mean by the placement
estimate: the one buffer between branch and test input costs 0.265 ns, and
the earlier branch that the script tried came out later still, so it kept
the first. The capture pass's hold repair took the rest (20 cells).

The ECO's second func pass first stopped with ``RSZ-0074`` (a buffer tree
that the resizer could not rebuild from the first pass's rerouted global
routes). Commit 60f1a89 makes that pass size only. Its two remaining passes
were then run by hand with the flow's own commands and environment, and
``make final`` went on from them. The first pass's script is the same in
both versions, so a clean ``make final`` at that commit builds this
database.

Global routing had no overflow, and detailed routing left no violation. The
final stage's antenna rounds took 27 violations to 1 and then to 0. Placed
utilization is 52.1% (floorplan check within 1 point), and 56.0% routed.
Cell area by kind (``final.area.txt``): logic 89.0%, clock tree 9.0%, hold
buffers 2.03%, antenna diodes 0.05%.

``runs/run09_metal5.png`` shows Metal5 alone, the view that the flow's
final stage writes; the README shows the whole block.

What this run does not show: the sign-off command's view of it is run 10.
