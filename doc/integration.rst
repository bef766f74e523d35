Greylock-DBE integration notes
==============================

Greylock-DBE is a hard block for the back-end chip. It is one flat
rectangle in IHP SG13G2 that holds its standard cells, 15 SRAM macros, a
power grid on Metal1 to Metal5 and TopMetal1, and the block's clock trees. You
place it as a macro, feed its supplies from the chip's TopMetal2 straps,
drive its two clocks and route to its pins at three edges. The function,
ports and packets are described in the specification and the interface
description (Greylock-DBE specification, all sections, and Greylock-DBE
interface, all sections).

The figures that depend on a layout are collected in the section Figures at
the end, with the run that each comes from. The other sections give the
rules.

Hand-off views
--------------

``make views`` writes the views from the routed database in
``build/greylock_dbe/final`` into ``build/greylock_dbe/views``, and builds
the layout first when it is out of date. ``VIEWS_FINAL`` names another
final folder and ``VIEWS_OUT`` another output folder. Each view is read
back once by the tool that takes it, and the target fails when one cannot
be read.
``make views-selftest`` damages a copy of one view of each kind and shows
that its read-back fails.

==================================  ==================================================================
File                                Content
==================================  ==================================================================
``greylock_dbe.gds``                the stream with fill, as the flow writes it
``greylock_dbe.lef``                abstract with the outline, signal and supply pins, antenna figures and obstructions
``greylock_dbe.v``                  netlist without fill, with tie cells and antenna diodes
``greylock_dbe.physical.v``         netlist with all cells, fill included, and supply connections
``greylock_dbe.slow.spef``          parasitics at the slow corner's wire model
``greylock_dbe.fast.spef``          parasitics at the fast corner's wire model
``greylock_dbe.MODE.CORNER.sdc``    constraints of each mode at the ``slow`` and ``fast`` corner
``greylock_dbe.MODE.CORNER.lib``    timing model of each mode at the ``slow`` and ``fast`` corner
``chains.txt``                      scan chains in order, with the tester's timing in shift
``pin_order.txt``                   all pins, edge by edge, with layer, centre and width
``clocks.txt``                      clock insertion delay and skew of each mode and corner
``arcs.txt``                        model arcs compared with the routed block
==================================  ==================================================================

The logic netlist keeps the antenna diodes because the SPEF names their
pins, and it keeps the tie cells because they drive constant pins. Use it
with either SPEF for timing. The physical netlist is the one for LVS and for
counting cells.

Outline and pins
----------------

You place the block by the outline in its abstract. Its pins sit on three
edges:

=======  ==========  =========================================================================
Edge     Layer       Pins
=======  ==========  =========================================================================
west     Metal3      ``core_clk``, ``core_rst_n``, ``adc_valid``, ``adc_v``, ``adc_h``
east     Metal3      ``link_clk``, ``link_rst_n``, ``cmd_*``, ``tlm_*``
south    Metal2      ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
north    TopMetal1   ``VDD`` and ``VSS``, five pins each
south    TopMetal1   ``VDD`` and ``VSS``, five pins each
=======  ==========  =========================================================================

Signal pins are 0.2 um wide and reach 0.72 um into the block. You must
approach each one from outside its edge on its own layer, since the
abstract obstructs the rest of the layer. The order and position of each
pin is in ``pin_order.txt``.

Supply hookup
-------------

The block has no ring. Five TopMetal1 straps of each rail run from the
north edge to the south edge and carry a supply pin 20 um wide and 10 um
deep at each end. These ten straps carry nearly all the current, and the
other straps of the grid are joined to them through the cell rails and the
Metal5 straps over the macros.

Put one TopMetal2 strap of the chip's grid over each of the ten tapped x
ranges (table Supply taps), at least as wide as the pin, and fill each of
the 20 pins with TopVia2. A pin of 20 by 10 um holds an array of 10 by 5
cuts at the kit's 0.9 um cut, 1.06 um spacing and 0.5 um enclosure. The
block's IR analysis feeds the rails at these 20 pins only, as ideal
sources, so a pin that you leave unconnected moves the block's drop above
its figure.

Static drop
~~~~~~~~~~~

The requirement of 2% per rail at 1.25 times full-load power holds from
the chip's supply to every cell of the block. The block's drop, from its
pins to its cells, and the chip's drop, from its supply to the block's
pins, add at the pins. The chip's share is therefore 2% less the block's
figure, and it is smallest at full load. The same rule holds in shift,
with the worst group's current over its 15 ns slot. Table Supply current
and drop gives the block's figures, its share of the 2% and the drop that
is left to you.

The current per pin in that table is the rail current shared evenly over
the ten pins of the rail. The real share of each pin differs: table Supply
current by pin gives it.

Clocks
------

``core_clk`` enters at the west edge and ``link_clk`` at the east edge.
Each is a single-ended clock pin that drives a tree inside the block. Treat
each pin as a sink whose insertion delay is the block's mean clock
arrival at its flops (table Clocks). The port budgets count from that mean,
so a chip flop that talks to the block sees the budgets as stated only
when your tree balances it against the mean.

The SRAM clock pins sit on an early branch of the tree, about 1 ns ahead of
the flops at the slow corner, so the smallest insertion delay of
``core_clk`` belongs to the macros. ``link_clk`` drives only the link
domain in func. In shift and capture it clocks nothing, and the link
domain takes group 3's clock through ``clock_mux``.

Port budgets
------------

The block's constraints give each port a delay against its clock, counted
from the clock's mean arrival at the block's flops. The block is timed
with these delays, a ``sg13g2_buf_4`` driving each input and 20 fF on each
output.

========================================================  ==========  ==========  ===========
Ports                                                     Clock       Input (ns)  Output (ns)
========================================================  ==========  ==========  ===========
``adc_valid``, ``adc_h``, ``adc_v``                       core_clk    0.0 to 3.0
``cmd_valid``, ``cmd_last``, ``cmd_data``, ``tlm_ready``  link_clk    0.0 to 9.0
``cmd_ready``, ``tlm_valid``, ``tlm_last``, ``tlm_data``  link_clk                0.0 to 9.0
``test_mode``, ``scan_en``, ``scan_in``                   core_clk    0.0 to 5.0
``scan_out``                                              core_clk                0.0 to 5.0
``core_rst_n``, ``link_rst_n``                            its domain  0.0 to 5.0
all ports in shift and capture                            core_clk    0.0 to 5.0  0.0 to 5.0
========================================================  ==========  ==========  ===========

In func the two resets are bounded to 7.5 ns from the pin, clock latency
ignored, and have no hold check. The paths between ``core_clk`` and
``link_clk`` inside the block are bounded the same way. A chip-level timing
run takes the block's clocks, case analysis and exceptions from
``greylock_dbe.MODE.CORNER.sdc``, and the port delays, loads and reference
pins in it describe the block's boundary only. Use the file of the corner
that you time, because the reference pin of each budget is the flop nearest
the mean clock arrival at that corner and is a different flop at the slow
and fast corners. The driver on each input is left out of these files,
because the chip's driver takes its place.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA from the routed database with that
corner's SPEF and constraints, in a session with one corner loaded. Note
the following before you use them:

* The arcs carry no on-chip variation. Apply your derate to the block's
  cell as to any other (the block is timed with 5%, early 0.95 and late
  1.05, on cells and nets).
* The arcs carry no clock uncertainty. Setup and hold are scalar figures
  at the pin, against the clock edge at the clock pin.
* The clock tree arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path``) give the insertion delay. Propagate your clocks,
  or the models' arcs lose their latency.
* Outputs are modelled unloaded, with their delay tables indexed by the
  load that you put on them, and inputs without a driver.
* In shift, the group clocks are generated on the root gates inside the
  block, where a model cannot hold them. The shift models time each
  group flop on ``core_clk`` through its root gate, so their arcs count from
  the tester edge that the group takes. Which edge that is follows from
  ``chains.txt``.
* The cell area is the die area, and the leakage is that of all cells and
  macros at the corner.

``arcs.txt`` compares four arcs of each model (``cmd_data`` setup and hold
against its link clock, ``tlm_data`` clock to output, ``scan_in`` setup
against ``core_clk``) with the routed block in OpenSTA, bit by bit. The
comparison fails above 10 ps.

Resets
------

Each clock domain has an active-low reset pin, asserted asynchronously and
released through a two-stage synchronizer. Hold each reset low for at least
four ``link_clk`` cycles (80 ns), so that the request that carries it into
the other domain is seen there. A reset of either domain also resets both
halves of the command FIFO and the readout crossing.

============================  ================================================================
Case                          First access after the reset ends
============================  ================================================================
``core_rst_n`` alone          ``cmd_ready`` and ``tlm_valid`` stay low until both domains are
                              out of reset and both crossings are empty. A command word
                              offered in the first ``link_clk`` cycle is not taken. The first
                              packet taken after ``cmd_ready`` rises is executed normally. The
                              block is stopped and needs START. If a command packet was open,
                              the link discards its words through the next ``cmd_last``.
``link_rst_n`` alone          The same at the link. Acquisition runs on, and a command packet
                              that was open is lost, so you must start a new packet.
both together                 The block starts as from power-up.
============================  ================================================================

From the assertion of either reset pin, ``cmd_ready`` and ``tlm_valid`` are low
and no word moves in either direction. Both fall asynchronously, through the
clears of the reset synchronizers and then of their own registers. At the
slow corner they fall 8.4 ns after ``core_rst_n`` and 3.4 ns after
``link_rst_n`` (3.0 ns and 1.3 ns at the fast corner), with 20 fF on each
port (``make reset-to-ports`` on release 1.5's ECO 2 level, run 44;
release 1.4 read 7.4 ns and 3.3 ns in run 41). Because each reset is asynchronous
to ``link_clk``, a ``link_clk`` edge
that comes within that time of the fall can still see either output high and
move one word. Treat such a word as one that moved before the reset. A command
word taken then is discarded with the command FIFO's contents, and a telemetry
word taken then belongs to the packet that the reset cuts.

The reset outcomes for packets in flight are in the interface description
(Greylock-DBE interface, section Resets). A telemetry packet cut by a reset
ends with abort words, also when the other domain is reset after ``cmd_ready``
has risen again and before they are taken. In shift and capture,
``test_mode`` bypasses the synchronizers and the tester drives both resets
directly. The tester changes them only with ``core_clk`` held.

Test modes
----------

=======  =============  ===========  ============================================
Mode     ``test_mode``  ``scan_en``  Clocks
=======  =============  ===========  ============================================
func     0              0            ``core_clk`` 7.5 ns, ``link_clk`` 20 ns
shift    1              1            ``core_clk`` 15 ns from the tester
capture  1              0            ``core_clk`` 60 ns from the tester
=======  =============  ===========  ============================================

Both test inputs are static in each mode. Hold them low in functional
operation.

The block has full scan with 16 chains in four groups of four, chain ``i``
from ``scan_in[i]`` to ``scan_out[i]`` in group ``i / 4``. The test clock
controller at the clock entry holds one root clock gate for each group and
a 2-bit counter of tester edges that is not scanned. In func and capture
the gates pass all edges. In shift each gate passes one edge in four, so
the groups shift 15 ns apart and each shifts every 60 ns. The SRAM enables
are forced off in shift. Two lockup latches join the core and link branches
of group 3.

``chains.txt`` lists each chain from ``scan_in`` to ``scan_out`` with its
lockup latches, traced through the routed netlist and checked against the
order that the scan stage wrote. Its header gives the tester's timing in
shift: the edge that each group takes, when ``scan_in`` must be stable and
when ``scan_out`` may be strobed.

Routing over the block
----------------------

TopMetal2 is free over the block, for your power straps and signals.
The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, cut back by the layer's spacing around each pin. Do not route or
place anything on those layers inside the outline. The block contributes no
TopMetal2, so your fill must bring TopMetal2 to its density over the block.

The stream holds filler cells in the rows but no metal fill on any layer,
and the kit's density rules have not been run on it. Metal fill of Metal1
to TopMetal2 is the chip's: run the kit's fill over the chip's whole
stream, inside the block's outline too, and check density there. The
abstract's obstructions are for routing and do not keep fill out.

Each signal pin of the abstract carries antenna figures for the chip's
antenna check: the gate area of the cell pins behind an input
(``ANTENNAGATEAREA``), the diffusion area of the driver and of any diode on
the net (``ANTENNADIFFAREA``), and the metal area of the block's own wire
from the pin, layer by layer (``ANTENNAPARTIALMETALAREA``; via pads and cuts
are not counted). Gate and diffusion areas are the kit's figures for the
cells; the metal area is each routed segment's length by the layer's width.
In run 18's layout the block's own wire from a signal pin holds up to
about 77 um2 of metal (``core_rst_n``), and 183 um2 from ``core_clk``, and
the inputs with the longer wires carry a diode, so the block's wire already
takes part of the antenna ratio on the pin's layers. Check antennas on the chip's GDS with
these figures, and place a diode beside a chip gate that a block output
drives where the chip's wire is long.

Inside the block, every SRAM macro input and every cell input that a macro
output drives has an antenna diode of its own within 40 um (specification,
section Macro pin diodes), because the kit's antenna rules count the
macros' own metal and a diode protects a gate only from the layer that
joins it. ``make antenna-strict`` runs the kit's antenna deck on the block's
GDS in that strict form (``scripts/antenna_strict.py``); the same script
takes the chip's GDS and top cell, and covers the chip's wires into the
block's pins there.

Figures
-------

The figures below are from run 18 (the release run of release 1.0: the
layout of commit b978d1e, built by ``make signoff`` from a clean checkout),
its sign-off run 19, and the project's scripts on run 18's database, unless
a figure names another run. The outline, the pins and the taps are the
floorplan's and read the same in runs 9, 13 and 18. Refresh this section
when a later layout replaces run 18.

Outline
~~~~~~~

==============================  ========================================  ==========================
Figure                          Value                                     Source
==============================  ========================================  ==========================
die                             2,395.20 by 1,719.90 um                   runs 9, 13
core                            2,354.88 by 1,682.10 um from (20.16,      runs 9, 13
                                18.90) um
west pins, Metal3               y from 1,234.8 to 1,274.7 um              runs 9, 18, ``pin_order.txt``
east pins, Metal3               y from 243.6 to 432.6 um                  runs 9, 18, ``pin_order.txt``
south pins, Metal2              x from 1,073.76 to 1,224.96 um            runs 9, 18, ``pin_order.txt``
==============================  ========================================  ==========================

Supply taps
~~~~~~~~~~~

Each range carries a pin at the north edge (y from 1,709.9 to 1,719.9 um)
and at the south edge (y from 0 to 10 um), 20 um wide on TopMetal1
(runs 9 and 18). Note that the two easternmost ranges are only 10 um apart, where
the other pairs have 25 um between them.

=====  =====================  ===========
Rail   x range (um)           Centre (um)
=====  =====================  ===========
VSS    37.66 to 57.66         47.66
VDD    82.66 to 102.66        92.66
VSS    577.66 to 597.66       587.66
VDD    622.66 to 642.66       632.66
VSS    1,207.66 to 1,227.66   1,217.66
VDD    1,252.66 to 1,272.66   1,262.66
VSS    1,747.66 to 1,767.66   1,757.66
VDD    1,792.66 to 1,812.66   1,802.66
VSS    2,287.66 to 2,307.66   2,297.66
VDD    2,317.66 to 2,337.66   2,327.66
=====  =====================  ===========

Supply current and drop
~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner (1.08 V), with the rails fed at their 20 pins. The block's
drop is from ``make ir-maps`` and ``make shift-ir`` on run 18; on release
1.1's layout (run 32) they give 1.40% and 0.72% at 1.25 times, and the
maps in the repository's ``runs/ir`` folder are that run's. Full-load
power is read in the workload's full-load window, 2,048 ``core_clk`` cycles
with a sample in every cycle, and shift power over the worst group's 15 ns
slots. The currents are the power of those runs over 1.08 V, shared evenly
over ten pins a rail.

=====================================  ==================  ==================
Figure                                 Full load           Shift, worst group
=====================================  ==================  ==================
power in the window                    147.8 mW            24.8 mW (group 0)
current per rail                       137 mA              23.0 mA
current per pin                        13.7 mA             2.3 mA
current per pin at 1.25 times          17.1 mA             2.9 mA
block drop at 1.25 times, VDD          1.39% (15.0 mV)     0.72% (7.7 mV)
block drop at 1.25 times, VSS          1.38% (14.9 mV)     0.71% (7.7 mV)
share of the 2% that the block uses    70% VDD, 69% VSS    36% VDD, 35% VSS
left to the chip, VDD                  0.61% (6.6 mV)      1.28% (13.9 mV)
left to the chip, VSS                  0.62% (6.7 mV)      1.29% (13.9 mV)
=====================================  ==================  ==================

The sign-off command reads 148.8 mW in the workload's full-load window
(run 19, 52,331 to 67,691 ns of its bench run). That is 0.7% above the
figure in the table and raises the current per pin by about 0.1 mA. Its own
static analysis gives 0.73% on VDD and 0.72% on VSS at that power, below
the 1.11% that ``make ir-maps`` gives at full load without the factor of
1.25, so the table keeps the larger figures.

Supply current by pin
~~~~~~~~~~~~~~~~~~~~~

``make supply-current`` (``scripts/targets/supply_current.py``) reads the
sign-off command's per-segment current files for ``VDD`` and ``VSS`` at
full load (release 1.1, run 28: 148.9 mW at the slow corner, 137.8 mA a
rail) and sums the current that leaves each pin. The north pins carry more
than the south ones, since the macros' supply straps and the busiest logic
lie in the north half. Size each TopVia2 array and chip strap for the
current at 1.25 times.

=====  ============  ============  ===========  ===========
Rail   Pin x (um)    Edge          Full load    1.25 times
=====  ============  ============  ===========  ===========
VDD    82.66         north/south   12.3/11.0    15.4/13.8
VDD    622.66        north/south   16.7/11.1    20.9/13.9
VDD    1,252.66      north/south   23.3/8.6     29.2/10.7
VDD    1,792.66      north/south   27.8/10.6    34.8/13.2
VDD    2,317.66      north/south   5.5/10.9     6.9/13.6
VSS    37.66         north/south   11.2/8.7     14.0/10.8
VSS    577.66        north/south   16.5/12.2    20.7/15.3
VSS    1,207.66      north/south   23.7/9.4     29.7/11.8
VSS    1,747.66      north/south   25.9/10.3    32.4/12.8
VSS    2,287.66      north/south   10.1/9.8     12.6/12.3
=====  ============  ============  ===========  ===========

Currents in mA; the x range of each pin is the figure above less 10 um to
plus 10 um. The worst pin, VDD north at 1,792.66 um, takes 20.2% of its
rail against the even share of 10%. The same script holds every supply
segment and via array at 1.25 times full load to the kit's average DC
current-density limits (``DCCURRENTDENSITY`` of the technology LEF, which
the process specification gives for 11 years at 105 C; the kit gives no
figure at 125 C). None is over: the worst segment is a cell's Metal1 rail at
0.902 of its limit, the worst via array a TopVia1 array over a macro's
supply strap at 0.369, and the worst TopMetal1 pin segment at 0.116. The
figures on cell and macro metal are upper bounds, since the solver ties a
cell's pin shapes together. The full report is ``runs/eco1/supply_current.txt``.

Clocks
~~~~~~

Insertion delay in ns from the clock pin, written by ``make views`` on run
18 (``clocks.txt``). The mean is over the flops that the clock reaches
directly and is the reference of the port budgets. The range covers all
clocked pins, the SRAM clock pins included. Skew is the worst between the
launching and capturing clock pins of one path, with the clock uncertainty
included, as ``report_clock_skew`` gives it.

=======  ========  ============  ======  ==============  ======
Mode     Corner    Clock         Mean    Range           Skew
=======  ========  ============  ======  ==============  ======
func     slow      core_clk      2.80    1.60 to 4.32    2.55
func     slow      link_clk      1.33    0.63 to 1.44    1.17
func     fast      core_clk      1.23    0.71 to 1.90    1.30
func     fast      link_clk      0.54    0.24 to 0.60    0.80
shift    slow      core_clk      3.07    1.60 to 4.32    1.97
shift    fast      core_clk      1.38    0.71 to 1.90    1.01
capture  slow      core_clk      2.81    1.60 to 4.32    2.55
capture  fast      core_clk      1.23    0.71 to 1.90    1.30
=======  ========  ============  ======  ==============  ======

In shift the mean is that of the flops on ``core_clk`` itself (the reset
synchronizers and the phase counter), the range takes ``core_clk`` through
the root gates to all groups, and the skew is the largest of the four
group clocks (``shift_clk1`` at both corners). Run 19 passed the sign-off
command's port skew check in all modes at all three corners.

Open items
~~~~~~~~~~

Release 1.5 rebuilds every level with an antenna diode beside each macro
input and each cell input that a macro output drives, because the layouts
of release 1.4 and earlier break the kit's antenna rule where a diode
counts only from the layer that joins it (run 42: 38 gates at ratios of
200 to 253 against 200). In run 44, in the working build, the sign-off run
of each level gives SIGNOFF PASS with every check applied: the base level
(setup +0.125 ns, hold +0.024 ns), the ECO 1 level (setup +0.109 ns, hold
+0.027 ns) and the ECO 2 level (setup +0.109 ns, hold +0.026 ns). The
strict antenna check (``make antenna-strict``) passes at every level; it
marks two gates at a ratio of 200.8, under one scan flop, within the
allowance of 220, and no macro input over 200. No ``make signoff`` from a
clean checkout has run on release 1.5. The kit's extra DRC rules gave no
marker on its base level's GDS (862 rules, run 44) and have not run on its
ECO levels' GDS; on the GDS of release 1.0 (run 35) and release 1.1 (runs
31 and 34) they gave no marker.
``make eco2-drc-extra``, ``make eco1-drc-extra`` and ``make
release-drc-extra`` run them on each level's GDS. Do not take release 1.5
as signed off until that run gives SIGNOFF PASS at every level. The
figures in the rest of these notes come from the runs that they name, on
the layouts of release 1.4 and earlier, unless they say otherwise. Release
1.0's sign-off (run 19) found no short, open or LVS mismatch, with the
kit's SRAM macros taken as black boxes, and met every setup, hold,
recovery and removal check in all modes at all three corners; its worst
hold was +0.010 ns (func, fast corner, ``scan_in[12]`` into
``u_band/band_sums[531]``).
What stays open is
outside the sign-off:

==================================  ==========================================================
Item                                Figure
==================================  ==========================================================
density rules                       not run; the stream has no metal fill
current share of each supply pin    measured for release 1.1 (table Supply current by pin)
hold margin at the ports            +0.010 ns at the fast corner from ``scan_in[12]``, with
                                    the block's assumed input driver; the next section
                                    gives how much rests on that driver
==================================  ==========================================================

Port hold without the assumed drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints drive each input with a ``sg13g2_buf_4``, and
part of the hold margin at the ports rests on that driver's delay. The
table gives the worst hold slack from an input port at the slow corner,
read with the hand-off constraints, which leave the drivers out, and again
with the drivers put back (OpenSTA on run 9's logic netlist and slow SPEF).
The chip's input drivers decide the real figure.

=======  ================================  =========================
Mode     With the drivers (run 9)          Without the drivers
=======  ================================  =========================
shift    +0.651 ns (``tlm_ready``)         +0.335 ns (``tlm_ready``)
capture  +0.123 ns (``tlm_ready``)         +0.096 ns (``tlm_ready``)
=======  ================================  =========================

The command inputs, which set the worst figure in run 7, keep +0.579 ns in
shift and +0.341 ns in capture without the drivers. In func at the fast
corner the hand-off constraints of that corner read +0.012 ns from
``scan_in[12]`` into ``u_band/band_sums[531]`` (run 9), the same figure as
the flow and run 10.
