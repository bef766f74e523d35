Run 11: electrical buffers after the ECO (tried, not taken)
===========================================================

A trial at the electrical and clock-pin slew misses of run 10, on run 9's
ECO database. It ran in a separate work tree at commit 60f1a89 with the
script ``flow/electrical.tcl`` wired between the ECO and the final stage,
then ``make final`` (antenna repair, extraction, timing per mode and corner,
GDS). The sign-off command was not run on it.

The script extracts the ECO's database at three corners, lists every pin
over a slew or capacitance limit from ``report_check_types``, and then:

* puts a ``sg13g2_buf_8`` beside each driver that is over its capacitance
  or output slew limit, carrying all of its loads;
* puts a ``sg13g2_buf_4`` beside each load pin over its slew limit, driving
  that pin alone (outside the halo for a macro pin);
* moves the flops whose clock pins read over 0.13 ns at the slow corner to a
  ``sg13g2_buf_8`` at their own middle.

It placed 61 data buffers and 9 clock buffers (29 clock pins) and routed
with no violation. The final stage's antenna rounds took 46 violations to 2
and then to 0.

Result, the flow's own timing on the final extraction, and
``report_check_types`` at each corner on the same parasitics:

================================  ================  ================
Figure                            Run 9             Run 11
================================  ================  ================
func setup, slow corner           +0.119 ns         +0.001 ns
worst hold, fast corner           +0.012 ns         -0.207 ns
worst hold, slow corner           +0.113 ns         -0.293 ns
slew misses, slow corner          22 (run 10)       0
capacitance misses, slow corner   38 (run 10)       0
fanout misses                     0 (run 10)        10
================================  ================  ================

The buffers cleared the slew and capacitance misses, but:

* The hold misses are on ``u_ranking/encode_value`` into
  ``u_ranking/compare_value`` (three endpoints, -0.207, -0.024 and -0.004
  ns at the fast corner). A ``sg13g2_buf_8`` now drives the long net that the
  flop drove before, so the data arrives earlier, and the clock buffers
  delay the capturing flops. Nothing repairs hold after the buffers are
  placed.
* A driver's buffer takes all of its loads, so six buffers drive 9 to 20
  loads against the fanout limit of 8.

The stage is kept as ``make electrical`` and stays out of ``make final``.
The next attempt splits a driver's loads into groups of at most 8, and
extracts the buffered design again to repair hold before the final stage,
as the ECO does between its passes.
