Greylock-DBE design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic, and reported only faults they could
show. A second reading of the plan against the requirements found four more
cases (S1 to S4). Every finding below changed the plan or the specification as
stated, and each names the bench run (by its plusargs), flow run or script that
covers it. A change of the architecture after this point gets a row of its
own.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The pipeline advances only on valid samples, so a 4-frame dump followed
       by ``adc_valid`` held low never produces its band packet, and at 50%
       valid the packet takes about 1,700 cycles.
     - Drain after 64 idle cycles or a STOP, with internal zero samples that
       are not accumulated, until the last complete dump is sent. The partial
       integration is dropped and counted. The ADC contract is stated.
     - ``+test=drain``
   * - R2
     - serious
     - A link reset alone sets the command FIFO's write pointer to 0 while the
       core keeps its read pointer, so stale entries execute, and the readout
       buffer re-sends old words. A core reset alone is the mirror case.
     - Each domain's reset resets both halves of both crossings. The command
       in progress is discarded, unsent packets are lost whole (their
       sequence numbers show the gap), a packet partly sent ends with an
       abort word, and ``cmd_ready`` and ``tlm_valid`` stay low until both
       domains are out of reset.
     - ``+test=resets``
   * - R3
     - serious
     - After power-up or a restart the filterbank, FFT and reorder memories
       hold stale or random contents, so the first dump differs between starts
       and X spreads through the history in gate-level simulation.
     - A run's first accumulated frame is its fourth, the first built only
       from the run's own samples. Flags are off while the history fills.
     - ``+test=restart``, gate-level runs from random memories, the four-state
       Icarus run
   * - R4
     - serious
     - With ``tlm_ready`` low at the shortest dump with spectrum, the third
       dump's spectrum packet is cut with no ``last`` word or overwrites unread
       words.
     - Room for a whole packet is reserved before its first word. A packet that
       does not fit is dropped whole and counted, band packets first in line,
       and headers carry a sequence number.
     - ``+test=backpressure``
   * - R5
     - serious
     - After 12 dumps at 4 frames, a run at 8,192 frames has every power about
       2,048 times the median, so every bin is flagged and no clean value is
       ever written back.
     - The history is cleared at every START, on every change of the
       integration length, and by command.
     - ``+test=history``
   * - R6
     - serious
     - Reading the history in one cycle and writing it in the next leaves
       about 6.4 ns for a 12-input median of 7 to 9 compare-exchange levels.
     - The selection network is pipelined over ``P`` stages, with reads on even
       and write-backs on odd cycles.
     - placed slow-corner timing of the ranking paths; ``+test=history``
   * - R7
     - serious
     - ``ceil(D/4)`` history macros give 14 macros at ``D = 8`` and 16 from
       ``D = 13``, against the required 15.
     - ``D`` is held to 9 to 12, and each unit has a cell budget.
     - first synthesis cell count; the floorplan check counts 15 macros
   * - R8
     - serious
     - A radix-2 delay-feedback FFT of 256 points needs twiddle multipliers
       after six stages, not three, so with three the bins are wrong.
     - Radix-2^2 delay feedback, with twiddle multipliers after stages 2, 4
       and 6.
     - ``+test=tones``
   * - R9
     - medium
     - A 256-sample delay in a 256-word two-port macro reads and writes one
       word on the same sample, which the macro leaves undefined.
     - The filterbank delays read one sample ahead and hold the word. Every
       two-port wrapper asserts against a same-address read and write.
     - the assertion in every bench run, and the fault that makes it fire

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A one-cycle gap in ``adc_valid`` during the H pass moves an H sum from
       the history's read cycle onto a write cycle, where it collides with a
       write-back on the single-port history macros.
     - The history's read and write phases come from a free-running toggle,
       and a sum that arrives in a write cycle waits one cycle in a holding
       register.
     - ``+test=gaps``
   * - S2
     - serious
     - A core reset in the middle of a 257-word table packet lets the rest of
       the packet be decoded as command headers, and a telemetry packet cut by
       the reset never gets its ``tlm_last``.
     - The link side keeps its framing state on ``link_clk``. After a core
       reset it discards words through ``cmd_last``, and it ends a cut
       telemetry packet with an abort word.
     - ``+test=resets``
   * - S3
     - serious
     - With an empty command FIFO at pointer 5, a link reset can reach the
       core as a pointer of 0 before the reset itself, so the core pops and
       executes the old word in slot 5 again.
     - The crossing reset is asserted synchronously in each domain from a
       request held until acknowledged, and received pointers pass two more
       stages than the request.
     - ``+test=link_reset``
   * - S4
     - medium
     - A table write that follows a STOP arrives while the drain still ranks
       with the weights, and whether it is taken or refused is undefined.
     - A STOP completes when its drain ends, and later commands wait in the
       command FIFO until then. A drain after an ADC gap counts as
       acquisition, and table writes are refused.
     - ``+test=commands``

ECO 1 review
------------

The ECO 1 section of the plan (calibration dumps, release 1.1) was reviewed
on its own by one reviewer who had no part in it and read the requirements,
the plan, and release 1.0's specification, interface description, RTL and
flow. Each finding was checked against the RTL and the run records, and
changed the plan's ECO section and these documents as stated. The reviewer
also worked through the fill count with a pending clear, START, STOP, drains,
``INTEGRATION_FRAMES`` writes, either reset alone, the ``CONTROL`` range, the
chain lengths, the ports, the pin order and the die area, and found no fault
there.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The 4-tap filterbank builds each frame from the three before it, so
       at 4 frames the first scene dump after a calibration integration takes
       about a third of its power from the source. Ranked as a scene dump, it
       enters the history or is flagged wholesale, which is the fault that
       the ECO removes, one dump later.
     - The dump after a calibration dump is ranked and flagged as usual, but
       writes nothing into the history and leaves the fill count.
     - the ECO bench's run ``+test=calibration``, with scene and calibration
       integrations alternating at 4 frames and a calibration factor above
       ``THRESHOLD``
   * - E2
     - serious
     - A dump's ranking starts about 280 cycles after its last sample.
       CALIBRATE written at the switch to a source lands before the previous
       scene dump's ranking starts, so that dump is ranked as a calibration,
       and the write that clears it lands before the calibration dump's
       ranking. No packet shows which dump was ranked so.
     - CALIBRATE is taken when the integration's last frame begins
       (``integration_calibrate``) and travels with the dump to the ranking.
     - the ECO bench's run ``+test=calibration``, with writes at integration
       boundaries and inside the last frame
   * - E3
     - serious
     - The history write enable is a macro input pin, not a register, so a
       splice of the changed registers' cones alone keeps release 1.0's
       enable. Calibration dumps still write back, and equivalence fails on
       the macro pins. That cone also missed setup by 0.342 ns after routing
       in run 9.
     - Every changed compare point is spliced (register inputs, macro input
       pins, outputs), and the spliced netlist is proved equivalent before
       routing. The suppression is a register (``dump_quiet``) beside the
       registered flag, so the enable cone keeps its depth.
     - the ECO stage's equivalence proof before routing (``eco/prove.py``),
       the sign-off command's equivalence check on the ECO's netlist, and
       routed setup on the history enables
   * - E4
     - serious
     - The ECO's steps went from placement straight to routing. Release 1.0
       meets hold only with 1,531 hold buffers at +0.010 ns, the new scan
       hops have no logic between their flops, the new net from the command
       parser runs across the block, and a clock leaf can already drive 8
       sinks against the fanout limit of 8.
     - The flow's repair passes run after the splice with release 1.0's
       cells held in place (func setup, hold and electrical, capture, and
       shift hold at the fast corner), and each new flop takes a leaf of its
       own branch with room within the fanout limit. A resized release
       cell stays at its release place: where its new master does not fit
       there, it gets its release master back and the repair runs again,
       and the legalization after a repair locks every release cell (run
       23 had moved four upsized cells by 1.0 to 15.1 um; run 27 moves
       none).
     - the ECO stage's own stop on a moved release cell, the ECO's
       sign-off run (frozen, and the goal of no moved cell) in every mode
       and corner, and shift hold by group on the ECO's database (runs 27
       and 28)
   * - E5
     - serious
     - Widening the ``CONTROL`` value check changes the next state of
       ``bad_commands`` and of the ``CONTROL`` register, so their whole cones
       are spliced, a few hundred cells added and as many swept rather than
       the 10 to 30 first estimated. The frozen placement check then fails on
       every swept cell that its except list does not name, and targets set
       from the estimate fail.
     - The ECO's own targets are set from a trial splice, and the swept cells
       are listed by name in the except list with their reason.
     - the ECO's sign-off run (frozen and goals), with its targets from the
       trial splice, whose record is kept with the runs
   * - E6
     - minor
     - ``THRESHOLD`` is taken at the ranking's dump start and ``CONTROL`` bit
       0 by the telemetry builder 10 or 11 cycles later, so one pair of
       writes can split across a dump's two settings, against release 1.0's
       rule that a dump uses the values held when its ranking starts.
     - The interface description states the instant at which a dump takes
       each setting, as the RTL takes it.
     - the ECO bench's run ``+test=calibration``, with a ``CONTROL`` write between the
       two instants
   * - E7
     - minor
     - A per-dump copy of CALIBRATE written beside the gated ``THRESHOLD``
       copy, but hung on a free-running clock leaf, loads in every cycle, so
       a write between the H and V passes changes the V pass, and
       equivalence fails on that register.
     - Each new flop hangs behind the clock gate that the RTL gives it
       (``rank_calibrate`` and ``dump_quiet`` behind ``u_threshold_gate``),
       or is written through an enable on a free-running clock.
     - the equivalence checks on the ECO's netlist, and the ECO bench's
       ``+test=calibration`` run with a write between the H and V passes
