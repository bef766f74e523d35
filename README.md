# Greylock-DBE

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer, built as one flat block in IHP SG13G2 at 133 MHz with 15 SRAM
macros and staggered-clock scan. It takes one 8-bit sample per polarization
every core cycle, runs a 4-tap polyphase filterbank and a 256-point FFT,
accumulates bin powers over 4 to 8,192 frames, flags bins that stand above the
median of their history, and returns weighted band powers, flag masks and the
spectrum over a 32-bit valid/ready link that also carries its configuration.

![Routed design, run 7: Metal5 wiring over the six macro rows](runs/routed.png)

The block is not signed off. The RTL is frozen at commit 3e314db. The layout
of run 7 (commit ea50764) goes from synthesis to GDS with `make final`,
and its sign-off run (run 8) passes 24 checks: the bench, gate-level
simulation, coverage, mutants, equivalence with the synthesized netlist and
the RTL, structure, crossings, grid, IR drop, power and the kit's main DRC
rules among them, and no net breaks an antenna rule. Routed setup (-0.492 ns) and capture-mode hold
(-0.261 ns) are open, as are slew, capacitance and fanout limits and the
clock-pin slew, and a VDD to VSS short on TopMetal1 fails routing and LVS.
The grid script has been fixed for the short since (commit b360ff6), and
that commit's layout has not been built yet. Each miss is listed in
`signoff/pending`.

## Targets and results

| Target | Required | Measured | Source | State |
| --- | --- | --- | --- | --- |
| dump interval, shortest dump | at most 1,030 core cycles | 1,024 | bench `+test=workload`, run 8 | met |
| band packet after a dump's last sample | at most 1,200 core cycles | 878 | bench `+test=workload`, run 8 | met |
| bench runs on RTL and on both netlists | all pass | bench 15 of 15; gatesim 22 of 22 | run 8 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 8 | met |
| line and branch coverage | 90% each | 9 of 9 items, with four written exclusions | run 8 | met |
| logic cells | about 33,000 (planned) | 54,408 at `HISTORY_DEPTH` 9 | `make synth` at commit 3e314db | open, planned size corrected to about 54,000 |
| routed setup slack, func, slow corner | at least 0 | -0.492 ns (band unit's multiply) | run 8 | open |
| routed hold slack, every mode, both corners | at least 0 | func and shift -0.023 ns; capture -0.261 ns, removal -0.102 ns | run 8 | open |
| static IR drop at full load, slow corner | at most 1.6% (sign-off) | passes at the command's run-average power | run 8 | met |
| static IR drop at 1.25 times steady-state full load | at most 2% | 1.47% VDD, 1.45% VSS; maps in `runs/ir/` | `make ir-maps` on run 7 | met |
| static IR drop in shift | at most 2% at 1.25 times the worst group's slot current | 0.82% | `make shift-ir` on run 7 | met |
| idle power | at most 15% of full load | 14.3% (13.0 against 90.9 mW) | `make idle-power` on run 7 | met |
| hold buffers | at most 10% of cell area | 1.96% (1,461 buffers) | `make check-hold` on run 7 | met |
| utilization | 52% | 54.2% placed, 57.8% routed | run 7 | met at placement within 3 points |
| outline | 1.4:1 | 2,312.16 by 1,651.86 um core | run 7 | met |
| scan | 16 chains, lengths within 5% | 16 chains of 535 or 536 flops | run 7 | met |
| shift simulation on the final netlist | every bit of every chain | passes; fails on chain 5 alone when it is cut | `make scan-shift` on run 7 | met |
| clock-domain crossings | each listed | 12 of 12 | run 8 | met |
| antenna | no net over the ratio | none | run 8 | met |
| electrical limits | slew, capacitance, fanout | 34 slew, 62 capacitance and 16 fanout misses | run 8 | open |
| clock checks | clock-pin slew 150 ps, port skew | clock-pin slew 421 ps on 43 ranking flops | run 8 | open |
| routing | no short or open | one VDD to VSS short on TopMetal1 | run 8 | open, fixed in the grid script at b360ff6, not yet run |
| LVS | clean | 15 of 16 items; the short above | run 8 | open, with the short |
| DRC, the kit's main rules | clean | no marker | run 8 | met; the extra rules and density not run |

Figures from runs are recorded in `runs/runs.rst`, with a record of each run
that decided something. `runs/signoff.csv` is written by `signoff run
--record` and holds the figures of run 8, which the command's `record` check
compares. The pictures in `runs/ir/` are written by `make ir-maps` on run 7's
database.

### Closed and open

Closed: the bench and gate-level runs, coverage, mutants, equivalence,
crossings, antennas, the power grid and IR drop (the command's and the
project's own, at full load and in shift), idle power, hold-buffer area,
scan balance and the shift flush, and the kit's main DRC rules.

Open, each with its figure in `signoff/pending`:

* Routed setup: the band unit's 48 by 8 multiply sits in one stage behind a
  byte multiplexer and misses by 0.49 ns. Splitting it over two stages is an
  RTL change after the freeze, with run 8 as its reason.
* Hold: capture-mode hold on the command inputs (-0.261 ns) and removal on the
  reset ports, which the ECO's capture pass estimated on stale parasitics,
  and one func and shift hold path of -0.023 ns.
* Slew and capacitance on the enables of the clock gates that the scan
  regrouping copies, clock-pin slew behind them, and fanout 32 at the top of
  two gated trees.
* The TopMetal1 short of run 7's grid, fixed in the grid script and not yet
  built.
* The cell count, above the plan's 33,000.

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
| `make final` | scan stitching, clock tree, global routing with repair, detailed routing, the two-pass ECO, antenna repair, fill, extraction, the final netlist, SPEF and GDS |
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
