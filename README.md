# Greylock-DBE

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer, built as one flat block in IHP SG13G2 at 133 MHz with 15 SRAM
macros and staggered-clock scan. It takes one 8-bit sample per polarization
every core cycle, runs a 4-tap polyphase filterbank and a 256-point FFT,
accumulates bin powers over 4 to 8,192 frames, flags bins that stand above the
median of their history, and returns weighted band powers, flag masks and the
spectrum over a 32-bit valid/ready link that also carries its configuration.

![Routed block, run 18: macros tan, cell rows grey, TopMetal1 straps (VDD red, VSS blue) with Metal5 macro straps, signal pins green, supply taps black](runs/layout.png)

**Release 1.0 is commit b978d1e, signed off: SIGNOFF PASS.** Run 18 built
it with one `make signoff` from a clean checkout (empty build folder), on
the 4.12 mm2 outline, and its sign-off run (run 19) gives `SIGNOFF PASS
greylock_dbe: 29 passed; not applicable: lock, frozen, rebuilt, levels,
record`. The lock check reads N/A only because the clone had no lock
folder beside it; `make check` compares the limits file with the locked
one. Every project check that `make signoff` runs after the verdict passes
on run 18's database (the shift flush on the final netlist, hold-buffer
area, the four-state run, idle power, shift IR drop, the IR maps and the
read-back of every view), and it writes the shift-hold-by-group and tie
reports. The figures below come from runs 18 and 19 unless a row names
another run.

The abstract of the hand-off views gained antenna figures on its signal
pins after the release (commit 26ba8e8; it and commit cbebdb1 change only
the views' scripts and the integration notes). The release's views were
built by `make views` at commit cbebdb1 on a copy of run 18's build folder,
where make rebuilt the views alone, since no input of a flow stage had
changed; each view was read back and `make views-selftest` passed.

## Targets and results

| Target | Required | Measured | Source | State |
| --- | --- | --- | --- | --- |
| dump interval, shortest dump | at most 1,030 core cycles | 1,024 | bench `+test=workload`, run 19 | met |
| band packet after a dump's last sample | at most 1,200 core cycles | 878 | bench `+test=workload`, run 19 | met |
| bench runs on RTL and on both netlists | all pass | bench 15 of 15; gatesim 22 of 22 | run 19 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 19 | met |
| line and branch coverage | 90% each | 100% and 100%, with four written exclusions | run 19 | met |
| logic cells | about 33,000 (planned) | 54,055 at `HISTORY_DEPTH` 9, within the ceiling of 66,000 | run 19 (size) | met against the ceiling; the plan's 33,000 is exceeded |
| routed setup slack, every mode and corner | at least 0 | +0.142 ns (func, slow corner) | run 19 | met |
| routed hold and removal, every mode and corner | at least 0 | hold +0.010 ns (func, fast corner), +0.013 ns in capture, +0.042 ns in shift; removal +0.165 ns | run 19 | met |
| static IR drop at full-load power, slow corner | at most 1.6% (sign-off) | 0.73% VDD, 0.72% VSS at 148.8 mW, the workload's full-load window | run 19 | met |
| static IR drop at 1.25 times full load | at most 2% | 1.39% VDD, 1.38% VSS; maps in `runs/ir/` | `make ir-maps` on run 18 | met |
| static IR drop in shift | at most 2% at 1.25 times the worst group's slot current | 0.72% | `make shift-ir` on run 18 | met |
| idle power | at most 15% of full load | 14.24% | `make idle-power` on run 18 | met |
| hold buffers | at most 10% of cell area | 2.04% (1,532 buffers) | `make check-hold` on run 18 | met |
| utilization | 52% within 1 point at placement | 52.1% placed, 56.2% routed | run 18 | met |
| outline | die area 4.0 to 4.2 mm2, 1.4:1 | 2,395.20 by 1,719.90 um, 4.12 mm2 | run 19 (goals) | met |
| scan | 16 chains, lengths within 5% | 16 chains of 542 or 543 flops, none ending on a link flop | run 18 | met |
| shift simulation on the final netlist | every bit of every chain | passes, 0 wrong bits | `make scan-shift` on run 18 | met |
| clock-domain crossings | each listed | 11 of 11 | run 19 | met |
| antenna | no net over the ratio | none | run 19 | met |
| routing and LVS | no short or open; LVS clean | clean (macros as black boxes) | run 19 | met |
| DRC, the kit's main rules | clean | no marker (590 rules) | run 19 | met; the extra rules and density not run |
| electrical limits | slew, capacitance, fanout | no miss at any corner | run 19 | met |
| clock-pin slew | 150 ps at the typical corner | 80.3 ps, no pin over | run 19 | met |

Figures from runs are recorded in `runs/runs.rst`, with a record of each run
that decided something. `runs/signoff.csv` is written by `signoff run
--record` and holds the figures of run 19. The pictures in `runs/ir/` are
written by `make ir-maps` on run 18's database, and `runs/layout.png` by
`make layout-picture` on it.

### Closed and open

Closed by runs 18 and 19: every check of the sign-off command (setup, hold,
recovery and removal in all modes at all corners, slew, capacitance and
fanout, the clock-pin slew, port skew, routing and LVS, antenna, the kit's
main DRC rules, the power grid and IR drop, the bench and gate-level runs,
coverage, mutants, equivalence, crossings and the outline goal), and every
project check (the scan flush on the final netlist, hold-buffer area, the
four-state run, idle power, shift IR drop, the IR maps at 1.25 times full
load). The two items that run 14 failed (a capacitance miss caused by the
ECO's electrical pass displacing cells, fixed by commit 2eb9a31, and a
capture hold miss of 0.005 ns) and the antenna net of run 16 (fixed by
commit 0aa2ff6's extra antenna rounds) pass in run 19.

Open, none of them a sign-off item:

* The cell count, 54,055 against the plan's 33,000 (within the ceiling of
  66,000 that the limits set).
* The kit's extra DRC rules (left out, as at a release of a design over
  10,000 cells, after they ran past an hour on this die in run 4) and its
  density rules are not run. The stream has no metal fill; the integration
  notes leave fill and density to the chip.
* The cause of run 14's capture hold miss was not traced; the same path
  reads +0.013 ns or more in runs 16, 17 and 19, whose ECO and final stage
  differ from run 13's.
* The current share of each supply pin is not measured; the integration
  notes assume an even share.

`signoff/pending` is empty: run 19 leaves no item open.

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
| `make targets-selftest` | each of the three target scripts on a bad input, where each must fail |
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
| `make signoff` | `make final`, the full sign-off run with `--record`, then the project's own checks, reports and views above |

A stage is rebuilt only when the hash of its inputs changes. `build/` can be a
link to a cache folder; a clean checkout rebuilds everything from committed
files. From synthesis to GDS takes about two and a half hours on this
machine's 15 cores (run 18), most of it in detailed routing and the antenna
rounds; the sign-off command then takes about 40 minutes and the project's
checks and views about an hour.

`HISTORY_DEPTH` is 9 (specification, section Sizing). The cases in
`tests/cases/` are generated for that depth, and the bench stops with a clear
message if the design reports another.
