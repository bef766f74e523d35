Greylock-DBE interface
======================

You control Greylock-DBE entirely through command packets on the link, and it
answers with telemetry packets. The ADC port delivers samples on the core
clock. This page gives what is seen at the ports and in the registers, and the
outcome wherever two requests can meet on one resource. The arithmetic behind
the figures is in the specification (Greylock-DBE specification, section
Datapath arithmetic).

Ports
-----

=============  =========  =====  ============  ==============================================
Port           Direction  Width  Edge          Function
=============  =========  =====  ============  ==============================================
core_clk       in         1      west          core clock, 133 MHz
core_rst_n     in         1      west          core reset, active low, asynchronous assert
adc_valid      in         1      west          sample valid
adc_h          in         8      west          H sample, two's complement
adc_v          in         8      west          V sample, two's complement
link_clk       in         1      east          link clock, 50 MHz, asynchronous to core_clk
link_rst_n     in         1      east          link reset, active low, asynchronous assert
cmd_valid      in         1      east          command word valid
cmd_ready      out        1      east          command word accepted when valid and ready
cmd_last       in         1      east          last word of a command packet
cmd_data       in         32     east          command word
tlm_valid      out        1      east          telemetry word valid
tlm_ready      in         1      east          telemetry word taken when valid and ready
tlm_last       out        1      east          last word of a telemetry packet
tlm_data       out        32     east          telemetry word
test_mode      in         1      south         test mode select, static
scan_en        in         1      south         scan enable, static in each mode
scan_in        in         16     south         scan chain inputs
scan_out       out        16     south         scan chain outputs
=============  =========  =====  ============  ==============================================

Each reset must be held low for at least four ``link_clk`` cycles (80 ns),
so that the request that carries it into the other domain is seen there.

The ADC port is sampled on the rising edge of ``core_clk``. While the block is
stopped, ADC samples are ignored. During a run the ADC must present a sample on
every cycle; see Gaps below. The link ports are sampled and driven on the
rising edge of ``link_clk``. A word moves when valid and ready are both high.
A command word that has not been taken may be withdrawn or changed.
Once ``tlm_valid`` is high it stays high, with the same word, until the word is
taken, except at a reset. ``test_mode`` and ``scan_en`` are held low in
functional operation.

Command packets
---------------

A command packet is one header word followed by its data words. Its last word
has ``cmd_last`` high. The header carries the opcode in bits 31:24 and an
argument in bits 23:0. Unused bits are ignored.

======  ===================  ==============================  ==========================================
Opcode  Command              Argument                        Data words
======  ===================  ==============================  ==========================================
0x01    WRITE_REGISTER       bits 7:0, register address      1: the value
0x02    WRITE_COEFFICIENTS   bits 1:0, tap ``t``             256: word ``i`` bits 11:0 are ``c_t[i]``
0x03    WRITE_WEIGHTS        none                            256: word ``a`` bits 15:0 are ``w[a]``
0x04    START                none                            0
0x05    STOP                 none                            0
0x06    CLEAR_HISTORY        none                            0
0x07    REQUEST_SPECTRUM     none                            0
0x08    REQUEST_STATUS       none                            0
======  ===================  ==============================  ==========================================

A packet with another opcode, with the wrong number of words, or writing a
register that does not exist or a value out of range, has no effect and is
counted in ``bad_commands``. Table words are written as they arrive, so a
table packet of the wrong length leaves the words that came written (at most
256) and is counted as bad. A malformed packet counts as bad, and not as
refused, even while the block is running. Register values are checked over the
whole data word.

Registers
---------

=======  ====================  =====  =======  ==================================================
Address  Name                  Bits   Reset    Meaning
=======  ====================  =====  =======  ==================================================
0x00     INTEGRATION_FRAMES    13:0   4        frames per integration, 4 to 8,192
0x01     THRESHOLD             11:0   48       flag multiple of the median, 4 fraction bits (3.0)
0x02     CONTROL               1:0    0        bit 0 sends a spectrum packet at every dump, bit 1
                                               (CALIBRATE) marks a calibration integration, the
                                               value must be 0 to 3
=======  ====================  =====  =======  ==================================================

``INTEGRATION_FRAMES`` can be written only while stopped. A write that changes
its value clears the history. ``THRESHOLD`` and ``CONTROL`` can be written at
any time. The coefficient and weight tables are undefined after power-up.
They keep their contents through either reset.

A dump takes each setting at its own instant, in this order:

=============  ==============================================================================
Setting        Value that a dump uses
=============  ==============================================================================
CONTROL bit 1  the value held in the core cycle after the rising edge that samples the first
               ADC sample of the integration's last frame
THRESHOLD      the value held in the ranking's dump start, the cycle in which the dump's
               first sum (pol-bin 0) reaches the ranking, 288 core cycles after the dump's
               last ADC sample with a sample on every cycle
CONTROL bit 0  the value held in the cycle in which the telemetry builder receives the dump's
               first ranked pol-bin (pol-bin 0), 10 or 11 core cycles after the ranking's
               dump start
=============  ==============================================================================

A write that changes a register at the clock edge ending that cycle is not
seen by the dump. The ranking reads pol-bin 0 from the history 1 or 2 cycles
after the dump start, as the history's read and write cycles fall, and
passes it on 9 cycles after the read. Release 1.0's description, in which
each dump used the values held when its ranking started, was corrected to
these instants in release 1.1.

START arms the block, clears the history and the dump number, and a run starts
at the next valid ADC sample. STOP drains the pipeline and completes when the
drain ends. CLEAR_HISTORY clears the history. REQUEST_SPECTRUM asks for one
spectrum packet with the next dump that takes CONTROL bit 0 after the command.
REQUEST_STATUS writes one status packet.

Telemetry packets
-----------------

Every telemetry packet starts with a header word and ends with ``tlm_last``.

=======  ========  =======================================================================
Bits     Field     Meaning
=======  ========  =======================================================================
31:28    type      1 band, 2 spectrum, 3 status, 15 abort
27:20    length    number of words after the header (44, 128, 8 or 0)
19:8     dump      dump number since START, modulo 4,096 (0 in status and abort)
7:0      sequence  packet number, modulo 256, counted over sent and dropped packets
=======  ========  =======================================================================

The first dump after START has dump number 0. The sequence number counts from 0
after a core reset and takes the next value for every packet that is built,
whether it is sent or dropped. An abort word takes no sequence number (its
field is 0). A packet cut by a reset ends with an abort word, and its
``tlm_last`` never comes where the header's length ends (section Resets), so
drop every packet whose ``tlm_last`` comes before or after that place.

Band packet
~~~~~~~~~~~

======  ===========================================================================
Words   Content
======  ===========================================================================
1-32    band sums, 64 bits each, low word first: H bands 0 to 7, then V bands 0 to 7
33-36   clean-bin counts, one byte each, byte 0 first: H 0-3, H 4-7, V 0-3, V 4-7
37-44   flag mask: word ``37 + i`` bit ``j`` is the flag of pol-bin ``a = 32 i + j``
======  ===========================================================================

Spectrum packet
~~~~~~~~~~~~~~~

Word ``1 + k`` holds the history codes of bin ``k``: V in bits 31:16 and H in
bits 15:0, for ``k = 0..127``. The spectrum packet of a dump follows its band
packet.

Status packet
~~~~~~~~~~~~~

====  ==========================================================================================
Word  Content
====  ==========================================================================================
1     bit 0 running, bit 1 draining, bit 2 history full, bits 11:8 fill count (0 to ``D``,
      held at ``D`` while the history is full), bits 23:16 ``D``
2     INTEGRATION_FRAMES
3     THRESHOLD
4     CONTROL, bit 0 spectrum at every dump and bit 1 CALIBRATE, as last written
5     dumps ranked since the core reset
6     bits 15:0 ``dropped_packets``, bits 31:16 ``partial_integrations``
7     ``discarded_samples``
8     bits 15:0 ``refused_commands``, bits 31:16 ``bad_commands``
====  ==========================================================================================

Bits that the table does not list read 0. Counters saturate, and a core reset
clears them. "Running" is high from START until a STOP completes.

Latency and rate
----------------

With a sample on every core cycle, the band packet's header reaches
``tlm_data`` within 1,200 core cycles of the dump's last input sample, when
``tlm_ready`` is high and no earlier packet is waiting. Dumps of 4 frames come
every 1,024 core cycles, and their band and spectrum packets use 45% of the
link.

When no earlier command waits, a command acts at the fifth rising edge of
``core_clk`` after the ``link_clk`` edge that takes its last word, which is 4
to 5 core cycles (30 to 37.5 ns) later as the phase of the two clocks falls.
From that edge a written register holds its new value, and STOP is taken in
the cycle that the edge begins. START shows as running one cycle later. A core
edge within a flop's setup time after the link edge does not count.

Calibration sequence
--------------------

The instrument views its calibration sources (the warm load and the noise
diode) for whole integrations between scene integrations. You switch to a
source at an integration boundary and write ``CONTROL`` with bit 1 set there,
keeping bit 0 as you want it. When you return to the scene, at a later
boundary, you write it with bit 1 clear. Each write must act (section Latency
and rate) before the last frame of its integration begins,
``(INTEGRATION_FRAMES - 1) * 256`` core cycles after the boundary (768 at 4
frames), because that is when the integration takes CALIBRATE. Several
calibration integrations in a row each give a calibration dump.

The band packet of a calibration dump has a zero flag mask, and its band sums
and clean-bin counts take every bin with a nonzero weight. Its spectrum
packet, when one is sent, carries the codes of the dump's own sums as for any
dump. The dump after the last calibration dump, the first of the scene, is
flagged as usual once the history is full. Neither a calibration dump nor the
dump after it is written into the history, so the fill count in status word 1
does not move across them, and the scene dumps that follow are ranked against
scene dumps alone (Greylock-DBE specification, section Ranking).

You need no CLEAR_HISTORY for a calibration. Release 1.0 had no calibration
setting and needed a CLEAR_HISTORY after every change of calibration state,
followed by a fill of ``D`` dumps without flags.

Where requests meet
-------------------

=======================================================  ===================================================================
Case                                                     Outcome
=======================================================  ===================================================================
table or INTEGRATION_FRAMES write while running          refused whole, counted in ``refused_commands``
table write during a drain after an ADC gap              refused, since the block is still running
table write right after STOP                             held in the command FIFO until the drain ends, then executed
any command after STOP                                   held until the drain ends
START while running                                      refused, counted
STOP while stopped                                       no effect
STOP during a dump                                       the dump completes and its packets are sent
CLEAR_HISTORY during a dump                              applied after that dump's ranking
THRESHOLD or CONTROL write after a dump took it          used from the next dump
CONTROL write between THRESHOLD and bit 0 instants       bit 0 applies to that dump, while a THRESHOLD written just before
                                                         it applies from the next dump
CONTROL write of 4 or more                               bad, counted in ``bad_commands``, and neither bit changes
CALIBRATE write at an integration boundary               applies to the integration that starts there, and the dump of the
                                                         integration that ended keeps the value it took
CALIBRATE write inside an integration's last frame       applies from the next integration
CALIBRATE write between a dump's H and V passes          both passes use the value that the dump took, and the write applies
                                                         from the next integration whose last frame begins after it
CALIBRATE set during the history fill                    the calibration dump and the dump after it leave the fill count, so
                                                         the history is full two dumps later, and flags stay off until then
CLEAR_HISTORY during or after a calibration dump         the history is cleared as usual, a clear during either of the two
                                                         dumps still sets the fill count to 0 at its end, and the fill
                                                         starts with the first dump that is neither
STOP and START after a calibration dump                  CALIBRATE is kept, and the first dump of the new run writes nothing
                                                         back and leaves the fill count, which costs one dump of fill
drain after a calibration dump                           the first dump after the drain writes nothing back and leaves the
                                                         fill count
drain that cuts an integration's last frame              no dump follows, and the next integration takes CALIBRATE again
REQUEST_SPECTRUM twice before a dump                     one spectrum packet
REQUEST_SPECTRUM when the spectrum packet does not fit   the packet is dropped and counted, and the request is used up
REQUEST_STATUS while a dump's packets are being built    the status packet follows that dump's packets
REQUEST_STATUS while seven wait                          no status packet of its own
band packet does not fit                                 dropped and counted; its spectrum packet is dropped too
status packet does not fit                               dropped and counted
ADC sample during a drain                                discarded, counted in ``discarded_samples``
ADC sample while stopped                                 ignored, not counted
``adc_valid`` low for 1 to 63 cycles in a run            the pipeline waits; results are those of a continuous input
``adc_valid`` low for 64 cycles in a run                 drain; the integration in progress is dropped and counted
=======================================================  ===================================================================

Resets
~~~~~~

=======================================================  ===================================================================
Case                                                     Outcome
=======================================================  ===================================================================
``core_rst_n`` alone, at any time                        core stopped, registers and counters at reset values, tables kept;
                                                         command in progress discarded; unsent packets lost; sequence
                                                         numbers restart at 0
``link_rst_n`` alone, during a run                       acquisition continues; command in progress discarded; unsent
                                                         packets lost and not counted (they show as missing sequence
                                                         numbers); packets built while the crossing is in reset are
                                                         dropped and counted; later dumps are sent once the link is back
command packet open when ``core_rst_n`` comes            the words that follow, through ``cmd_last``, are discarded
command packet open when ``link_rst_n`` comes            the link side restarts with no packet open, so you must start a
                                                         new packet after a link reset
telemetry packet partly sent when either reset comes     the abort word (0xF0000000) with ``tlm_last`` ends it, never where
                                                         the header's length ends: in the place of the next word, or, when
                                                         only the last word is left, directly after an abort word without
                                                         ``tlm_last`` in that word's place
``core_rst_n`` alone, around a calibration dump          CALIBRATE is 0 and the rule for the dump after a calibration dump
                                                         is cleared, so the first dump after START writes back as usual
``link_rst_n`` alone, around a calibration dump          CALIBRATE and the rule for the dump after a calibration dump are
                                                         kept, and the dumps are ranked as set while their packets are
                                                         dropped
from the assertion of either reset                       ``cmd_ready`` and ``tlm_valid`` are low, and no word moves
first cycle after a reset ends                           ``cmd_ready`` and ``tlm_valid`` are low; a word offered there is
                                                         not taken
after both resets end                                    ``cmd_ready`` rises once both crossings are empty; the first
                                                         packet taken is executed normally
=======================================================  ===================================================================

Words and commands discarded at a reset are not counted. When both domains
are reset together, the block starts as from power-up and a telemetry packet
partly sent ends without an abort word. Resets that overlap in time count as
both together. A reset asserted after the other has ended and ``cmd_ready``
has risen again does not overlap it, so a packet that is still partly sent
then ends with its abort words, even when those called for by the earlier
reset have not been taken yet.

Gaps
~~~~

A gap shorter than 64 cycles changes no result. A longer gap ends the run as
described in the specification (section Gaps and drain). The next valid sample
starts a new run, with three fill frames, and the history is kept.
