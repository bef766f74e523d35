Run 22: sign-off of release 1.0 on run 20, with the lock judged
================================================================

``make release-signoff`` (``signoff run signoff/greylock_dbe.toml --record
-j 6``) on run 20's database, in the clone that sits beside the lock folder,
so the lock check compares the limits with the locked ones instead of reading
N/A as in run 19. It ran beside the ECO 1 stage and took 42 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        63 of 63 items passed, 513 s
    PASS  ir           2 of 2 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2392 s
    PASS  rtl          7 of 7 items passed, 2523 s
    SIGNOFF PASS greylock_dbe: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures equal run 19's: setup +0.142 ns (func, slow corner), hold
+0.010 ns (func, fast), +0.013 ns in capture and +0.042 ns in shift, clock-pin
slew 80.3 ps, 148.8 mW in the full-load window and 0.73% static drop. The
record check wrote the same 17 figures to ``runs/signoff.csv``, which did not
change.

The rtl check is not a full proof
---------------------------------

The rtl check passed, but its note says that 87 of 29,590 compare points
rest on 20,000 random cycles instead of a proof, and 8 RTL register bits
have no register in the netlist. ``rtl/points.txt`` lists
them:

===============================================================  ======
Registers left to random runs                                    Bits
===============================================================  ======
``u_ranking.u_threshold_compare.limit``                          17
``u_filterbank.partial_low[0]`` and ``partial_low[1]``, 4 to 17  28
``u_fft.g_pair[0..2].g_twiddle.u_twiddle.product_*_carry``       38
``u_fft.g_pair[2].g_twiddle.u_twiddle.weight_difference``        2
``u_power.partial_carry``                                        2
===============================================================  ======

Every one of them lies behind a multiplier or a partial sum of one (the
threshold compare's product, the filterbank's tap products, the twiddle
products and the power's squares), where the netlist's Booth multipliers
differ in structure from the RTL's ``*``. Bits 0 to 3 of
``u_filterbank.partial_low[0]`` and ``[1]`` are the 8 bits only in the RTL,
which synthesis removed. Run 19's record and the README listed equivalence
as passed without this note. The equiv check, which compares
the final netlist with the synthesized one, proved every point.

Not run here: the project's own checks, which ``make signoff`` runs on ECO
1's database (run 24), and the kit's extra DRC rules (run 25).
