# Greylock-DBE

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer, built as one flat block in IHP SG13G2 at 133 MHz with 15 SRAM
macros and staggered-clock scan. It takes one 8-bit sample per polarization
every core cycle, runs a 4-tap polyphase filterbank and a 256-point FFT,
accumulates bin powers over 4 to 8,192 frames, flags bins that stand above the
median of their history, and returns weighted band powers, flag masks and the
spectrum over a 32-bit valid/ready link that also carries its configuration.

![Routed block of release 1.1, run 27: macros tan, cell rows grey, TopMetal1 straps (VDD red, VSS blue) with Metal5 macro straps, signal pins green, supply taps black](runs/layout.png)

**Release 1.1 is release 1.0 with ECO 1, the calibration setting
(specification, section ECO 1: calibration dumps), built as an ECO on
release 1.0's final database. Its release run is run 34: `make signoff`
from a clean checkout of commit b1dfe16 with an empty build folder gives
`SIGNOFF PASS greylock_dbe: 30 passed; not applicable: frozen, rebuilt,
levels, record` and `SIGNOFF PASS greylock_dbe_eco1: 31 passed; not
applicable: rebuilt, levels, record`, then every project check, view
read-back and self-test, and as its last step the kit's extra DRC rules on
ECO 1's GDS with no marker, in 4 hours 27 minutes. The extra rules give no marker on
either level's GDS (PASS for drc, 862 rules, on eight threads: release 1.1
in runs 31 and 34, release 1.0 in run 35).** Release 1.0 (commit b978d1e)
stays signed off and buildable: rtl/, tb/, model/, constraints/ and flow/
are as it has them, and runs 32 and 34 sign it off again with the figures
of run 26.

ECO 1's RTL, bench and model changes are patches in `eco/` that make
applies to a copy under `build/greylock_dbe_eco1/src`. The ECO stage
(`make eco1-final`) synthesizes the patched RTL with release 1.0's mapping
of every module that the patch leaves alone, splices the fan-in cone of
each changed compare point into release 1.0's final database, sweeps what
becomes dead, places the new cells in free sites with release 1.0's cells
locked, proves the result equivalent to the resynthesized netlist before
routing, then repairs with every release cell kept at its place, routes,
repairs antennas, fills, extracts and streams. Run 26 rebuilt release 1.0
from an empty build folder on a new machine and signed it off; run 27 is
the ECO stage on that database (32 minutes), and run 28 the ECO level's
sign-off, `make eco1-signoff`. The figures below come from runs 27 and 28
and from the project's checks that `make eco1-checks` runs on run 27's
database, unless a row names another run. Runs 32 and 34 each rebuilt
both levels from an empty build folder, on two machines, and gave every
one of these figures again, sign-off and project checks alike (their
records compare them; run 34's IR maps and layout picture are
byte-equal to the committed ones).

## Targets and results

| Target | Required | Release 1.1 (ECO 1) | Release 1.0 | Source | State |
| --- | --- | --- | --- | --- | --- |
| dump interval, shortest dump | at most 1,030 core cycles | 1,024 | 1,024 | bench `+test=workload`, runs 28 and 26 | met |
| band packet after a dump's last sample | at most 1,200 core cycles | 878 | 878 | bench `+test=workload`, runs 28 and 26 | met |
| bench runs on RTL and on both netlists | all pass | bench 16 of 16; gatesim 24 of 24 | 15 of 15; 22 of 22 | runs 28 and 26 | met |
| mutants caught | 85% of all, 70% in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | runs 28 and 26 | met |
| line and branch coverage | 90% each | 100% (1,019 lines), 100% (442 branches), with the four written exclusions | 100% and 100% | runs 28 and 26 | met |
| ECO proof before routing | every compare point proved | 21,137 points, 700 by z3, none undecided | | run 27 | met |
| rtl check (netlist against RTL) | passes | passes; 86 of 29,602 points rest on random runs (see Open) | passes; 87 of 29,590 | runs 28 and 26 | met, not a full proof |
| ECO size: cells added, removed, resized, moved; nets rerouted | at most 500, 200, 20, 0; 1,300 (from the trial splice, run 21) | 426, 160, 9, 0, 1,059 | | run 28 (goals) | met |
| frozen against release 1.0 | ports, pins, pin order, outline, placement and clock tree kept, except the listed cells | 7 of 7 items; 160 swept cells and 5 clock-tree sinks listed | | run 28 | met |
| routed setup slack, every mode and corner | at least 0 | +0.146 ns (func, slow corner) | +0.142 ns | runs 28 and 26 | met |
| routed hold, every mode and corner | at least 0 | +0.027 ns (shift and capture, fast corner) | +0.010 ns (func, fast) | runs 28 and 26 | met |
| static IR drop at full-load power, slow corner | at most 1.6% (sign-off) | 0.73% VDD, 0.72% VSS at 148.9 mW | 0.73% at 148.8 mW | runs 28 and 26 | met |
| static IR drop at 1.25 times full load | at most 2% | 1.40% | 1.39% | `make ir-maps` on runs 27 and 18 | met |
| static IR drop in shift | at most 2% at 1.25 times the worst group's slot current | 0.72% | 0.72% | `make shift-ir` on runs 27 and 18 | met |
| supply current by pin and current density | within the kit's DC limits | 5.5 to 27.8 mA a pin at full load, 34.8 mA at 1.25 times; worst segment 0.902, worst via array 0.369 of its limit | not measured | `make supply-current` on run 28's current files | met |
| macro supply connections | a via on every macro supply pin shape | 1,896 shapes, none without a via; fewest 1 (VDDARRAY! of the 64x64 macros) | same (grid of run 26) | `make macro-supply` on runs 27 and 26 | met |
| idle power | at most 15% of full load | 14.31% | 14.24% | `make idle-power` on runs 27 and 18 | met |
| hold buffers | at most 10% of cell area | 2.05% (1,539 buffers) | 2.04% (1,532) | `make check-hold` on runs 27 and 18 | met |
| outline | die area 4.0 to 4.2 mm2, 1.4:1 | 2,395.20 by 1,719.90 um, 4.12 mm2, unchanged | same | run 28 (goals, frozen) | met |
| scan | 16 chains, lengths within 5% | 16 chains of 542 to 546 flops; chain 9 holds the 4 new flops | 542 or 543 | runs 27 and 18 | met |
| shift simulation on the final netlist | every bit of every chain | passes, 0 wrong bits | passes | `make eco1-scan-shift`, `make scan-shift` | met |
| clock-domain crossings | each listed | 11 of 11 | 11 of 11 | runs 28 and 26 | met |
| antenna | no net over the ratio | none | none | runs 28 and 26 | met |
| routing and LVS | no short or open; LVS clean | clean (macros as black boxes) | clean | runs 28 and 26 | met |
| DRC, the kit's main rules | clean | no marker (590 rules) | no marker | runs 28 and 26 | met |
| DRC, the kit's extra rules | clean | no marker (862 rules with the main ones); drc PASS in 2 h 0 min on eight threads (run 31), 2 h 25 min in `make signoff` (run 34) | no marker; drc PASS in 2 h 27 min | runs 31, 34 and 35 | met |
| electrical limits | slew, capacitance, fanout | no miss at any corner | no miss | runs 28 and 26 | met |

Figures from runs are recorded in `runs/runs.rst`, with a record of each run
that decided something. `runs/signoff.csv` is written by `signoff run
--record` and holds the figures of runs 26 (`greylock_dbe`) and 28
(`greylock_dbe_eco1`), which runs 32 and 34 wrote again unchanged. The pictures in
`runs/ir/` are written by `make ir-maps` on release 1.1's database in run
32 (full load and the worst shift group, VDD and VSS), and
`runs/layout.png` by `make layout-picture` on run 27's.

### Closed and open

Closed by runs 26 to 28 and the checks after them, all run again in one
`make signoff` by runs 32 and 34, and the kit's extra DRC rules by runs
31, 34 and 35:
release 1.0 from an
empty build folder and its sign-off; the ECO stage (synthesis with release
1.0's mapping, splice, sweep, placement with release 1.0's cells locked,
the proof before routing, repair with every release cell kept at its
place, routing, antenna rounds, fill, extraction and stream); every check
of the ECO level's sign-off run; and every project check on run 27's
database (the shift flush through the ECO's chains on its final netlist,
hold-buffer area, the four-state run on the patched RTL, idle power, shift
IR drop, the IR maps, supply current by pin and grid current density, the
macro supply connections, shift hold by group, the tie report, the views
with their read-back, the pin order against release 1.0's, and the
self-tests of the target scripts, the ECO proof, the pin-order comparison,
the frozen table's writer and the repair stage's stop on a moved release
cell).

Open:

* The rtl check of either level rests compare points of release 1.0's
  multiplier logic on 20,000 random cycles, not on a proof, as its note
  says: 87 of 29,590 for release 1.0 (run 26) and 86 of 29,602 for release
  1.1 (run 28). Its `points.txt` names them:
  `u_ranking.u_threshold_compare.limit` (bits 7 to 23 in release 1.0, 8 to
  23 in release 1.1), the filterbank's `partial_low[0]` and `[1]` (28),
  the twiddle products' carries (38), `weight_difference` (2) and the
  power's `partial_carry` (2). ECO 1 changes none of them; the ECO's equiv
  check and its proof before routing prove every point.
* The density rules are not run; the stream has no metal fill, and the
  integration notes leave fill and density to the chip.
* The grid's 48 PDN-0110 warnings stay: a Metal5 strap overlaps the end of
  the VDDARRAY! shapes of the three filterbank delay macros by 0.09 um, too
  little for a via. Every macro supply pin shape has a via (run 26); the
  thinnest connection is one via on each VDDARRAY! shape of the two 64x64
  FFT delay macros. A change to the grid belongs to the next base release.
* The cell count, 54,051 logic cells in release 1.1 against the plan's
  33,000, within the ceiling of 66,000 that the limits set.
* The cause of run 14's capture hold miss was not traced; the path reads
  +0.013 ns or more in every later run.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for every SRAM, clock gate, clock multiplexer and synchronizer |
| `tb/` | the self-checking top-level testbench and kit-cell models for local simulation |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/cases/` | generated cases (stimulus and expected packets), with the command that made them |
| `tests/xcheck/` | the four-state Icarus run |
| `tests/scan/` | the shift flush through every chain |
| `tests/targets/` | the benches that give the power and IR scripts their activity |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | the Tcl flow: `lib.tcl`, stage scripts, and the block's `setup`, `floorplan`, `pdn` and `clock` files |
| `scripts/` | the floorplan check, the hold-buffer check, the landing checks, the layout picture, shift hold by group and tie reports, under `targets/` the idle power, shift IR and IR map scripts, and under `views/` the hand-off views |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface description, the integration notes and the design review |
| `runs/` | the runs table, run records and the layout picture |

## Tools

You need the installed tools of the machine: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU make and Python 3 with NumPy. The IHP SG13G2 PDK must be
at `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow scripts' ihp-sg13g2 platform
at `$FLOW_HOME/platforms/ihp-sg13g2`, whose cell views and track files the flow
reads at run time. Nothing from either is copied into the repository.

## Building and testing

The test command is:

    make check

It runs the model's self-test, the sign-off command on the sources
(`lock`, `design`, `bench` and `mutants`), the flow through global placement
with its checks (no unconstrained endpoint, no constraint that matches
nothing, legal macros, connected supplies, and the floorplan target check),
`signoff run --early` on the placed database and the four-state Icarus run.
`.ci/run` checks the tools, installs what is missing and calls it.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each saving a database under `build/greylock_dbe/` |
| `make final` | scan stitching, clock tree, global routing with repair, detailed routing, the post-route ECO (func pass and route, then on a second extraction the electrical pass and route, then on a third extraction a second func pass and the capture pass and route), antenna repair, fill, extraction, the final netlist, SPEF and GDS |
| `make scan-shift` | the shift flush through all 16 chains on the final netlist |
| `make check-hold` | the hold-buffer area against 10% of the cell area |
| `make idle-power` | standard-cell idle power against 15% of full load |
| `make shift-ir` | static IR drop in shift at 1.25 times the worst group's slot current, against 2% |
| `make ir-maps` | IR maps and a per-net table for full load and shift, full load judged at 1.25 times its steady-state power against 2% |
| `make macro-supply` | vias from the grid to every SRAM macro supply pin shape on Metal4, failing on a shape with none, and the straps that cross a shape too thinly for a via |
| `make targets-selftest` | each of the five target scripts on a bad input, where each must fail |
| `make views` | hand-off views from the final database into `build/greylock_dbe/views`: GDS, LEF abstract, Liberty for each mode at the slow and fast corner, netlists with and without physical cells, SPEF of both corners, SDC of each mode, the traced chain file and the pin order, each read back once by the tool that takes it |
| `make views-selftest` | each view's read-back on a damaged copy, where each must fail |
| `make layout-picture` | the routed block with macros, cell rows, straps and pins (`layout.png`), and Metal5 alone |
| `make shift-hold-groups` | worst shift hold at the fast corner for each pair of scan groups |
| `make shift-hold-selftest` | the shift-hold script without parasitics and with a group false-pathed, where each must fail |
| `make tie-report` | tie cells by the kind of pin that they drive, their distance to it, and the saving of shared ties |
| `make reports` | placed picture, cell counts by unit and the floorplan check |
| `make bench` | the testbench in Verilator, every run |
| `make cases` | regenerates `tests/cases/` from the model |
| `make xcheck` | the four-state Icarus run |
| `make signoff` | `make final`, then release 1.0's sign-off run beside the ECO 1 stage, then ECO 1's sign-off run with `--record`, then `make eco1-closing-checks`: the project's checks, reports and views on ECO 1's database beside the kit's extra DRC rules on its GDS |
| `make eco1-sources` | applies the patches in `eco/` to a copy of `rtl/`, `tb/` and `model/` under `build/greylock_dbe_eco1/src` |
| `make eco1-final` | the ECO 1 stage on release 1.0's final database: synthesis, splice and sweep, placement of the new cells, the proof, repair passes, routing, antenna rounds, fill, extraction and GDS under `build/greylock_dbe_eco1/` |
| `make eco1-signoff` | checks the committed frozen table against the two databases (`make eco1-frozen`), then signs off ECO 1 with `signoff/greylock_dbe_eco1.toml` |
| `make eco1-checks` | the project's checks and the views on ECO 1's database, and the self-tests of the target scripts, the proof, the pin-order comparison, the frozen table's writer and the repair stage's stop on a moved release cell |
| `make eco1-drc-extra` | the kit's main and extra DRC rules on ECO 1's GDS (`signoff/greylock_dbe_eco1_drc.toml --only drc -j 8`) |
| `make release-drc-extra` | the same on release 1.0's GDS |
| `make eco1-frozen-update` | writes `signoff/greylock_dbe_eco1_frozen.toml` from the two final databases |
| `make supply-current` | current of each supply pin and the grid's current density against the kit's DC limits, from the sign-off command's current files |

A stage is rebuilt only when the hash of its inputs changes. `build/` can be a
link to a cache folder; a clean checkout rebuilds everything from committed
files. In run 34, from synthesis to GDS took 63 minutes, the ECO 1 stage
34 minutes beside release 1.0's sign-off run (20 minutes), ECO 1's
sign-off run 23 minutes, and the last step 2 hours 25 minutes: the kit's extra DRC
rules on eight threads, whose longest part (latch-up rules LU.c and LU.c1)
runs on one thread, beside the project's checks and views on ECO 1 (44
minutes). `make signoff` ran 4 hours 27 minutes, with run 35 (the extra rules on
release 1.0's GDS) beside it from the end of `make final` on. With two threads or
fewer the sign-off command runs the extra rules as one part on one
thread, which had not ended after 3 hours 35 minutes (run 29).

`HISTORY_DEPTH` is 9 (specification, section Sizing). The cases in
`tests/cases/` are generated for that depth, and the bench stops with a clear
message if the design reports another.
