# Greylock-DBE

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer, built as one flat block in IHP SG13G2 at 133 MHz with 15 SRAM
macros and staggered-clock scan. It takes one 8-bit sample per polarization
every core cycle, runs a 4-tap polyphase filterbank and a 256-point FFT,
accumulates bin powers over 4 to 8,192 frames, flags bins that stand above the
median of their history, and returns weighted band powers, flag masks and the
spectrum over a 32-bit valid/ready link that also carries its configuration.

![Routed block of release 1.5's base level (run 44's layout and picture): macros tan, cell rows grey, TopMetal1 straps (VDD red, VSS blue) with Metal5 macro straps, signal pins green, supply taps black](runs/layout.png)

**Release 1.5 rebuilds every level with an antenna diode of its own
beside each SRAM macro input and each cell input that a macro output
drives** (specification, section Macro pin diodes). Its function, RTL,
bench, model and ECO patches are release 1.4's, which is release 1.1 with
ECO 2 (specification, section ECO 2: the link side at a reset). The
layouts of release 1.4 and earlier break the kit's antenna rule where a
diode or driver counts only from the metal layer that joins it and the
macros' own metal is counted: 38 gates at ratios of 200 to 253 against 200
on release 1.0's layout (run 42). In run 44 every level of release 1.5
gives SIGNOFF PASS with every check applied, and the strict antenna check
passes at every level. **Release 1.5 is not yet signed off as a
release**: no `make signoff` from a clean checkout has run on it, and the
Open list gives what else is missing. The table below gives what run 44
measured on its layouts.

Release 1.0 (commit b978d1e), release 1.1 and release 1.4 (commit
19ae3d3) build at their commits, with the layouts that run 42 found over
the strict antenna ratio. rtl/, tb/, model/ and constraints/ hold release
1.0's function, flow/ builds release 1.5's base layout, and
each ECO's RTL, bench and model changes are patches that make applies to a
copy of the level below (`eco/` for ECO 1 under
`build/greylock_dbe_eco1/src`, `eco/eco2/` for ECO 2 under
`build/greylock_dbe_eco2/src`). An ECO stage (`make eco1-final`, `make
eco2-final`) synthesizes the patched RTL with the lower level's mapping of
every module that the patch leaves alone, splices the fan-in cone of each
changed compare point into the lower level's final database, sweeps what
becomes dead, places the new cells in free sites with every other cell
locked, proves the result equivalent to the resynthesized netlist before
routing, then repairs with every lower-level cell kept at its place,
routes, gives each macro pin without a diode one, repairs antennas,
fills, extracts and streams. ECO 2's stage took 32 minutes in run 41. ECO 2 builds on ECO 1, so every ECO script and patch
stays in the build. Release 1.2 (ECO 2 before its read hold) builds at
commit 680b657 and release 1.3 at commit 607ba24; no ECO 3 level exists,
and `signoff/greylock_dbe_eco3.limits.toml` is the locked file, copied
unchanged.

The testbench drives `dropped_packets` into saturation in the last phase
of backpressure, at every level. ECO 2's bench judges `cmd_ready` and
`tlm_valid` at every link edge of a reset and frames telemetry as a host
does. Its link_reset run cuts status packets by each reset with one and two
words left, with one word left while `tlm_ready` is held low and a new
status packet is published behind the first abort word, and by each reset
followed by the other's while the first abort word waits, with one and five
words left. A proof on the framer (`make eco2-link-abort`, `tests/formal/`)
shows that every word taken of a cut packet is an abort word up to the one
with `tlm_last`, and that the second abort word directly follows the first.
## Targets and results

### Release 1.5's layouts (run 44)

| Target | Required | ECO 2 level (release 1.5) | ECO 1 level | Base level | Source | State |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off run of each level | SIGNOFF PASS with every check applied | SIGNOFF PASS greylock_dbe_eco2: 31 passed | SIGNOFF PASS greylock_dbe_eco1: 31 passed | SIGNOFF PASS greylock_dbe: 30 passed | run 44 (working build, commit 2796815) | met in the working build; no clean `make signoff` |
| macro pin diodes | a diode of its own on the net within 40 um of each macro input and each cell input that a macro output drives | 3,907 of 3,907 (farthest 39.5 um) | 3,903 of 3,903 (farthest 39.5 um) | 3,903 of 3,903 (farthest 39.5 um) | `make macro-diodes`, run 44 | met |
| antenna, strict form | no gate over a cumulative ratio of 220 (the ratio that the customer lets stand under this form, against the limit of 200): the kit's deck with the macros' layout, a diode or driver counted only from the layer that joins it | pass: 2 gates at 200.8 (under the scan flop `u_fft/g_pair[2].u_first/out_index[6]`, from Metal4); no macro input over 200 | pass: the same 2 gates | pass: the same 2 gates (run 42 on release 1.4's base layout: 38 gates from 200 to 253, 14 of them over 220) | `make antenna-strict`, runs 44 and 42 | met |
| antenna, sign-off check | no net over the ratio | none | none | none | sign-off run, run 44 | met |
| electrical limits | slew, capacitance, fanout at every corner | no miss at any corner | no miss at any corner | no miss at any corner (run 43: 2 misses at the slow corner, see run 44's record) | sign-off run, run 44 | met |
| routed setup slack, every mode and corner | at least 0 | +0.109 ns | +0.109 ns | +0.125 ns (func, slow) | sign-off run, run 44 | met |
| routed hold, every mode and corner | at least 0 | +0.026 ns | +0.027 ns | +0.024 ns (fast corner) | sign-off run, run 44 | met |
| routing, LVS, DRC (main rules) | no short or open; LVS clean; no marker | clean (481,070 instances compared); no marker (590 rules) | clean (481,168 instances); no marker (590 rules) | clean (481,664 instances); no marker (590 rules) | sign-off run, run 44 | met |
| static IR drop at full-load power, slow corner | at most 1.6% (sign-off) | 0.71% at 148.9 mW | 0.71% at 148.9 mW | 0.71% at 148.9 mW | sign-off run, run 44 | met |
| ECO proof before routing | every compare point proved | EQUIVALENCE PASS, 21,145 points, 697 to prove | EQUIVALENCE PASS, 21,141 points, 607 to prove |  | run 44 | met |
| ECO size: cells added, removed, resized, moved; nets rerouted | ECO 2: at most 180, 75, 20, 0; 600. ECO 1: 500, 200, 20, 0; 1,300 | 121, 68, 0, 0; 338 | 438, 158, 2, 0; 1,084 |  | sign-off run, run 44 | met |
| frozen against the level below | ports, pins, pin order, outline, placement and clock tree kept, except the listed cells | 7 of 7 items; table unchanged by `make eco2-frozen-update` | 7 of 7 items; table unchanged |  | sign-off run, run 44 | met |
| project checks run on release 1.5 | hold buffers at most 10% of cell area; idle power at most 15%; shift IR at most 2%; IR at 1.25 times full load at most 2%; supply current within the kit's limits; a via on every macro supply shape; shift simulation of every chain; views read back | `make eco2-checks` passes: 2.01% (1,510 buffers); 14.76%; 0.78%; 1.47%; worst 0.912 of a limit; 1,896 shapes, none without a via; 16 chains of 542 to 545, 0 wrong bits; every view read back, pin order equal to release 1.0's; four-state run, abort-word proof and the self-tests pass | `make eco1-checks` passes: 2.01% (1,510 buffers); 14.75%; 0.78%; 1.47%; worst 0.912 of a limit; 1,896 shapes, none without a via; 16 chains of 542 to 545, 0 wrong bits; every view read back, pin order equal to release 1.0's; four-state run and the self-tests pass | 2.01% (1,503 buffers); 14.72%; 0.78%; 1.46%; worst 0.912 of a limit; 1,896 shapes, none without a via; 16 chains, 0 wrong bits; every view read back | `make eco2-checks`, `make eco1-checks`; `make check-hold idle-power shift-ir ir-maps supply-current macro-supply scan-shift views`; run 44 | met |
| DRC, the kit's extra rules | no marker | not run | not run | no marker (862 rules), drc PASS in 2 h 32 min on six threads | `signoff run` of the ECO 1 DRC configuration on the base level's GDS, as `make release-drc-extra` does, run 44 | met at the base level; open at the ECO levels |
| bench, coverage, mutants, equiv, rtl | as the sign-off run's checks | pass: bench 16 of 16, gatesim 24 of 24, coverage 100% (1,028 lines) and 100% (457 branches), mutants 28 of 30 and 19 of 20, equiv, rtl (8,704 of 8,791 registers proved, 0 differences in 64 random runs) | pass: bench 16 of 16, gatesim 24 of 24, coverage 100% (1,020) and 100% (446), mutants 28 of 30 and 18 of 20, equiv, rtl (8,702 of 8,789 registers proved, 0 differences in 64 random runs) | pass: bench 15 of 15, gatesim 22 of 22, coverage 100% and 100%, mutants 28 of 30 and 18 of 20, equiv, rtl (8,698 of 8,785 proved) | sign-off run, run 44 | met |

### Release 1.4's layouts (runs 40 and 41)

These layouts are replaced: they break the strict antenna rule (run 42).
The figures below are theirs; those that run 44 did not measure again on
release 1.5's layouts are known only for them. The ECO 2 figures come from run 41 and the
release 1.0 and 1.1 figures from run 40, unless a row names another run.

| Target | Required | Release 1.4 (ECO 2) | Release 1.1 (ECO 1) | Release 1.0 | Source | State |
| --- | --- | --- | --- | --- | --- | --- |
| release sign-off | one `make signoff` from a clean checkout gives SIGNOFF PASS at every level with every check applied | not run; SIGNOFF PASS greylock_dbe_eco2 (31 passed) in the working build | SIGNOFF PASS (run 40; again in run 41, 31 passed) | SIGNOFF PASS (run 40; again in run 41) | runs 40 and 41 | open for release 1.4 |
| dump interval, shortest dump | at most 1,030 core cycles | 1,024 | 1,024 | 1,024 | bench `+test=workload`, runs 41 and 40 | met |
| band packet after a dump's last sample | at most 1,200 core cycles | 878 | 878 | 878 | bench `+test=workload`, runs 41 and 40 | met |
| bench runs on RTL and on both netlists | all pass | 12 runs (bench 16 of 16); gatesim 24 of 24 | 12 runs (16 of 16); 24 of 24 | 11 runs (15 of 15); 22 of 22 | runs 41 and 40 | met |
| reset behaviour of the link side | no word moves from a reset's assertion; a cut packet always reads as cut, and its abort words come before any word of a later packet unless both resets overlap | link_reset passes: ports low at every link edge of each reset; cuts with one and two words left by each reset, with one word left while `tlm_ready` is held low and a new status packet is published, and with one and five words left by each reset followed by the other's while the first abort word waits, end with their abort words first; `make eco2-link-abort` proves the abort words on the framer | fails ECO 2's link_reset (ports high at link edge 1 of a core reset; a cut with one word left reads as whole) | same as release 1.1 | ECO 2's bench and proof, run 41; release 1.3 (commit 607ba24) fails the cuts by two resets one after the other and the proof (run 41) | met in release 1.4 |
| mutants caught | 85% of all, 70% in control | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | runs 41 and 40 (survivors: see Open) | met |
| line and branch coverage | 90% each | 100% (1,028 lines), 100% (457 branches) | 100% (1,020), 100% (446) | 100% (1,007), 100% (441) | runs 41 and 40, three written exclusions at each level | met |
| ECO proof before routing | every compare point proved | 21,141 points, 790 to prove, none undecided | 21,137 points, 700 by z3, none undecided |  | runs 41 and 40 | met |
| rtl check (netlist against RTL) | passes | passes; 86 of 29,608 points rest on random runs (see Open) | passes; 86 of 29,602 | passes; 87 of 29,590 | runs 41 and 40 | met, not a full proof |
| ECO size: cells added, removed, resized, moved; nets rerouted | ECO 2: at most 180, 75, 20, 0; 600 (run 39's splice). ECO 1: 500, 200, 20, 0; 1,300 (run 21) | 122, 69, 1, 0; 339 | 426, 160, 9, 0; 1,059 |  | runs 41 and 40 (goals) | met |
| frozen against the level below | ports, pins, pin order, outline, placement and clock tree kept, except the listed cells | 7 of 7 items against release 1.1; 69 swept cells and 2 clock-tree sinks listed | 7 of 7 against release 1.0; 160 swept cells and 5 sinks |  | runs 41 and 40 | met |
| routed setup slack, every mode and corner | at least 0 | +0.143 ns (func, slow corner) | +0.146 ns | +0.142 ns | runs 41 and 40 | met |
| routed hold, every mode and corner | at least 0 | +0.028 ns (shift, fast corner) | +0.027 ns (shift and capture, fast) | +0.010 ns (func, fast) | runs 41 and 40 | met |
| static IR drop at full-load power, slow corner | at most 1.6% (sign-off) | 0.73% at 148.9 mW | 0.73% at 148.9 mW | 0.73% at 148.8 mW | runs 41 and 40 | met |
| static IR drop at 1.25 times full load | at most 2% | 1.40% | 1.40% | 1.39% | `make ir-maps`, runs 41 and 40; release 1.0 run 18 | met |
| static IR drop in shift | at most 2% at 1.25 times the worst group's slot current | 0.72% | 0.72% | 0.72% | `make shift-ir`, runs 41 and 40; release 1.0 run 18 | met |
| supply current by pin and current density | within the kit's DC limits | 5.5 to 27.8 mA a pin at full load, 34.8 mA at 1.25 times; worst segment 0.903, worst via array 0.369 of its limit | worst segment 0.902, via array 0.369 | not measured | `make supply-current` on the current files of runs 41 and 40 | met |
| macro supply connections | a via on every macro supply pin shape | 1,896 shapes, none without a via; fewest 1 (VDDARRAY! of the 64x64 macros) | same | same (grid of run 26) | `make macro-supply`, runs 41 and 40; release 1.0 run 26 | met |
| idle power | at most 15% of full load | 14.31% | 14.31% | 14.24% | `make idle-power`, runs 41 and 40; release 1.0 run 18 | met |
| hold buffers | at most 10% of cell area | 2.05% (1,540 buffers) | 2.05% (1,539) | 2.04% (1,532) | `make check-hold`, runs 41 and 40; release 1.0 run 18 | met |
| outline | die area 4.0 to 4.2 mm2, 1.4:1 | 2,395.20 by 1,719.90 um, 4.12 mm2, unchanged | same | same | runs 41 and 40 (goals, frozen) | met |
| scan | 16 chains, lengths within 5% | 16 chains of 542 to 546 flops; chain 15 holds ECO 2's 2 new flops (545) | 542 to 546; chain 9 holds ECO 1's 4 | 542 or 543 | runs 41 and 40; release 1.0 run 18 | met |
| shift simulation on the final netlist | every bit of every chain | passes, 0 wrong bits | passes | passes | `make eco2-scan-shift`, `make eco1-scan-shift` (runs 41 and 40), `make scan-shift` | met |
| clock-domain crossings | each listed | 11 of 11 | 11 of 11 | 11 of 11 | runs 41 and 40 | met |
| antenna | no net over the ratio | none | none | none | runs 41 and 40 | met |
| routing and LVS | no short or open; LVS clean | clean (macros as black boxes) | clean | clean | runs 41 and 40 | met |
| DRC, the kit's main rules | clean | no marker (590 rules) | no marker | no marker | runs 41 and 40 | met |
| DRC, the kit's extra rules | clean | not finished: run 41's `make eco2-drc-extra` was still in the latch-up part after 2 h 46 min when this release landed | no marker; drc PASS in 2 h 0 min (run 31) | no marker; drc PASS in 2 h 27 min | runs 41, 31 and 34, 35 | open for release 1.4 |
| electrical limits | slew, capacitance, fanout | no miss at any corner | no miss | no miss | runs 41 and 40 | met |

Figures from runs are recorded in `runs/runs.rst`, with a record of each run
that decided something. `runs/signoff.csv` is written by `signoff run
--record` and holds run 44's figures for every level. The excerpts in `runs/eco2/` come from run
41 and `runs/eco1/` from run 40 (release 1.4's layouts); `runs/release15/`
holds run 44's strict antenna and diode summaries. The pictures in
`runs/ir/` are written by `make ir-maps` on release 1.1's database in run
32 (full load and the worst shift group, VDD and VSS), and
`runs/layout.png` by `make layout-picture` on release 1.5's base level in
run 44.

### Open

* Release 1.5 is not signed off as a release. In run 44, in the working
  build at commit 2796815, the sign-off run of each level passes with
  every check applied (`SIGNOFF PASS greylock_dbe: 30 passed`,
  `greylock_dbe_eco1: 31 passed`, `greylock_dbe_eco2: 31 passed`), but no
  `make signoff` from a clean checkout has run on release 1.5 (about five
  hours with the extra DRC rules). A clean `make final` of the base level
  (commit 1430f0f) gave the working build's final database and netlist
  byte for byte, and its GDS up to time stamps (run 44's record).
* The strict antenna check (`make antenna-strict`) passes at every level
  and still marks two gate polygons at a ratio of 200.8 against the limit
  of 200, under the scan flop `u_fft/g_pair[2].u_first/out_index[6]`, from
  Metal4; no macro input is over 200 (run 44). They stand within the
  ratio of 220 that the customer allows under this form of the deck; they
  are not mended.
* The project's checks passed on release 1.5's ECO 2 and ECO 1 levels
  (`make eco2-checks`, `make eco1-checks`) and on its base level (all but
  the ECO-only ones), and the macro diode and strict antenna checks at
  every level (run 44). The kit's extra DRC rules ran on the base level's GDS (no marker) and not on
  the ECO levels' GDS; each takes about two and a half hours. The figures
  of the second table are release 1.4's.
* The rtl check of each level rests compare points of release 1.0's
  multiplier logic on 20,000 random cycles, not on a proof, as its note
  says: 87 of 29,590 for release 1.0 and 86 of 29,602 for release 1.1 (run
  40), and 86 of 29,608 for release 1.4 (run 41); on release 1.5 (run 44)
  87 of 8,785 registers at the base level, 87 of 8,789 at the ECO 1 level
  and 87 of 8,791 at the ECO 2 level are left to the random runs. Its `points.txt` names
  them: `u_ranking.u_threshold_compare.limit`, the filterbank's
  `partial_low[0]` and `[1]` (28), the twiddle products' carries (38),
  `weight_difference` (2) and the power's `partial_carry` (2). Neither ECO
  changes them; each ECO's equiv check and its proof before routing prove
  every point.
* Mutants survive at every level, above the bars: four at releases 1.0 and
  1.1 (22, 29, 93 and 109; 28 of 30 and 18 of 20 caught), three at release
  1.4, whose draw changed with its netlist (22, 29 and 93; 28 of 30 and 19
  of 20). None was killed by a test: 22, 29 and 109 were argued, with probe
  runs of mutated copies, to change no output under legal input, and 93 is
  a long counter (run 37's record gives each reason). These are arguments,
  not proofs.
* The proof of the abort words covers the framer alone, with `link_block`,
  `link_clear`, the published pointer and the resets as inputs under
  written assumptions. It tells an abort word from packet data by value,
  and it does not count words against the header's length, so only the
  bench shows that a cut packet's `tlm_last` never comes where its length
  ends.
* The ECO splice reports a register whose mapped name changes as removed,
  but leaves it in place and in its scan chain. A first form of run 41's
  RTL hit this, and the sign-off run's equiv check failed on it (run 41's
  record). The mend avoids the case, and the splice is not changed.
* The density rules are not run; the stream has no metal fill, and the
  integration notes leave fill and density to the chip.
* The grid's 48 PDN-0110 warnings stay: a Metal5 strap overlaps the end of
  the VDDARRAY! shapes of the three filterbank delay macros by 0.09 um, too
  little for a via. Every macro supply pin shape has a via; the thinnest
  connection is one via on each VDDARRAY! shape of the two 64x64 FFT delay
  macros. A change to the grid belongs to the next base release.
* The cell count, 54,055 logic cells at release 1.5's base level (run
  44), 54,053 in release 1.4, against the plan's 33,000, within the
  ceiling of 66,000 that the limits set. The 4,137 antenna diodes of the
  base level (1.8% of the cell area) are not logic cells.
* The cause of run 14's capture hold miss was not traced; the path reads
  +0.013 ns or more in every later run.
* ECO 2's size targets were set from run 39's splice, since the read hold
  rebuilds the read pointer's cones; the targets set from run 36's splice
  (120, 20, 20, 0; 300) no longer apply. Run 41 sweeps 69 cells against
  75.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for every SRAM, clock gate, clock multiplexer and synchronizer |
| `tb/` | the self-checking top-level testbench and kit-cell models for local simulation |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/cases/` | generated cases (stimulus and expected packets), with the command that made them; ECO 1's in `eco1/`, and ECO 2's own link_reset case in `eco2/` |
| `tests/xcheck/` | the four-state Icarus run |
| `tests/formal/` | the proof that a cut packet ends with its abort words (ECO 2) |
| `tests/faults/` | deliberate faults that the sign-off runs and the proof's self-test must catch |
| `tests/scan/` | the shift flush through every chain |
| `tests/targets/` | the benches that give the power and IR scripts their activity |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | the Tcl flow: `lib.tcl`, stage scripts, and the block's `setup`, `floorplan`, `pdn` and `clock` files |
| `eco/` | the ECO stages' make rules and scripts, ECO 1's patches and `design.json`, and under `eco2/` ECO 2's |
| `scripts/` | the floorplan check, the hold-buffer check, the macro diode check, the strict antenna check, the landing checks, the layout picture, shift hold by group and tie reports, under `targets/` the idle power, shift IR and IR map scripts, under `views/` the hand-off views, and the reset-to-port timing |
| `signoff/` | the sign-off configuration of each level, with the parts that the ECO levels share, the locked limits and the frozen tables |
| `doc/` | the specification, the interface description, the integration notes and the design review |
| `runs/` | the runs table, run records, the layout picture, and report excerpts of the ECO levels (`eco1/`, `eco2/`), of release 1.5's levels (`release15/`) and IR maps (`ir/`) |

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
`signoff run --early` on the placed database and the four-state Icarus run,
and for each ECO level its bench through the sign-off command, `signoff run
--early` on its synthesized netlist and its four-state run.
`.ci/run` checks the tools, installs what is missing and calls it.

Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each saving a database under `build/greylock_dbe/` |
| `make final` | scan stitching, clock tree, global routing with repair, detailed routing, the post-route ECO (func pass and route, then on a second extraction the electrical pass and route, then on a third extraction a second func pass and the capture pass and route), the diode stage (a diode beside each macro pin that has none yet, specification section Macro pin diodes), antenna repair, fill, extraction, the final netlist, SPEF and GDS; the floorplan stage already fixes a diode in front of each macro input but the clock pins |
| `make macro-diodes` | every macro input and every cell input that a macro output drives against a diode of its own on its net within 40 um, listing each pin with its diode and distance (`REPORT_FINAL_DIR` and `REPORT_DIR` pick the level); fails on a pin without one |
| `make antenna-strict` | the kit's antenna deck on the level's GDS with the macros' own layout, with the diode relief dropped and each layer's metal counted only while the diffusion joined up to that layer is 0.16 um2 or less (`scripts/antenna_strict.py`, four threads); lists each gate that it marks with its cumulative ratio, and fails on a gate over 220 (the ratio that the customer lets stand under this form, against the limit of 200) or on any marker of a rule without a metal ratio; `--report` judges an earlier report without KLayout |
| `make release-antenna` | `make macro-diodes` and `make antenna-strict` on release 1.0's layout |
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
| `make signoff` | `make final`, then release 1.0's sign-off run beside the ECO 1 stage, then ECO 1's sign-off run beside the ECO 2 stage (each with `--record`), then `make eco2-closing-checks` with `ECO_CHECKS="eco2-signoff eco1-checks eco2-checks release-antenna"`: the kit's extra DRC rules on ECO 2's GDS beside ECO 2's sign-off run and then the project's checks, reports and views on both ECOs' databases, and release 1.0's diode and strict antenna checks |
| `make eco1-sources`, `make eco2-sources` | applies the patches in `eco/` to a copy of `rtl/`, `tb/` and `model/` under `build/greylock_dbe_eco1/src`, and those in `eco/eco2/` to a copy of that under `build/greylock_dbe_eco2/src` |
| `make eco1-final`, `make eco2-final` | an ECO stage on the final database of the level below (release 1.0 for ECO 1, ECO 1 for ECO 2): synthesis, splice and sweep (a macro input that takes a new net takes its diode along), placement of the new cells, the proof, repair passes, routing, the diode stage, antenna rounds, fill, extraction and GDS under `build/greylock_dbe_eco1/` or `build/greylock_dbe_eco2/`; every `eco1-*` and `eco2-*` target runs the `eco-*` rule of `eco/eco.mk` with `ECO_LEVEL` set |
| `make eco1-signoff`, `make eco2-signoff` | checks the committed frozen table against the two databases (`make eco1-frozen`), then signs off the level with `signoff/greylock_dbe_eco1.toml` or `signoff/greylock_dbe_eco2.toml` |
| `make eco1-checks`, `make eco2-checks` | the project's checks (among them `macro-diodes` and `antenna-strict`) and the views on the level's database, and the self-tests of the target scripts, the proof, the pin-order comparison, the frozen table's writer and the repair stage's stop on a moved cell; at ECO 2 also the abort-word proof and its self-test |
| `make eco2-link-abort`, `make eco2-link-abort-selftest` | the proof (abc pdr, `tests/formal/link_abort.sh`) on ECO 2's patched RTL that every word taken of a cut packet is an abort word up to the one with `tlm_last` and that the second abort word directly follows the first, and the same proof on copies without the read hold (`tests/faults/abort_read.patch`) and without the restored flags (`tests/faults/abort_restore.patch`), each of which must fail on a counterexample |
| `make eco1-drc-extra`, `make eco2-drc-extra` | the kit's main and extra DRC rules on the level's GDS (`signoff/greylock_dbe_eco1_drc.toml` or `greylock_dbe_eco2_drc.toml`, `--only drc -j 8`) |
| `make release-drc-extra` | the same on release 1.0's GDS |
| `make eco1-frozen-update`, `make eco2-frozen-update` | writes the level's frozen table (`signoff/greylock_dbe_eco1_frozen.toml`, `greylock_dbe_eco2_frozen.toml`) from its final database and the one below |
| `make reset-to-ports` | the delay from each reset pin's fall to the fall of `cmd_ready` and `tlm_valid` at both corners, through the asynchronous clears (`REPORT_FINAL_DIR` and `REPORT_DIR` pick the level) |
| `make supply-current` | current of each supply pin and the grid's current density against the kit's DC limits, from the sign-off command's current files |

A stage is rebuilt only when the hash of its inputs changes. `build/` can be a
link to a cache folder; a clean checkout rebuilds everything from committed
files. In run 43 (release 1.5) the stages through the post-route ECO took
40 minutes, the shift hold stage 5, the diode stage 14 and the final
stage 25 with four antenna rounds and the timing and GDS 4. In run 44 the
diode stage, now with the electrical pass, took 24 minutes (two diode
passes, the electrical pass and the repair pass between them), the final
stage with the timing and GDS 31, so from synthesis to GDS takes about
100 minutes; the ECO 1 and ECO 2 stages took 61 and 36 minutes and each
sign-off run 20 to 22 minutes beside other jobs. In run 40, from synthesis to GDS took 69 minutes, the ECO 1 and ECO 2
stages 45 and 38 minutes, and each level's sign-off run 22 to 23 minutes on
six threads. In run 34 (release 1.1) the ECO 1 stage took 34 minutes, and the
kit's extra DRC rules on eight threads 2 hours 25 minutes, whose longest
part (latch-up rules LU.c and LU.c1) runs on one thread, beside the
project's checks and views on ECO 1 (44 minutes); that `make signoff` ran 4
hours 27 minutes. Run 40's `make signoff` (release 1.3) took 4 hours 50 minutes, most of
it the extra rules after the ECO 2 stage. With two threads or fewer the sign-off command runs
the extra rules as one part on one thread, which had not ended after 3
hours 35 minutes (run 29).

`HISTORY_DEPTH` is 9 (specification, section Sizing). The cases in
`tests/cases/` are generated for that depth, and the bench stops with a clear
message if the design reports another.
