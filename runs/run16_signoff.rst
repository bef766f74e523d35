Run 16: sign-off of run 15
==========================

``signoff run signoff/greylock_dbe.toml`` (without ``--record``) at commit
2eb9a31 on run 15's GDS, all three modes at the three corners, about 42
minutes.

Verdict::

    SIGNOFF FAIL greylock_dbe (not signed off): 29 passed; failed: antenna;
    not applicable: lock, frozen, rebuilt, levels

One item fails::

    fail nets: 1 nets break an antenna rule: electrical_net_186 on Metal3 at
         u_accumulator/old_sum[44]$_DFF_P_/SCD (ratio 382.05, at most 200.00)

The same net and ratio as the flow's own check after its second and last
antenna round (run 15). Both misses of run 14 are gone: the electrical
check passes all 28 items (no slew, capacitance or fanout miss at any
corner), and slack passes all 63.

==========================================  ==============  ==============
Figure                                      Run 14          Run 16
==========================================  ==============  ==============
func setup, slow corner                     +0.111 ns       +0.147 ns
func hold, fast corner                      +0.010 ns       +0.010 ns
shift hold, fast corner                     +0.033 ns       +0.040 ns
capture hold, fast corner                   -0.005 ns       +0.013 ns
capacitance misses, any corner              1 pin           0
slew and fanout misses                      0               0
clock-pin slew, typical corner              84.8 ps         85.8 ps
antenna nets over the ratio                 0               1
power at full load                          148.8 mW        148.8 mW
IR drop at that power (limit 1.6%)          0.73%           0.73%
==========================================  ==============  ==============

Every other check passed as in run 14: bench, coverage, mutants (28 of 30,
18 of 20), gate-level simulation, equivalence, crossings, routing, LVS
(macros as black boxes), DRC of the kit's main rules, IR drop, goals and
faults. The project's own checks were not run on run 15's database.
