Run 26: release 1.0 from an empty build folder, its sign-off, and the grid's PDN-0110
=====================================================================================

On a new machine with an empty build folder, ``make final`` at commit
d6fbd3c rebuilt release 1.0 from synthesis to GDS in 63 minutes (18:38 to
19:41 on this machine's clock). Release 1.0's rtl/, constraints/ and flow/
are the same at every commit since b978d1e. ``make -j2 release-signoff
eco1-final`` at commit 32b8a9a then ran release 1.0's sign-off beside the
ECO 1 stage, in the clone that sits beside the lock folder, in 20 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  slack        63 of 63 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  rtl          7 of 7 items passed, 1165 s
    SIGNOFF PASS greylock_dbe: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures equal runs 19 and 22: setup +0.142 ns (func, slow corner), hold
+0.010 ns (func, fast), +0.013 ns in capture and +0.042 ns in shift,
148.8 mW in the full-load window, 0.73% static drop, mutants 28 of 30 and
18 of 20 in control, line and branch coverage 100%. The record check wrote
the same 17 figures to ``runs/signoff.csv``, which did not change. The
rtl check's note is run 22's: 87 of 29,590 compare points
(``u_ranking.u_threshold_compare.limit[10]`` and on) rest on 20,000 random
cycles, not on a proof. drc ran the kit's main rules only
(``extra_rules = false``).

The grid's 48 PDN-0110 warnings
-------------------------------

The grid stage prints 48 warnings "No via inserted between Metal4 and
Metal5", all on VDD, between y = 1,617.07 and 1,617.16 um. ``make
macro-supply`` (``scripts/targets/macro_supply.tcl``, new at commit
f0d4531) was run on this run's grid database
(``TARGET_DATABASE=build/greylock_dbe/pdn/greylock_dbe.odb``). For each
macro supply pin shape on Metal4 it counts the grid's Metal4-to-Metal5 vias
on the shape and the Metal5 straps that cross it over less than 1 um::

    macro-supply: 15 macros, 1896 Metal4 supply pin shapes, 0 without a via, 48 straps crossing a shape too thinly for a via
    macro-supply: PASS

The 48 thin crossings are the warnings: the 16 VDDARRAY! shapes of each of
the three filterbank delay macros (``u_filterbank/g_delay[0..2].u_delay``)
begin at y = 1,617.07 um, and the lowest Metal5 strap of the macro grid
over them, 3 um wide at a 20 um pitch, ends at 1,617.16 um. The strap
overlaps the end of each shape by 0.09 um, too little for a via, so the
grid stage reports it and adds none. Each of these shapes has 4 vias from
the straps above.

No macro supply pin shape lacks its connection. The fewest vias on a
shape:

===========  =============================================================  =========
Pin          Macros                                                         Vias
===========  =============================================================  =========
VDDARRAY!    the two FFT delay macros of pair 0 (64x64), 18.89 um shapes     1
VDDARRAY!    the other 13 macros                                            4
VDD!         12 macros; 3 on the accumulator's two and the readout buffer   2
VSS!         the two FFT delay macros; 6 or 7 on the others                 4
===========  =============================================================  =========

The 18.89 um VDDARRAY! shapes of the 64x64 macros are shorter than the
20 um strap pitch, so one strap crosses each; that is the thinnest macro
supply connection of the grid. The grid stays as release 1.0 has it: a
change to it belongs to the next base release, not to ECO 1. The self-test
(``make targets-selftest``) runs the script on a copy of the database
without the VDD grid's wires, where it must fail.
