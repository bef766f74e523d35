# Greylock-DBE

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer, built as one flat block in IHP SG13G2 at 133 MHz with 15 SRAM
macros and staggered-clock scan. It takes one 8-bit sample per polarization
every core cycle, runs a 4-tap polyphase filterbank and a 256-point FFT,
accumulates bin powers over 4 to 8,192 frames, flags bins that stand above the
median of their history, and returns weighted band powers, flag masks and the
spectrum over a 32-bit valid/ready link that also carries its configuration.

![Routed block, run 13: macros tan, cell rows grey, TopMetal1 straps (VDD red, VSS blue) with Metal5 macro straps, signal pins green, supply taps black](runs/layout.png)

The block is not signed off, and release 1.0 is not marked yet. The release
run is at commit 445d969: run 13 built it with one `make signoff` from a
clean checkout, on the 4.12 mm2 outline, and its sign-off run (run 14),
from which the views, the IR maps and the integration notes' figures come,
gives SIGNOFF FAIL on two items of one pin or
endpoint each: a flop output driving 377 fF against 300 fF
(`u_ranking/compare_value[32]`, slow corner) and a capture-mode hold miss
of 0.005 ns at the fast corner (`cmd_valid`). Every other check passes,
among them setup (+0.111 ns), the clock-pin slew that was open until run 10
(84.8 ps against 150 ps), slew and fanout, routing, LVS, DRC of the kit's
main rules, antenna and IR drop, and so do the project's own checks. The
capacitance miss came from a flaw of the ECO's electrical pass, which
displaced 968 cells that it did not mean to touch (run 13); commit 2eb9a31
mends it. Run 15 ran that ECO again on run 13's routed database, and its
sign-off (run 16) passes both items of run 14 and fails only one net over
the antenna ratio; commit 0aa2ff6 gives the final stage more antenna rounds,
and a third round cleared that net (run 17, whose partial sign-off of
antenna, electrical, slack, clocks, routing and placement passes). No
clean-checkout run of the current commit has been made, so nothing is
signed off yet.

## Targets and results

| Target | Required | Measured | Source | State |
| --- | --- | --- | --- | --- |
| dump interval, shortest dump | at most 1,030 core cycles | 1,024 | bench `+test=workload`, run 14 | met |
| band packet after a dump's last sample | at most 1,200 core cycles | 878 | bench `+test=workload`, run 14 | met |
| bench runs on RTL and on both netlists | all pass | bench 15 of 15; gatesim 22 of 22 | run 14 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 14 | met |
| line and branch coverage | 90% each | 100% and 100%, with four written exclusions | run 14 | met |
| logic cells | about 33,000 (planned) | 54,055 at `HISTORY_DEPTH` 9 | `make synth` at commit f840df5, the same in run 13 | open, planned size corrected to about 54,000 |
| routed setup slack, func, slow corner | at least 0 | +0.111 ns (run 16: +0.147 ns) | run 14 | met |
| routed hold and removal, every mode and corner | at least 0 | hold -0.005 ns (capture, fast corner, `cmd_valid`); run 16: +0.010 ns | run 14 | open in run 14; met in run 16 |
| static IR drop at full-load power, slow corner | at most 1.6% (sign-off) | 0.73% at 148.8 mW, the workload's full-load window | run 14 | met |
| static IR drop at 1.25 times full load | at most 2% | 1.40% VDD, 1.38% VSS; maps in `runs/ir/` | `make ir-maps` on run 13 | met |
| static IR drop in shift | at most 2% at 1.25 times the worst group's slot current | 0.72% | `make shift-ir` on run 13 | met |
| idle power | at most 15% of full load | 14.3% | `make idle-power` on run 13 | met |
| hold buffers | at most 10% of cell area | 2.05% (1,534 buffers) | `make check-hold` on run 13 | met |
| utilization | 52% within 1 point at placement | 52.1% placed, 56.2% routed | run 13 | met |
| outline | die area 4.0 to 4.2 mm2, 1.4:1 | 2,395.20 by 1,719.90 um, 4.12 mm2 | run 14 (goals) | met |
| scan | 16 chains, lengths within 5% | 16 chains of 542 or 543 flops, none ending on a link flop | run 13 | met |
| shift simulation on the final netlist | every bit of every chain | passes | `make scan-shift` on run 13 | met |
| clock-domain crossings | each listed | 11 of 11 | run 14 | met |
| antenna | no net over the ratio | none; run 16: one net (ratio 382 against 200); run 17: none | run 14 | met in runs 14 and 17 |
| routing and LVS | no short or open; LVS clean | clean (macros as black boxes) | run 14 | met |
| DRC, the kit's main rules | clean | no marker | run 14 | met; the extra rules and density not run |
| electrical limits | slew, capacitance, fanout | one capacitance miss (377 fF against 300 fF at the slow corner), no slew or fanout miss; run 16: none | run 14 | open in run 14; met in run 16 |
| clock-pin slew | 150 ps at the typical corner | 84.8 ps, no flop over | run 14 | met |

Figures from runs are recorded in `runs/runs.rst`, with a record of each run
that decided something. `runs/signoff.csv` is written by `signoff run
--record` and holds the figures of run 14. The pictures in `runs/ir/` are
written by `make ir-maps` on run 13's database, and `runs/layout.png` by
`make layout-picture` on it.

### Closed and open

Closed by run 14, the release run: routed setup, hold and removal in func
and shift, slew and fanout at every corner, the clock-pin slew (the ECO's
electrical pass gives slow clock pins their own buffers), routing and LVS,
antenna, clock fanout, the outline goal, the bench and gate-level runs,
coverage, mutants, equivalence, crossings, the power grid and IR drop, idle
power, hold-buffer area, the scan flush and the kit's main DRC rules.

Open:

* Capacitance: one flop output over 300 fF in run 14, caused by the
  electrical pass displacing cells that it did not touch (run 13). Fixed by
  commit 2eb9a31: run 16 has no electrical miss.
* Capture-mode hold: -0.005 ns on one input port endpoint in run 14; run 16
  reads +0.013 ns. Its cause in run 14 was not traced.
* Antenna: one net over the ratio in run 16, after the final stage's two
  repair rounds; commit 0aa2ff6 allows up to four, and run 17 cleared it in
  the third.
* Sign-off of the current commit from a clean checkout: not run. Runs 15
  to 17 started from run 13's databases, so they are trials; run 17's
  partial sign-offs passed antenna, electrical, slack, clocks, routing,
  placement, LVS, DRC and IR drop, and left out the function checks.
  Release 1.0 waits for that run.
* The cell count, above the plan's 33,000.
* The kit's extra DRC rules and density checks are not run.

`signoff/pending` is empty: runs 15 to 17 leave no item open that the
current commit is expected to fail. A clean-checkout run that fails an item
needs a row there with its figure and cause.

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
files. From synthesis to GDS takes about two hours on eight cores, most of it
in detailed routing.

`HISTORY_DEPTH` is 9 (specification, section Sizing). The cases in
`tests/cases/` are generated for that depth, and the bench stops with a clear
message if the design reports another.
