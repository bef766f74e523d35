Runs
====

Each row is one run of the flow. Timing is the worst setup slack in func at
the slow corner (1.08 V, 125 C) with 5% OCV, the 0.2 ns uncertainty, scan
flops and clock gates in. Runs 1 and 2 stop at detailed placement with ideal
clocks. From run 3 on, timing is read on the routed database with extracted
parasitics, and hold is the worst func hold slack at the fast corner. For a
sign-off run, WNS and hold are the sign-off command's own worst setup and
hold slack over every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Logic cells
     - Utilization
     - Record
   * - 1
     - 9dd26d9
     - detailed placement
     - -0.855
     - -4.50
     - not run
     - not run
     - not run
     - 56,769
     - 52.4%
     - `run01_first_placement.rst`
   * - 2
     - ebe557e
     - detailed placement
     - +0.083
     - 0.00
     - not run
     - not run
     - not run
     - 54,129
     - 52.2%
     - `run02_median_register.rst`
   * - 3
     - 88c62d6
     - GDS
     - -1.381
     - -22.29
     - -0.320
     - 0
     - 0
     - 54,129
     - 55.5%
     - `run03_scan_clock_route.rst`
   * - 4
     - 88c62d6
     - sign-off on run 3's GDS
     - -2.015
     - -25.72
     - -0.275
     - 0
     - see record
     - 54,129
     - 55.5%
     - `run04_first_signoff.rst`
   * - 5
     - 3aa9803
     - GDS
     - +0.100
     - 0.00
     - +0.009
     - 0
     - 0
     - 54,129
     - 57.7%
     - `run05_location_scan_eco.rst`
   * - 6
     - 3494ab7
     - sign-off on run 5's GDS
     - -0.355
     - see record
     - -0.151
     - 0
     - clean
     - 54,129
     - 57.7%
     - `run06_signoff.rst`
   * - 7
     - ea50764
     - GDS
     - -0.492
     - see record
     - +0.013
     - 0
     - see run 8
     - 54,408
     - 57.8%
     - `run07_pipelined_compare_wide_taps.rst`
   * - 8
     - 06c0fab
     - sign-off on run 7's GDS
     - -0.492
     - see record
     - -0.261
     - 0
     - clean
     - 54,408
     - 57.8%
     - `run08_signoff.rst`
   * - 9
     - 60f1a89
     - GDS
     - +0.119
     - 0.00
     - +0.012
     - 0
     - see run 10
     - 54,055
     - 56.0%
     - `run09_closure_flow.rst`
   * - 10
     - 60f1a89
     - sign-off on run 9's GDS
     - +0.119
     - 0.00
     - +0.012
     - 0
     - clean
     - 54,055
     - 56.0%
     - `run10_signoff.rst`
   * - 11
     - 60f1a89 and ``flow/electrical.tcl``
     - GDS, trial on run 9's ECO database
     - +0.001
     - 0.00
     - -0.207
     - 0
     - not run
     - 54,055
     - 56.0%
     - `run11_electrical_buffers.rst`
   * - 12
     - 0ef57cb without the capacitance margin
     - ECO, trial from run 9's first func pass
     - +0.100
     - 0.00
     - +0.050
     - 0
     - not run
     - 54,055
     - not read
     - `run12_electrical_pass_trial.rst`
   * - 13
     - 445d969, clean checkout
     - GDS
     - +0.111
     - 0.00
     - +0.011
     - 0
     - see run 14
     - 54,055
     - 56.2%
     - `run13_release_checkout.rst`
   * - 14
     - 445d969
     - sign-off on run 13's GDS
     - +0.111
     - 0.00
     - -0.005
     - 0
     - clean
     - 54,055
     - 56.2%
     - `run14_release_signoff.rst`
   * - 15
     - 2eb9a31
     - GDS, ECO onward on run 13's routed database
     - +0.147
     - 0.00
     - +0.011
     - 0
     - see run 16
     - 54,055
     - 56.2%
     - `run15_unmoved_cells.rst`
   * - 16
     - 2eb9a31
     - sign-off on run 15's GDS
     - +0.147
     - 0.00
     - +0.010
     - 0
     - clean
     - 54,055
     - 56.2%
     - `run16_signoff.rst`
   * - 17
     - 0aa2ff6
     - GDS, final stage on run 15's ECO database; partial sign-off
     - +0.142
     - 0.00
     - +0.010
     - 0
     - not run
     - 54,055
     - 56.2%
     - `run17_antenna_rounds.rst`
   * - 18
     - b978d1e, clean checkout
     - GDS (release 1.0)
     - +0.142
     - 0.00
     - +0.010
     - 0
     - see run 19
     - 54,055
     - 56.2%
     - `run18_release_checkout.rst`
   * - 19
     - b978d1e
     - sign-off on run 18's GDS: SIGNOFF PASS
     - +0.142
     - 0.00
     - +0.010
     - 0
     - clean
     - 54,055
     - 56.2%
     - `run19_release_signoff.rst`
   * - 20
     - 8f365ee, clean checkout
     - GDS of release 1.0, rebuilt from an empty build folder
     - +0.142
     - 0.00
     - +0.010
     - 0
     - see run 22
     - 54,055
     - 56.2%
     - `run20_release_rebuild.rst`
   * - 21
     - a65cf6c
     - ECO 1 trial splice and placement on run 20's routed database
     - not routed
     -
     -
     -
     - not run
     -
     -
     - `run21_eco1_trial_splice.rst`
   * - 22
     - 8f365ee
     - sign-off of release 1.0 on run 20: SIGNOFF PASS
     - +0.142
     - 0.00
     - +0.010
     - 0
     - clean
     - 54,055
     - 56.2%
     - `run22_release_signoff.rst`
   * - 23
     - 1c3eda5, 0a13637
     - release 1.0 again from an empty build folder, then ECO 1 to GDS (release 1.1)
     - +0.104
     - 0.00
     - +0.036
     - 0
     - see run 24
     -
     -
     - `run23_eco1_stage.rst`
   * - 24
     - 7cbd225
     - sign-off of ECO 1 on run 23: 28 checks passed, drc, goals, faults and record not ended at landing
     - +0.104
     - 0.00
     - +0.036
     - 0
     - not ended
     -
     -
     - `run24_eco1_signoff.rst`
   * - 25
     - 7cbd225
     - the kit's extra DRC rules on both GDS: not finished
     -
     -
     -
     -
     - extra rules not finished
     -
     -
     - `run25_extra_drc.rst`
   * - 26
     - d6fbd3c, 32b8a9a
     - release 1.0 from an empty build folder on a new machine, and its sign-off: SIGNOFF PASS
     - +0.142
     - 0.00
     - +0.010
     - 0
     - clean
     - 54,055
     - 56.2%
     - `run26_release_signoff.rst`
   * - 27
     - 32b8a9a, 1518f92
     - ECO 1 to GDS on run 26, release cells kept in place (release 1.1)
     - +0.146
     - 0.00
     - +0.038
     - 0
     - see run 28
     - 54,051
     -
     - `run27_eco1_stage.rst`
   * - 28
     - 5399f51
     - sign-off of ECO 1 on run 27: SIGNOFF PASS
     - +0.146
     - 0.00
     - +0.027
     - 0
     - clean (main rules)
     - 54,051
     - 56.2%
     - `run28_eco1_signoff.rst`
   * - 29
     - 5399f51
     - the kit's extra DRC rules on the GDS of runs 26 and 27: not ended after 3 h 14 min and 3 h 35 min
     -
     -
     -
     -
     - extra rules not ended
     -
     -
     - `run29_extra_drc.rst`
   * - 30
     - 0e4f53e, clean checkout
     - ``make signoff`` from an empty build folder: SIGNOFF PASS for both levels
     - +0.146
     - 0.00
     - +0.027
     - 0
     - clean (main rules)
     - 54,051
     - 56.2%
     - `run30_make_signoff.rst`
   * - 31
     - 7be6830
     - the kit's extra DRC rules on eight threads on the GDS of runs 27 and 26: drc PASS on release 1.1's in 2 h 0 min; on release 1.0's, no verdict (the machine was shut down during the LU.c part)
     -
     -
     -
     -
     - no marker, extra rules included
     -
     -
     - `run31_extra_drc.rst`
   * - 32
     - 1ee6da9, clean checkout
     - release 1.1's release run: ``make signoff`` from an empty build folder to its end, SIGNOFF PASS for both levels and every project check
     - +0.146
     - 0.00
     - +0.027
     - 0
     - clean (main rules)
     - 54,051
     - 56.2%
     - `run32_release_run.rst`
   * - 33
     - de2a69e, on run 32's build
     - ``make eco1-closing-checks``: ``make eco1-checks`` passed (views up to date from run 32, not rebuilt); the extra-rule DRC beside it ended with the machine's shutdown, no verdict
     -
     -
     -
     -
     -
     -
     -
     -
   * - 34
     - b1dfe16, clean checkout
     - release 1.1's release run: ``make signoff`` from an empty build folder to its last step, SIGNOFF PASS for both levels, every project check, and the extra DRC rules on ECO 1's GDS with no marker, in 4 hours 27 minutes
     - +0.146
     - 0.00
     - +0.027
     - 0
     - no marker, extra rules included
     - 54,051
     - 56.2%
     - `run34_release_run.rst`
   * - 35
     - fd78559, on run 34's release 1.0 GDS
     - the kit's extra DRC rules on eight threads on release 1.0's GDS: drc PASS, 862 rules, in 2 h 27 min
     -
     -
     -
     -
     - no marker, extra rules included
     -
     -
     - `run31_extra_drc.rst`
   * - 36
     - d1eb1b8 to 23a2a40, empty build folder
     - the three levels rebuilt (release 1.0 and 1.1 byte-equal to run 34), and the ECO 2 stage to GDS on ECO 1 (release 1.2): proof before routing on 21,141 points, 39 minutes
     - +0.143
     - 0.00
     - +0.038
     - 0
     - see run 37
     - 54,054
     - 56.2%
     - `run36_eco2_stage.rst`
   * - 37
     - 573d8f5 and 23a2a40, on run 36's layouts
     - sign-off of all three levels: SIGNOFF PASS for greylock_dbe, greylock_dbe_eco1 and greylock_dbe_eco2
     - +0.143
     - 0.00
     - +0.027
     - 0
     - no marker
     - 54,054
     - 56.2%
     - `run37_three_level_signoff.rst`
   * - 38
     - 23a2a40, on run 36's layouts
     - project checks, views and self-tests on ECO 1 and ECO 2: every step passed; the kit's extra DRC rules on ECO 2's GDS: drc PASS, 862 rules, in 2 h 30 min
     -
     -
     -
     -
     - no marker, extra rules included
     -
     -
     - `run38_eco_checks.rst`
   * - 39
     - 607ba24, on run 36's ECO 1 layout
     - ECO 2 with the read hold: stage to GDS, EQUIVALENCE PASS, then SIGNOFF PASS greylock_dbe_eco2 (trial, not recorded)
     - +0.144
     - 0.00
     - +0.028
     - 0
     - no marker
     - 54,060
     - 56.2%
     - `run39_eco2_read_hold.rst`
   * - 40
     - 607ba24, clean checkout
     - make signoff: all three levels rebuilt, SIGNOFF PASS for greylock_dbe, greylock_dbe_eco1 and greylock_dbe_eco2, project checks on both ECO levels, extra DRC rules on ECO 2's GDS
     - +0.144
     - 0.00
     - +0.028
     - 0
     - no marker, extra rules included
     - 54,060
     - 56.2%
     - `run40_make_signoff.rst`
   * - 41
     - 0d07ec8, on an ECO 1 layout equal to run 40's
     - ECO 2 with the restored abort flags: stage to GDS, EQUIVALENCE PASS, SIGNOFF PASS for greylock_dbe_eco2 (recorded), greylock_dbe_eco1 and greylock_dbe, project checks on both ECO levels; extra DRC rules on ECO 2's GDS not finished; no clean make signoff
     - +0.143
     - 0.00
     - +0.028
     - 0
     - no marker
     - 54,053
     - 56.2%
     - `run41_eco2_restored_flags.rst`
   * - 42
     - 19ae3d3, clean clone
     - release 1.0's layout rebuilt to GDS, then the strict antenna check: 190 markers, 38 gates at ratios 200 to 253
     - +0.142
     - not run
     - +0.010
     - 0
     - not run
     - not run
     - not run
     - `run42_antenna_strict_baseline.rst`
   * - 43
     - 74e52d3 and be650b8
     - release 1.5 with the macro pin diodes at every level: SIGNOFF FAIL greylock_dbe (29 passed; electrical: one slew and one capacitance miss at the slow corner), SIGNOFF PASS greylock_dbe_eco1 and greylock_dbe_eco2 (31 passed each); strict antenna 2 gates at 201 (base), 4 at 200 to 201 (each ECO level), none at a macro; no clean make signoff
     - +0.142
     - 0.00
     - +0.018
     - 0
     - no marker
     - 54,055
     - 56.7%
     - `run43_macro_pin_diodes.rst`
   * - 44
     - 2796815
     - release 1.5 with the electrical pass in the diode stage: SIGNOFF PASS greylock_dbe (30 passed), greylock_dbe_eco1 and greylock_dbe_eco2 (31 passed each); strict antenna 2 gates at 200.8 at every level, within 220, none at a macro; no clean make signoff
     - +0.125
     - 0.00
     - +0.024
     - 0
     - no marker
     - 54,055
     - 56.7%
     - `run44_diode_stage_electrical.rst`
