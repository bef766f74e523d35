Greylock-DBE specification
==========================

Greylock-DBE is the RFI-mitigating subband spectrometer of a spaceborne C-band
radiometer. It is one flat block in IHP SG13G2 (top module ``greylock_dbe``)
with about 33,000 standard cells and 15 SRAM macros, clocked at 133 MHz. Every
core cycle it takes one 8-bit sample of each polarization (H and V). A 4-tap
polyphase filterbank per polarization feeds one 256-point complex FFT that
carries H as the real part and V as the imaginary part. An unscramble stage
separates 128 bins per polarization, their powers are accumulated over 4 to
8,192 frames, and at each dump a ranking stage flags bins whose power exceeds a
programmed multiple of the median of their history. Clean bins, times a
per-bin weight, are summed into 8 bands per polarization. Band powers, flag
masks and, on request, the spectrum leave over a 32-bit valid/ready link, which
also carries all configuration in.

This document is the plan made exact. The ports, registers and packets that a
user sees are tabulated in the interface description (Greylock-DBE interface,
all sections). Release 1.1 adds calibration dumps as an ECO on release 1.0
(section ECO 1: calibration dumps), and release 1.4 sets the link side's
behaviour at a reset as a second ECO on release 1.1 (section ECO 2: the link
side at a reset). Release 1.5 keeps release 1.4's function and rebuilds the
layout of every level with a diode beside each macro pin (section Macro pin
diodes). The reference for the unscramble stage is
"A 1.5GS/s 4096-Point Digital Spectrum Analyzer for Space-Borne
Applications", section Architecture.

Terms
-----

A *frame* is 256 consecutive pipeline steps. A *step* is one core cycle in
which a sample enters the pipeline, either an ADC sample (``adc_valid`` high
while running) or an internal zero sample during a drain. A *pol-bin* is one
bin of one polarization, with address ``a = 2k + p`` for bin ``k`` (0 to 127)
and polarization ``p`` (0 for H, 1 for V). An *integration* is ``L``
consecutive accumulated frames, where ``L`` is the register
``INTEGRATION_FRAMES``. A *dump* is the end of an integration, when its sums
are ranked and reported.

Datapath arithmetic
-------------------

Every figure below is bit-exact. The reference model (``model/``) implements
these formulas and nothing else. Shifts written ``>>>`` are arithmetic (floor
division by a power of two), and all intermediate values are exact integers
unless a width is given.

Input
~~~~~

``adc_h`` and ``adc_v`` are two's complement samples ``x_h[n]`` and ``x_v[n]``
(-128 to 127). The frame position of step ``n`` of a run is ``i = n mod 256``.
The first step of a run has ``n = 0``.

Filterbank
~~~~~~~~~~

The coefficient table holds, for each position ``i``, four signed 12-bit
coefficients ``c_0[i]`` to ``c_3[i]`` (-2048 to 2047). For each polarization::

    s[n] = c_0[i]*x[n] + c_1[i]*x[n-256] + c_2[i]*x[n-512] + c_3[i]*x[n-768]
    y[n] = s[n] >>> 6

``y`` fits in 16 bits without saturation (``|s| <= 2^20``). Samples from
before the start of a run are whatever the delay lines hold, so the outputs of
frames 0, 1 and 2 of a run are never accumulated.

FFT
~~~

The FFT input of step ``n`` is ``z[n] = y_h[n] + j*y_v[n]`` with 16-bit parts.
The FFT is a 256-point radix-2^2 decimation-in-frequency transform, computed
frame by frame on ``z[256f + m]``, ``m = 0..255``. It has four stage pairs,
``q = 0..3``. Pair ``q`` works on blocks of ``N_q = 256 / 4^q`` points (256,
64, 16, 4), with quarter length ``Q = N_q / 4``. For each block starting at
``b`` and each ``n = 0..Q-1``, with ``x0..x3 = v[b+n], v[b+n+Q], v[b+n+2Q],
v[b+n+3Q]``:

First butterfly (BF2I, delay ``2Q``)::

    u0 = (x0 + x2) >>> 1        u2 = (x0 - x2) >>> 1
    u1 = (x1 + x3) >>> 1        u3 = (x1 - x3) >>> 1

Second butterfly (BF2II, delay ``Q``), where ``-j*(r + j*i) = i - j*r``::

    v[b+n]    = (u0 + u1) >>> 1
    v[b+n+Q]  = (u0 - u1) >>> 1
    v[b+n+2Q] = (u2 + (-j)*u3) >>> 1
    v[b+n+3Q] = (u2 - (-j)*u3) >>> 1

Each real and imaginary part is computed to 17 bits and shifted, so every
butterfly output fits in 16 bits. The shift by one at each of the eight
butterflies is the whole scaling schedule: the FFT computes the DFT divided by
256, rounded toward minus infinity at every stage.

Twiddle, after pairs 0, 1 and 2 (stages 2, 4 and 6) and not after pair 3: the
value at block offset ``t = c*Q + n`` (quarter ``c``) is multiplied by
``W[e]`` with ``e = n * r(c) * 4^q`` and ``r = (0, 2, 1, 3)``. The twiddle
table is::

    W[e] = round(cos(2*pi*e/256) * 2^14) - j*round(sin(2*pi*e/256) * 2^14)

with ``round`` to nearest and ties away from zero, giving signed 16-bit parts
(``W[0] = 16384``). The product of ``a + j*b`` and ``wr + j*wi`` is::

    re = sat16((a*wr - b*wi + 2^13) >>> 14)
    im = sat16((a*wi + b*wr + 2^13) >>> 14)

where ``sat16`` clamps to -32768..32767. Where ``e = 0`` the product is
``a + j*b`` exactly, and the hardware may skip the multiplier there.

The output at position ``m`` of a frame is ``X[bitrev8(m)]``, where ``bitrev8``
reverses the eight bits of ``m``.

Reorder and unscramble
~~~~~~~~~~~~~~~~~~~~~~

The reorder buffer stores a frame in FFT output order and reads it back in the
order ``X[0], X[0], X[1], X[255], X[2], X[254], ..., X[127], X[129]``, that is
``X[k]`` and then ``X[(256-k) mod 256]`` for ``k = 0..127``. With ``X[k] = a +
j*b`` and ``X[(256-k) mod 256] = c + j*d``::

    H_re = (a + c) >>> 1        H_im = (b - d) >>> 1
    V_re = (b + d) >>> 1        V_im = (c - a) >>> 1

For ``k = 0`` this gives ``H = Re X[0]`` and ``V = Im X[0]``. Bin 128 is not
kept.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

The power of a pol-bin is ``P = re^2 + im^2`` (at most 2^31, 32 bits). The
accumulator holds one 48-bit unsigned sum per pol-bin address. In the first
frame of an integration it is written with ``P``; in every later frame of the
integration ``S[a] = S[a] + P``. The sum of an integration is at most
``2^31 * 8192 = 2^44``, so it never wraps.

History format
~~~~~~~~~~~~~~

Powers are kept in the history, and sent in the spectrum packet, as a 16-bit
unsigned floating-point code ``F`` with a 6-bit exponent ``E`` (bits 15:10)
and a 10-bit mantissa ``M`` (bits 9:0):

==========  ==============================
``E``       value
==========  ==============================
0           ``M``
1 to 63     ``(1024 + M) * 2^(E-1)``
==========  ==============================

A sum ``S`` is encoded by truncation: for ``S < 1024``, ``E = 0`` and ``M =
S``. Otherwise, with ``h`` the index of the highest set bit of ``S`` (10 to
47), ``E = h - 9`` and ``M = (S >> (h - 10)) - 1024``. The code is monotonic,
so codes compare as unsigned integers in the same order as their values.

Ranking
~~~~~~~

The history holds ``D = HISTORY_DEPTH`` codes for each pol-bin, entry 0 the
newest. At a dump each pol-bin is ranked once:

1. Its ``D`` history codes are sorted, and the median ``m`` is the code of rank
   ``floor((D-1)/2)`` in ascending order (the lower median when ``D`` is even).
2. The bin is flagged when the history is full and ``16 * S > T * value(m)``,
   where ``T`` is the register ``THRESHOLD`` (unsigned, 4 fraction bits).
3. A bin that is not flagged is clean. Its code ``F(S)`` is written back as
   the new entry 0, and entries 0 to ``D-2`` move to 1 to ``D-1``. A flagged
   bin leaves its history unchanged.

The history is full once ``D`` dumps have been ranked since it was last
cleared. The fill count is one counter for the whole history, because while it
fills no bin is flagged and every bin is written back. Clearing sets the count
to 0 and writes no memory, so stale entries (from power-up too) are shifted out
by the ``D`` dumps of the fill before they are ever used.

The history is cleared at every START command, at every write of
``INTEGRATION_FRAMES`` that changes its value, and by the CLEAR_HISTORY
command. A CLEAR_HISTORY that arrives during a dump takes effect after that
dump's ranking ends, so that dump is ranked against the old history.

A *calibration dump* is the dump of an integration that was taken with
CALIBRATE (``CONTROL`` bit 1) set, at the instant that the interface
description gives (section Registers). It is ranked as above with two
changes. No bin of it is flagged, so its flag mask is zero and every bin with
a nonzero weight is clean in its band sums and counts. No code of it is
written back. The next ranked dump is ranked and flagged as usual (flags only
once the history is full), but it writes nothing back either, because the
filterbank builds its first three frames from taps that still hold
calibration samples, about a third of its power at four frames. Neither of
the two dumps advances the fill count. A clear that is pending at the end of
either, or that comes with its end, still sets the count to 0.

The rule follows ranked dumps, not runs. It holds across a drain, a STOP and
START and a CLEAR_HISTORY, and only a core reset ends it. After a STOP and
START the filterbank fills again, so there the rule is conservative and costs
one dump of the history fill.

In the ranking, the setting of a dump is copied into ``rank_calibrate`` at
the dump start (the arrival of address 0, the same enable that takes
``THRESHOLD``), and ``dump_quiet`` is set to this dump's setting or the
previous ranked dump's. The flag sent to the band unit is ``rank_flag`` and
not ``rank_calibrate``, gated after the flag register and outside the
threshold compare. The write enable of the three history macros is
``rank_valid`` and not ``rank_flag`` and not ``dump_quiet``, and the fill
count advances at the end of a dump only while ``dump_quiet`` is low. The
spectrum packet still carries the codes of the dump's own sums.

Band sums
~~~~~~~~~

Band ``b`` (0 to 7) of polarization ``p`` holds bins ``k = 16b .. 16b+15``.
With ``w[a]`` the 16-bit unsigned weight (4 integer and 12 fraction bits)::

    band[p][b]  = (sum over clean bins with w != 0 of S[a] * w[a]) >>> 12
    count[p][b] = number of clean bins with w != 0

A weight of zero is a notch. A notched bin is never counted as clean in the
band, although it is still ranked and written back to its history. The band
sum fits in 64 bits (``2^44 * 2^16 * 16 >> 12 = 2^52``).

Acquisition
-----------

Run start
~~~~~~~~~

The block is stopped after reset. A START command arms it, and the run begins
at the next valid ADC sample, which is step 0 with frame position 0. Frames 0
to 2 of a run fill the filterbank delays and are not accumulated. Frame 3 is
the first frame of the first integration, and every later frame belongs to an
integration in turn: frame ``f >= 3`` is frame ``(f - 3) mod L`` of
integration ``(f - 3) div L``. The FFT and the reorder hold one frame each,
and a frame's output depends only on that frame, so stale or random memory
contents never reach an accumulated frame.

Dump sequence
~~~~~~~~~~~~~

The last frame of an integration is ranked in two passes of 128 pol-bins,
one pol-bin every two core cycles:

* H pass: the H sums (even addresses) are taken from the accumulator's adder
  as the last frame is accumulated.
* V pass: the V sums (odd addresses) are read back through the accumulator's
  read port during the following frame, each before that frame overwrites the
  word. That frame is the first of the next integration (written without
  reading) or a frame of a drain (not written), so the read port is free.

The single-port history macros are read on even and written on odd core
cycles of a free-running phase toggle. A pol-bin that reaches the ranking in a
write cycle waits one cycle in a holding register. Pol-bins reach the ranking
at least two cycles apart, so none ever waits longer. The selection network is
pipelined over ``P`` stages, and a pol-bin read in cycle ``t`` is written back
in cycle ``t + 2P + 1``. Every address is ranked once per dump, so a read and a
write-back never meet on one address.

After the V pass the band unit has its sums and counts, and the telemetry
builder writes the band packet (and the spectrum packet, when requested) into
the readout buffer.

Gaps and drain
~~~~~~~~~~~~~~

During a run the ADC must deliver a sample on every core cycle. A short gap in
``adc_valid`` only stretches the pipeline: every stage advances by steps, not
by cycles, and its registers carry a valid bit.

When ``adc_valid`` has been low for 64 core cycles during a run, or a STOP
command is taken, the block drains. It feeds internal zero samples, one per
core cycle, that are marked not to be accumulated. The integration in progress
is dropped and counted (``partial_integrations`` in the status), and the dump
of the last complete integration, if still in flight, completes and is sent.
ADC samples that arrive during a drain are discarded and counted
(``discarded_samples``). The drain ends at a frame boundary once no dump is in
flight. It then takes at most 1,024 steps.

A drain starts in the cycle in which STOP is taken, or in the 64th cycle of a
gap. That cycle takes no step, and the zero steps begin in the next cycle. The
sample present in each cycle from the one that starts the drain through the
one in which it ends is discarded and counted. The rest of a frame that the
drain cuts carries tag 0, and every unit takes a frame's tag from its last
step, so a last frame that is cut is dropped and no dump follows it. An
integration is counted in ``partial_integrations`` when the drain starts, and
only if at least one of its frames had begun. A dump is in flight from the
last step of its last frame until its packets are written or dropped. A drain
that starts at a frame boundary with no dump in flight ends in the next cycle,
with no zero steps.

After a drain caused by a gap, the block is still running, and a new run
starts at the next valid sample (frame position 0, three fill frames). The
history is kept, since this is not a start of acquisition.

A STOP command completes when its drain ends. Commands behind it wait in the
command FIFO until then, so a table write that follows a STOP is accepted and
never meets a ranking read of the weights. After START the parser takes no
word until the block reports running, one cycle later. A drain caused by a gap counts as
acquisition, and table writes during it are refused.

Command processing
------------------

The command set, packet formats and the status are defined in the interface
description (sections Command packets and Telemetry packets). Commands are
executed in the order received, one packet at a time. The parser takes one
word per core cycle. A packet with an unknown opcode, or shorter or longer
than its opcode requires, is discarded whole through its ``cmd_last`` word and
counted in ``bad_commands``. A table write or an ``INTEGRATION_FRAMES`` write
during acquisition is discarded whole and counted in ``refused_commands``.
A malformed packet counts as bad, and not as refused, even while the block is
running, so an out-of-range ``INTEGRATION_FRAMES`` value is bad at any time.

Table words are written as they arrive and are not buffered, because holding
257 words to check the length first would cost more than the table itself. A
table packet that ends early leaves the words that came written and is counted
as bad. A longer one writes its first 256 data words, ignores the rest and is
counted as bad. The first step of a run comes at least two core cycles after
the last coefficient write, because the filterbank reads its coefficients two
steps ahead.

Telemetry
---------

The telemetry builder reserves room in the 256-word readout buffer for a whole
packet before it writes the first word. At each dump, in the cycle in which the
dump takes CONTROL bit 0, it reserves the band packet (45 words) first and the
spectrum packet (129 words) second, so the band packet has the first claim. A
packet that does not fit is dropped whole and counted in ``dropped_packets``.
Every packet, sent or dropped, takes the next 8-bit sequence number, so the
host can see which packets are missing. The packets of a dump are published to
the link together, after the band packet's last word is written. The spectrum
packet carries the code of every pol-bin's own sum for that dump, flagged bins
included.

A status packet is built when its command is executed, unless a dump's packets
are reserved and not yet published; it then follows them. Its words are
sampled as they are written. Up to seven status requests wait in turn, and the
interface description gives the outcome of more (section Where requests meet).

While a crossing is in reset, every packet is dropped and counted. So are
packets that were reserved and not yet published when the reset comes. Packets
that were already published but not yet sent when a reset comes are lost
without a count, since the core cannot tell how many the link had taken. The
host sees them as missing sequence numbers.

The link side frames packets from their header's length field. It keeps its
framing state on ``link_clk``, so a core reset in the middle of a packet cannot
leave the link without a ``tlm_last``. If the crossing is reset while a packet
is partly sent, the link side ends it with the abort word (type 15, length 0)
carrying ``tlm_last``, placed so that ``tlm_last`` never comes where the
header's length ends. The abort word takes the place of the packet's next word.
When only the packet's last word is left, an abort word without ``tlm_last``
takes its place and a second abort word with ``tlm_last`` follows directly,
before any word of another packet. The link side flags, at each word taken,
whether a packet is open and whether its next word is its last. It keeps two
copies of these flags, each cleared by one of the two resets, so that after a
reset of one domain alone the other copy calls for the abort. A cleared copy
takes the other's value again once its reset ends, so a later reset of the
other domain, while the abort words still wait, leaves them called for.

Clocks, resets and modes
------------------------

======================  ===================================  ==============================  ===============
Clock                   Source                               Period                          Uncertainty
======================  ===================================  ==============================  ===============
``core_clk``            west edge, from the ADC reference    7.5 ns func, 15 ns shift,       0.2 ns setup,
                                                             60 ns capture                   0.05 ns hold
``link_clk``            east edge, asynchronous              20 ns func                      0.5 ns, 0.05 ns
``shift_clk0`` to 3     the four root gates in shift         60 ns, rising 15 ns apart       0.2 ns, 0.05 ns
======================  ===================================  ==============================  ===============

The test clock controller (``test_clock_control``) sits at the clock entry.
It has one root clock gate for each scan group and a 2-bit counter on
``core_clk`` that is not scanned. In func and capture every gate passes every
edge. In shift (``test_mode`` and ``scan_en`` high) the gate of group ``g``
passes only the edges on which the counter equals ``g``, so each group shifts
every 60 ns and the groups are 15 ns apart. Macro enables are forced off in
shift.

The registers of the link domain take ``link_clk`` in func and group 3's clock
in the test modes, through the clock multiplexer ``clock_mux`` that
``test_mode`` selects. The multiplexer's test input is fed from a branch of
group 3's tree that is early by the link tree's own delay below the
multiplexer, so that in the test modes the link registers are clocked at
the mean arrival of the core registers, which the test modes' port budgets
count from. The flow tries the branch that the target calls for, then an
earlier one once the buffer's own delay is known, keeps the nearer of the
two and pads with buffers when it is early. It reports the arrival that it
reached (``cts.link_test_clock.txt``), and capture-mode hold repair takes
what is left.

In the test modes the tester changes the resets at that same mean arrival.
The reset pins of the three reset synchronizers and of the phase counter
take the reset ports directly, and their clocks arrive later than the mean.
Each reset port's net therefore gets delay cells after the clock tree is
built, until the reset reaches each of these pins at least 0.35 ns after
its clock at the slow corner, which holds removal in capture mode.

Every clock net drives at most 8 loads, which is the kit's fanout limit.
Where the tree builder leaves more on a net, the flow splits the loads by
location under buffers of the driver's size, so that every load of that net
gains the same stage.

=======  =============  ===========  =========================================
Mode     ``test_mode``  ``scan_en``  Clocks timed
=======  =============  ===========  =========================================
func     0              0            ``core_clk`` 7.5 ns, ``link_clk`` 20 ns
shift    1              1            ``core_clk`` 15 ns, ``shift_clk0..3``
capture  1              0            ``core_clk`` 60 ns
=======  =============  ===========  =========================================

Resets
~~~~~~

Each domain has its own reset pin, asserted asynchronously and released
through a two-stage synchronizer (``reset_sync``), which ``test_mode``
bypasses. Each domain's reset is also carried into the other domain, and
resets both halves of both crossings:

* The crossing reset is asserted in each domain synchronously, from a request
  that is held until the other domain acknowledges it. Received Gray pointers
  pass two more synchronizer stages than the request, so a domain stops
  transferring before it can see a pointer that was reset.
* A core reset alone returns the core to its stopped state with its registers
  at their reset values. The tables in the SRAMs keep their contents.
* A link reset alone leaves acquisition running. Dumps continue, and their
  packets are dropped and counted while the link cannot take them.
* In either case the command in progress and the words waiting in the
  command FIFO are discarded, and the link side discards further command
  words through the next ``cmd_last`` if a packet was open when a core reset
  came. Telemetry packets that were not sent are lost whole, and a packet
  partly sent is ended by abort words as section Telemetry describes. When
  both domains are reset together, the block starts as from power-up and a
  packet partly sent is cut without an abort word. Resets that overlap in
  time count as both together.
* ``cmd_ready`` and ``tlm_valid`` fall when either reset is asserted, and stay
  low until both domains are out of reset and both crossings are empty, so no
  word moves in either direction in that time. Their registers take the link
  side's copy of the core reset, which is asserted asynchronously and released
  no earlier than the crossing reset's request arrives, and the request then
  holds them low.

Memories
--------

Every macro sits behind a wrapper of its own type, which ties the BIST pins
off and ``A_DLY`` and ``B_DLY`` to 1. Read data always goes straight into a
register, because the slow-corner read (clock to ``A_DOUT``) is 5.15 ns of the
7.5 ns period. No two-port macro is read and written at one address in one
cycle, and every two-port wrapper carries an assertion against it.

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Use
   * - filterbank delays
     - 3
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - delays of 256 samples, H and V packed, read one step ahead into a register
   * - coefficients
     - 1
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``c_0`` to ``c_3`` in bits 11:0 to 47:36
   * - FFT delays
     - 2
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 128 and 64 complex samples, two 32-bit samples a word, read and written on alternate steps
   * - reorder
     - 2
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ping-pong frame buffers
   * - accumulator
     - 2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - bits 31:0 and 47:32 of each sum
   * - history
     - 3
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``D`` codes of 16 bits for each pol-bin
   * - weights
     - 1
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - one weight for each pol-bin
   * - readout buffer
     - 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - port A written on ``core_clk``, port B read on ``link_clk``

Coefficient and weight tables are written only while acquisition is stopped.
The macros' clock pins are placed on an early branch of the clock tree, about
1 ns ahead of the registers at the slow corner. This takes the macro input hold
(up to 1.05 ns at the slow corner and 0.41 ns at the fast corner) without hold
buffers, and gives the read path the same margin.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall. The core is sized
so that the placed cells and the macros fill 52% of it:

* The 15 macros cover 1.00 mm2 and the scan netlist's cells 0.96 mm2. The
  tie cells, one for each of the netlist's 10,446 constant pins (section Tie
  cells), add 0.075 mm2, and placement and repair add about 3%, so the core
  holds ``((0.96 + 0.075) * 1.03 + 1.00) / 0.52 = 3.98`` mm2.
* This gives a core of 2,354.88 by 1,682.10 um, snapped to the 0.48 um site
  and the 3.78 um row, and a die of 2,395.20 by 1,719.90 um (4.12 mm2) with a
  margin of about 20 um (run 9).
* The floorplan check holds the placed design to 52% within 1 point.

The macros bring all their pins to one long edge on Metal2 and block Metal1 to
Metal4, so each is placed with its pin edge facing logic (R0 faces south and
MX north) and never facing another macro. They stand in six rows, with 20 um
between macros, a 10 um halo and a 20 um pin channel in front of each pin
edge. The free height is shared 40%, 26% and 34% between the north, middle and
south bands, which hold the datapath as a serpentine: west to east through
the north band, east to west through the middle band, and west to east through
the south band to the link on the east edge.

======================  ===========  ====================================================  ===========
Row, north to south     Orientation  Macros, west to east                                  Faces
======================  ===========  ====================================================  ===========
1, north edge           R0           3 filterbank delays, FFT delay 128                    north band
2, spine 1 upper        MX           coefficients, FFT delay 64 (east end)                 north band
3, spine 1 lower        R0           reorder 1, reorder 0 (east end)                       middle band
4, spine 2 upper        MX           accumulator x32, accumulator x16 (west end)           middle band
5, spine 2 lower        R0           history 0, history 1 (west end)                       south band
6, south edge           MX           history 2, weights, readout buffer (east end)         south band
======================  ===========  ====================================================  ===========

Each spine leaves a gap of 60 um where the serpentine turns (east end of spine
1, west end of spine 2). The ADC pins are on Metal3 at the west edge in the
north band, the link pins on Metal3 at the east edge in the south band, and
the scan and test pins on Metal2 at the south edge between the weights and
the readout buffer. The block routes signals on Metal1 to Metal5 and
TopMetal1, and leaves TopMetal2 to the chip.

Macro pin diodes
~~~~~~~~~~~~~~~~

Every macro input, and every cell input that a macro output drives, has an
antenna diode of its own (``sg13g2_antennanp``, 2.0 um2 of diffusion) on its
net within 40 um. The kit's antenna rules count the metal inside a macro,
which the router's antenna check does not see, and a macro's own wire takes
up to about 40% of the ratio on an input before any route is added. A
driver or diode protects a gate only from the metal layer that first joins
it, so neither a long route into a macro input nor a cell input's stub up
to a macro output's pin layer is protected by its driver.

* The floorplan stage fixes a diode in front of each macro input but the
  clock pins, before any cell is placed: on the free sites nearest the pin
  in the first five rows past its pin channel, pin by pin along the edge.
* The diode stage, after the post-route repair and a shift hold pass at the
  fast corner, finds the pins without a diode: a repair buffer or hold
  buffer in front of a macro input leaves the pin's diode on the buffer's
  input net, and the macro clock pins and the cells that macro outputs
  drive have none yet. A diode that guards no pin goes to the nearest such
  pin within reach, macro inputs first and shortest distances first, and
  each pin still without one gets a new diode on the free sites nearest it,
  with every other cell in place. The nets that gained or lost a diode are
  routed again. The diodes and their routes load the nets, so the stage
  then runs the electrical pass of the post-route repair (slew and
  capacitance judged with the extracted capacitance scaled by 1.2, a
  buffer beside each pin or driver over a limit), a func repair pass
  (design rules, setup and hold) on a fresh extraction of that, and a
  second diode pass for any pin that these passes put behind a buffer of
  its own. The clock pins wait for this stage, because the
  clock tree stage takes them off their nets and builds their branch apart.
* An ECO stage moves a macro input's diode to its pin's new net in the
  splice, so that the sweep keeps it, and runs one diode pass on its
  repaired database before its antenna rounds, without the repair pass
  after it.

``make macro-diodes`` (and the ECO levels' checks) lists every such pin
with its diode and distance and fails on a pin without one.
``make antenna-strict`` runs the kit's antenna deck on the GDS with the
macros' own layout, with the "protected by a diode" relief dropped and each
layer's metal counted only while the diffusion that the layers up to it
join is 0.16 um2 or less. A gate that this form of the deck marks may
stand up to a cumulative ratio of 220 against the technology limit of 200,
as the customer allows for this form; the check lists every marked gate
with its ratio and fails on a gate over 220 or on any marker of a rule
without a metal ratio.

Tie cells
~~~~~~~~~

Every constant pin takes its own tie cell (``sg13g2_tiehi`` or
``sg13g2_tielo``, 7.26 um2). The project's tie report (``make tie-report``)
gave these counts on run 7:

==========================================  =======  =======
Pins tied                                   tiehi    tielo
==========================================  =======  =======
reset pins of flops without a reset         7,744    0
macro pins (BIST, bit masks, spare inputs)  529      1,994
lockup latch resets                         2        0
other pins                                  3        62
==========================================  =======  =======

One tie for up to 8 pins within 20 um along a row would have saved 3,193
ties, or 0.023 mm2 (0.6% of the die). The ties stay one per pin, because the
saving is small and a shared tie becomes a routed net across cells that
every later step (the scan regrouping, the clock tree and the repairs) must
keep short. Distance is what breaks the limits: ties on macro pins lay 89 um
from their pins on average in run 7, and the two longest nets broke the
macros' slew limit at the typical and fast corners. The flow therefore sets
each tie that drives a macro pin beside its pin, just outside the halo,
after global placement, and sets any tie that has moved more than 20 um
from its load beside it again after the clock tree. In run 9 the ties on
flop reset pins end 6 um from them on average (100 um at most), and those on
other pins within 19 um, where the root gates' ties had drifted 870 um in
run 7. The ties on macro pins do not stay beside them:
legalization leaves the macro pins' ties 91 um from their pins on average
and 572 um at most (run 9, against 89 and 688 um in run 7). Their nets no
longer break the macros' slew limits at any corner (run 10), and the
distance is open.

Power
-----

Supply enters from the chip's TopMetal2 straps at five taps per rail on each
of the north and south edges. The grid has Metal1 rails on the cell rows,
TopMetal1 straps 5 um wide every 90 um running north to south between the
edges (VDD and VSS 45 um apart), and Metal5 straps 3 um wide every 20 um
across each macro, which reach its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above. Five
TopMetal1 straps of each rail carry a pin at each edge, and these tapped
straps are widened to 20 um, because nearly all the current runs down them
from the edges. Each is widened into the free room beside it, at least 3 um
from any other TopMetal1 shape. The widening is on TopMetal1 alone, which
carries no signal, and adds no via.

Static drop scales with current, so the requirement of 2% at 1.25 times
full-load power is a limit of 1.6% at full-load power, at the slow corner. The
shift case is held to the same limit with the worst group's current over its
15 ns slot.

Full-load power is the steady state of the workload run, in which both
polarizations are noise-like, dumps are 4 frames long (the shortest) and a
spectrum packet is sent with every dump. Its window opens 2,816 core cycles
after the first valid ADC sample of the run, at the first sample of
integration 2, and lasts 2,048 cycles, which is two dump periods. By then
every unit is busy, and the drain starts well after the window closes. The
workload run prints the edges of the window in ns of simulation time as the
figures ``full_load_start_ns`` and ``full_load_end_ns``. The testbench fails
the run if either figure is missing, if the end comes before the start, if the
window is shorter than two dump periods, or if a cycle inside it takes no
valid sample.

The sign-off command's power and IR checks read only the activity between
these two figures, so they judge the 1.6% limit at full-load power. The
project's idle power and IR map scripts replay the same window of the same
case, and every full-load figure therefore comes from one steady state. You
use the IR map script for the drop at 1.25 times full-load power against 2%
and for the maps.

Sizing
------

``HISTORY_DEPTH`` (``D``) is a parameter of the top module. It sets the
history width (``16 D`` bits) and the selection network. The history takes
three 256x64 macros for ``D`` from 9 to 12, which keeps the block at 15
macros. ``D`` is set after the first synthesis to bring the synthesized logic
cell count (buffers and ties aside) nearest 33,000.

The first synthesis, at ``D = 12``, gave 56,769 logic cells, and ``D = 9``
gave 54,129 (54,408 once the threshold compare was pipelined, and 54,055 once
the band multiply was split over two stages). ``D`` is therefore 9, the depth that comes nearest 33,000 while
keeping three history macros. The count stays far above the plan for three
reasons:

* The FFT's three complex multipliers of 16 by 16 bits take about 4,500 cells
  each, and its register delays of 32 down to 1 are 2,016 flops.
* The band unit holds 16 band sums of 52 bits, the 256-bit flag mask and a
  48 by 16 product, about 1,200 flops with the logic around them.
* The flow maps for delay. That mapping builds multiplexers and exclusive-ORs
  from small gates and gives 1.3 to 1.5 times the cells of an area mapping,
  which missed the period by about 2 ns in the multipliers.

The planned size is therefore corrected to about 54,000 logic cells, and the
core grows with it (section Floorplan). Nothing was padded or cut to reach a
figure. The unit budgets below keep the plan's figures beside the synthesized
counts at ``D = 9``.

Cell budget
~~~~~~~~~~~

=======================  ==============  ===========  ========================================
Unit                     Planned cells   Synthesized  Main content
=======================  ==============  ===========  ========================================
input and control        1,500           1,359        input registers, run and drain sequencer,
                                                      command parser
filterbank               3,500           5,177        tap-pair selection for 8 products of 8 by
                                                      12 bits, delays
FFT                      11,000          26,785       8 butterflies, 3 complex multipliers,
                                                      register delays of 32 down to 1
reorder and unscramble   1,500           883          addressing, two adders per part
power                    2,000           2,149        two 16-bit squarers
accumulator              1,500           776          48-bit adder, V pass read
ranking                  6,000           6,690        selection network for ``D`` codes,
                                                      threshold compare, float encoder
band                     3,000           7,188        48 by 16 product in carry-save rows, band
                                                      sums, flag mask
telemetry and link       2,500           3,016        builder, command FIFO, crossings
test and clocks          500             32           root gates, reset synchronizers
total                    33,000          54,055
=======================  ==============  ===========  ========================================

The synthesized counts come from ``make synth`` at commit f840df5 (report
``synth.units.txt``). Clock gates count in their own unit.

Budgets
-------

==================================================  =====================================================
Budget                                              Figure
==================================================  =====================================================
band packet at the link after a dump's last sample  about 880 core cycles against 1,200: filterbank 3,
                                                    FFT 255 plus 17, reorder 3, H and V passes 512,
                                                    ranking and band about 20, band packet 46 cycles,
                                                    crossing about 20. The workload run measures 878.
                                                    A drain adds up to 64.
dump interval at the shortest dump                  4 frames, 1,024 core cycles
link load, shortest dump with spectrum              174 words per 1,024 core cycles, 45% of the link
readout buffer                                      174 of 256 words per dump
slowest register path                               6.8 ns after 0.2 ns uncertainty and 5% derate.
                                                    Multipliers take two stages and complex multipliers
                                                    three.
==================================================  =====================================================

Unit interfaces
---------------

The units are joined by streams that carry one datum per pipeline step. A
stream's ``valid`` is high for one core cycle per step, and its data, index and
tag are registered and held with it. Register pipelines pass bubbles along with
the valid bits, at a fixed latency in cycles. The FFT and the reorder hold
frames in memories, so they emit one output for each input step, and a frame
leaves them only while later steps arrive. Output position ``m`` of an FFT
frame leaves with input position ``m - 1`` of the next frame (position 0 with
input position 255). After a reset the FFT's first 255 outputs belong to no
frame and carry tag 0, and the reorder emits only frames that it has written
whole. Each stage's register bank is
clocked through a ``clock_gate`` enabled by the valid bit that loads it, with
``scan_en`` on its test enable. Valid bits, counters and control state are on
the ungated clock.

The 3-bit frame tag travels with every datum of a frame: bit 0 marks a frame
that is accumulated, bit 1 the first frame of an integration and bit 2 the last.
At the output of a unit, the tag is that of the frame the datum comes from.

==================  ==========================================  =====================================================
Stream              Index                                       Producer to consumer
==================  ==========================================  =====================================================
``step``            frame position ``i``                        ``acquisition_control`` to ``filterbank``
``fb``              frame position ``i``                        ``filterbank`` to ``fft``
``fft``             output position ``m``, bin ``bitrev8(m)``   ``fft`` to ``reorder``
``ro``              read order: even ``2k`` is ``X[k]``, odd    ``reorder`` to ``unscramble``
                    ``2k+1`` is ``X[(256-k) mod 256]``
``us``, ``pw``      pol-bin address ``a = 2k + p``              ``unscramble`` to ``power`` to ``accumulator``
``sum``             pol-bin address, H pass then V pass         ``accumulator`` to ``ranking``
``rank``            pol-bin address, in ``sum`` order           ``ranking`` to ``band`` and ``telemetry_builder``
==================  ==========================================  =====================================================

The ``sum`` stream of a dump carries addresses 0, 2, ..., 254 and then 1, 3,
..., 255, one value of the 48-bit sum each, at least two core cycles apart. The
``rank`` stream adds the sum's history code and its flag, in the same order and
spacing. The ``us`` and ``pw`` streams give H of bin ``k`` and then V of bin
``k`` on the next cycle, with at least two cycles between pairs.

``band`` raises ``band_ready`` for one cycle once the last pol-bin of a dump is
summed. It then returns payload word ``w`` of the band packet (packet word ``w
+ 1``) one cycle after ``band_word_index`` is ``w``, and holds its results until
the first pol-bin of the next dump arrives. Indices 44 to 63 read 0. ``telemetry_builder`` raises
``dump_done`` for one cycle when a dump's packets are written or dropped, and
``acquisition_control`` counts dumps in flight from the last-frame tags that it
issues.

Between ``telemetry_builder`` and ``link_bridge`` the readout buffer is written
through port A (``readout_write``, address, data and bit mask). A pulse on
``readout_publish`` makes every word below ``readout_write_pointer`` (9 bits,
modulo 512, binary) visible to the link. ``readout_read_pointer`` is the link's
read pointer in the core domain, and the room left is ``256 -
(reserved_pointer - readout_read_pointer)``. ``link_up`` is high while both
crossings are out of reset.

===========================  ==========================================================
Unit                         Latency with a sample on every cycle (core cycles)
===========================  ==========================================================
filterbank                   3
FFT                          255 steps plus 17, from a frame's last input to its last
                             output
reorder                      3, from the FFT output to the read of a whole frame
accumulator                  4, from a datum to the sum that it triggers
ranking                      9, from the history read to the write-back and rank datum
band                         8, from address 255 to ``band_ready``
telemetry and link           46 to write the band packet, about 20 to cross to
                             ``tlm_data``
===========================  ==========================================================

Scan groups
~~~~~~~~~~~

In the RTL each unit's registers take one of the four group clocks.

===========  ============================================================
Group clock  Units
===========  ============================================================
0            ``acquisition_control``, ``filterbank``, ``fft``
1            ``reorder``, ``unscramble``, ``power``, ``accumulator``
2            ``ranking``
3            ``band``, ``telemetry_builder``, ``command_parser``,
             ``link_bridge`` (its link side through ``clock_mux``)
===========  ============================================================

By unit this gives groups of 4,141, 689, 1,111 and 2,352 flops, far from the
equal chains that the tester needs, so the flow regroups the scan flops by
location after placement. All scan flops are ordered along one serpentine of
15 um columns, up one column and down the next from west to east, and cut
into four parts of equal count. Group 0 takes the westmost part and group 3
the eastmost. The 434 flops of the link branch stay whole in group 3, because
the clock multiplexer takes group 3's clock in the test modes, and they lie at
the east edge. A flop whose region differs from its unit's group moves to its
region's root clock net, and a clock gate whose flops lie in several regions
is copied onto each region's root with the same enable. Each copy is placed
at the middle of its flops, and each gate that shares its enable with copies
takes it through a buffer of its own beside the gate. In func and capture
every root gate passes every edge, so the regrouping changes no function.

===========  =====================  =========================
Group        Flops                  Chains
===========  =====================  =========================
0 to 3       2,140 or 2,141         535 or 536 flops each
===========  =====================  =========================

In run 7, 6,232 of the 8,562 scan flops changed group and 129 clock gates
were copied.

Test
~~~~

The block has full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
chain ``i`` in group ``i / 4``. Chains are stitched by location after
placement, in 15 um columns, up one column and down the next. In a chain
that holds link-domain flops, they stand together between the two halves of
its core flops, with a lockup latch (``sg13g2_dllrq_1``, clocked by the
launching flop's clock) at each change of branch. Every chain therefore
begins and ends on a core flop, and no scan port meets a link-domain flop.
No chain ends on a synchronizer's first stage. The test clock controller's phase counter and the three reset
synchronizers stay out of the chains as plain flops. The flow writes the
chain order and the scan pin order for the chip's DFT (``scan/chains.txt`` and
``scan/pin_order.txt`` in the build folder).

RTL freeze
----------

The RTL is frozen at commit 3e314db. From there on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, written in its
commit message. One such change has been made: commit f840df5 splits the
band unit's byte multiply over two stages, for run 8's setup miss of
0.492 ns on it.

ECO 1: calibration dumps
------------------------

The instrument views its calibration sources (the warm load and the noise
diode) for whole integrations between scene integrations, and switches at
integration boundaries. Every bin's power then moves by about the same
factor. Ranked against a history of scene dumps, a calibration dump of
release 1.0 is flagged wholesale whenever that factor exceeds ``THRESHOLD``.
When it is not flagged, its codes enter the history and move the median that
the next scene dumps are ranked against. Release 1.1 adds the CALIBRATE
setting and the rules of section Ranking. Packet formats and lengths, the
spectrum packet, the rules that clear the history, drains and resets are
unchanged.

Taking the setting
~~~~~~~~~~~~~~~~~~

CALIBRATE belongs to an integration. The acquisition control takes it into
``integration_calibrate`` at the clock edge that issues the first step of the
integration's last frame (frame position 0), so a value written in that same
cycle is not seen. The ranking copies ``integration_calibrate`` at the dump
start. The next integration's last frame begins at least 1,024 steps later,
long after the dump start (Greylock-DBE interface, section Registers), so one
register carries the value across. Sampled at the dump start instead,
CALIBRATE written at the switch to a source would fall on the previous dump.

================================================  =======================  ===========================================
Register                                          Clock in the RTL         Loaded with
================================================  =======================  ===========================================
``u_command_parser`` ``calibrate``                group 3                  bit 1 of a valid ``CONTROL`` write
``u_acquisition_control``                         group 0                  ``calibrate``, at the first step of an
``integration_calibrate``                                                  integration's last frame
``u_ranking`` ``rank_calibrate``                  group 2, behind          ``integration_calibrate``, at the dump
                                                  ``u_threshold_gate``     start
``u_ranking`` ``dump_quiet``                      group 2, behind          ``integration_calibrate`` or the previous
                                                  ``u_threshold_gate``     ``rank_calibrate``, at the dump start
================================================  =======================  ===========================================

All four are reset to 0 by the core reset, asserted asynchronously, and by
nothing else. A link reset, START, STOP and CLEAR_HISTORY leave them as they
are.

Build
~~~~~

Release 1.0's RTL and scripts stay as they are, so make still builds release
1.0's database. The RTL change and the testbench and model changes are
patches in ``eco/``, which make applies to a copy of ``rtl/``, ``tb/`` and
``model/``. The ECO stage then works on release 1.0's final database:

1. Synthesize the patched RTL. Every module that the patch leaves alone keeps
   release 1.0's mapping, because Yosys numbers internal names across the
   whole design and a change in one module would remap the modules read
   after it. The release RTL, mapped in the same session, must give release
   1.0's netlist exactly.
2. Splice into the database the fan-in cone of every compare point whose
   function changes: register inputs, clock gate enables, macro input pins
   and the block's outputs. The history macros' write enables are macro
   pins, not registers. A net whose structure equals a release net reuses
   that net, so only the changed part of a cone is copied.
3. Sweep the cells that no longer drive anything. A macro input that takes
   a new net takes its diode along first.
4. Hang each new register on the nearest leaf of its own clock branch that
   stays within the fanout limit of 8. A register behind a clock gate in the
   RTL takes a leaf below that gate or one of its copies. A register on a
   free-running group clock takes the nearest leaf under any group's root,
   as the scan stage regrouped release 1.0's registers by region.
5. Stitch each new register into the nearest chain of its region's group,
   between two core flops, so that no lockup latch or scan port moves.
6. Place the new cells in the free sites nearest the cells they connect,
   with every cell of release 1.0 locked in place.
7. Prove the placed netlist equivalent to the patched synthesis, before
   routing. The same proof must fail on release 1.0's own netlist.
8. Run the flow's repair passes with release 1.0's cells held in place: func
   setup, hold and electrical, capture, and shift hold at the fast corner.
9. Route incrementally, give each macro pin without a diode one (section
   Macro pin diodes), repair antennas, fill, extract and stream.

The write-back suppression is a register beside the registered flag, so the
history write enable keeps the depth of its cone. That cone missed setup by
0.342 ns after routing in run 9, before the flow's repair pass, and the
macros are clocked early. The flag gating sits after the flag register,
outside the threshold compare, because release 1.0's worst func path
(+0.142 ns, run 19) ends in that compare.

The ECO is signed off as its own level, ``greylock_dbe_eco1``, with the
block's limits unchanged. Its ``[frozen]`` table holds the ports, pins, pin
order, outline, placement and clock tree to release 1.0's final database,
and lists the cells that the splice adds and sweeps and the new clock sinks
with their reason. Its own targets on cells added, removed and moved and on
nets rerouted are set from a trial splice. ``make signoff`` signs off release
1.0, applies ECO 1 and then ECO 2 and signs each off, runs the project's own
checks on both ECO levels' databases, and builds the hand-off views from
them.

ECO 2: the link side at a reset
-------------------------------

ECO 2 sets the behaviour of the east link at a reset, which sections
Telemetry and Resets describe. ``cmd_ready`` and ``tlm_valid`` fall as soon
as either reset is asserted, so no word moves while the core is in reset. A
telemetry packet cut with one word left ends with two abort words in a row.
While the first of them is offered, the framer reads no published word, so
the second is the next word loaded whatever ``tlm_ready`` does and whatever
the core publishes meanwhile. The framer knows the first abort word by the
flags: a word without ``tlm_last`` is offered while they say that the next
word is the packet's last, which happens for no other word.

Each pair of flags is cleared by its own domain's reset. In every cycle
without a take it takes the OR of itself and the other pair, so the pair that
a reset cleared holds the other pair's value again at the first link edge
after that reset ends. That edge comes before ``cmd_ready`` can rise, because
``link_block`` holds it low until both crossings are empty. A reset of the
other domain that comes later, while the abort words still wait, then leaves
one pair that calls for them, and they are offered again after that reset.

======================================================================  ============  ============================================
Register in ``u_link_bridge``                                           Clock         Change
======================================================================  ============  ============================================
``u_command_fifo/cmd_ready``                                            ``link_clk``  also reset by the link side's copy of the
                                                                                      core reset
``u_telemetry_link/tlm_valid``                                          ``link_clk``  the same, and cleared through
                                                                                      ``link_block`` rather than ``link_clear``
``u_telemetry_link/open_since_link_reset``, ``open_since_core_reset``   ``link_clk``  restored from the other domain's flag in a
                                                                                      cycle without a take
``u_telemetry_link/one_left_since_link_reset``                          ``link_clk``  new: the packet's next word is its last,
                                                                                      cleared by the link reset, restored as above
``u_telemetry_link/one_left_since_core_reset``                          ``link_clk``  new: the same, cleared by the core reset
``u_telemetry_link/read_pointer``, ``in_flight``                        ``link_clk``  hold while the first abort word is offered
======================================================================  ============  ============================================

The patches are in ``eco/eco2/``, and make applies them to a copy of ECO 1's
patched sources. The ECO 2 stage takes the steps of the ECO 1 stage (section
ECO 1, Build) on ECO 1's final database, with ECO 1's mapping kept for every
module that ECO 2 leaves alone. The two new registers are on the link clock,
so each hangs on the nearest leaf of the link branch below the link clock
multiplexer and joins a chain of group 3 between two link flops. ECO 2 is
signed off as its own level, ``greylock_dbe_eco2``, with the block's limits
unchanged and a ``[frozen]`` table against ECO 1's final database. Its
checks include a proof on the framer alone (``make eco2-link-abort``). It
shows that every word taken of a packet cut by a reset is an abort word, up
to the one with ``tlm_last``, and that the second abort word directly follows
the first. The proof assumes the interface's minimum reset width,
``link_block`` within three link edges of a reset, and read data other than
the abort word. It counts two resets as overlapping when the second is
asserted before the crossing block of the first has ended, the edge at which
``cmd_ready`` rises again, and it leaves out only packets cut by resets of
both domains that overlap. It does not count words against the header's
length, so only the testbench shows that a cut packet's ``tlm_last`` never
comes where its length ends.
