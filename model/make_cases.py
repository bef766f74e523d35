#!/usr/bin/env python3
# Greylock-DBE bench cases

import argparse
import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import greylock_model as gm  # noqa: E402

# Script operations, one 64-bit word each: op 63:56, a 55:32, b 31:0
OP_END = 0x00
OP_CONFIG = 0x01
OP_WATCHDOG = 0x02
OP_TEXT = 0x03
OP_DRIVE = 0x10
OP_IDLE = 0x11
OP_POST = 0x12
OP_POST_PARTIAL = 0x13
OP_SETTLE = 0x14
OP_TLM_READY = 0x15
OP_LATENCY_LIMIT = 0x16
OP_DUMP_COUNTER = 0x17
OP_DROP_SLACK = 0x18
OP_RELEASE_POST = 0x19
OP_TRIGGER = 0x1A
OP_CORE_RESET = 0x1B
OP_LINK_RESET = 0x1C
OP_FULL_LOAD = 0x1D
OP_POST_REPEAT = 0x1E
OP_STATUS_FORM = 0x1F
OP_FORM_CHECK = 0x20

READY_LOW = 0
READY_HIGH = 1
READY_PATTERN = 2

FULL_LOAD_START = 0
FULL_LOAD_END = 1

# Memory sizes of the bench
SCRIPT_WORDS = 8192
SAMPLE_WORDS = 1 << 17
COMMAND_WORDS = 1 << 14
PACKET_WORDS = 1 << 15

CONFIG_FIGURES = 1
END_DROPS_ALLOWED = 1

MARKER = 1 << 17
VALID = 1 << 16
RECORD = 0xEC

# Readout buffer and status packet, in words, and the counter limit
READOUT_WORDS = 256
STATUS_WORDS = 9
COUNTER_LIMIT = 65535

LATENCY = 1200
TABLE_SETTLE = 3700
STOP_IDLE = 1800

# The full-load window covers integrations 2 and 3 of the workload, the same
# steady state that the IR and idle power scripts replay
FULL_LOAD_OFFSET = 2816
FULL_LOAD_CYCLES = 2048


# Stimulus sources

def prototype_table(window="blackman"):
    """Windowed sinc prototype of 1,024 taps, quantized to 12 bits."""
    n = np.arange(4 * gm.FRAME)
    centre = (len(n) - 1) / 2.0
    ideal = np.sinc((n - centre) / gm.FRAME)
    if window == "blackman":
        shape = np.blackman(len(n))
    else:
        shape = np.hanning(len(n))
    taps = ideal * shape
    taps = np.round(taps / np.abs(taps).max() * 2047).astype(np.int64)

    # Tap t multiplies x[n - 256 t], so the newest sample meets the end
    return np.array([taps[(3 - t) * gm.FRAME:(4 - t) * gm.FRAME]
                     for t in range(4)])


def weight_table():
    """Unity weights, a rising top band, and notches at DC and three bins."""
    k = np.arange(gm.POL_BINS) // 2
    weights = np.where(k >= 112, 4096 + (k - 111) * 40, 4096)
    for address in (0, 1, 11, 140, 203):
        weights[address] = 0
    return weights.astype(np.int64)


class Source:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)

    def noise(self, count, sigma=30.0):
        return np.round(self.rng.normal(0.0, sigma, count))

    def tones(self, count, start, bins, amplitude):
        n = np.arange(start, start + count)
        total = np.zeros(count)
        for k in bins:
            phase = self.rng.uniform(0, 2 * np.pi)
            total += amplitude * np.cos(2 * np.pi * k * n / gm.FRAME + phase)
        return total


def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


# Case builder

class Case:
    def __init__(self, name, title, depth, seed, figures=False):
        self.name = name
        self.block = gm.Block(depth)
        self.source = Source(seed)
        self.script = []
        self.comments = {}
        self.samples = []
        self.commands = []
        self.latency = None
        self.scheduled = []
        self.op(OP_CONFIG, depth, CONFIG_FIGURES if figures else 0)
        self.watchdog_index = len(self.script)
        self.op(OP_WATCHDOG)
        self.text(title)

    # Script words

    def op(self, code, a=0, b=0):
        self.script.append((code << 56) | ((a & 0xFFFFFF) << 32)
                           | (b & 0xFFFFFFFF))

    def text(self, message):
        message = "%s: %s" % (self.name, message)
        self.comments[len(self.script)] = message
        raw = message.encode("ascii")
        self.op(OP_TEXT, len(raw))
        for i in range(0, len(raw), 8):
            chunk = raw[i:i + 8].ljust(8, b"\0")
            self.script.append(int.from_bytes(chunk, "big"))

    @property
    def now(self):
        return self.block.now

    # Time

    def tick(self, valid=False, h=0, v=0):
        for entry in list(self.scheduled):
            if entry[0] == self.block.now:
                entry[1]()
                self.scheduled.remove(entry)
        return self.block.tick(valid, h, v)

    def idle(self, cycles):
        self.op(OP_IDLE, 0, cycles)
        for _ in range(cycles):
            self.tick()

    def settle(self, cycles):
        self.op(OP_SETTLE, 0, cycles)
        for _ in range(cycles):
            self.tick()
        if self.block.commands:
            raise gm.TimingError("%s: commands still queued after settle at "
                                 "cycle %d" % (self.name, self.now))

    def drive(self, h, v, valid=None, latency=LATENCY):
        h = quantize(h)
        v = quantize(v)
        if valid is None:
            valid = np.ones(len(h), dtype=bool)
        entries = []
        sample = 0
        for is_valid in valid:
            if is_valid:
                entries.append((True, int(h[sample]), int(v[sample])))
                sample += 1
            else:
                entries.append((False, 0, 0))
        if sample != len(h):
            raise ValueError("valid pattern does not match the samples")

        # Run the model, noting the entries that close an integration
        markers = []
        for index, (is_valid, hs, vs) in enumerate(entries):
            if self.tick(is_valid, hs, vs):
                markers.append(index)

        # Allow each dump the idle cycles that follow its last sample
        limits = {}
        for index in markers:
            if latency == 0:
                limits[index] = 0
                continue
            window_end = index + latency
            idle = 0
            position = index + 1
            while position < min(window_end, len(entries)):
                if not entries[position][0]:
                    idle += 1
                    window_end += 1
                position += 1
            limits[index] = latency + idle

        # Emit the entries in chunks, changing the limit before a marker
        chunk_start = 0
        for index in markers + [len(entries)]:
            if index < len(entries) and limits[index] != self.latency:
                if index > chunk_start:
                    self.op(OP_DRIVE, 0, index - chunk_start)
                    chunk_start = index
                self.op(OP_LATENCY_LIMIT, 0, limits[index])
                self.latency = limits[index]
        if len(entries) > chunk_start:
            self.op(OP_DRIVE, 0, len(entries) - chunk_start)
        marker_set = set(markers)
        for index, (is_valid, hs, vs) in enumerate(entries):
            word = ((hs & 0xFF) << 8) | (vs & 0xFF)
            if is_valid:
                word |= VALID
            if index in marker_set:
                word |= MARKER
            self.samples.append(word)
        return markers

    # Commands

    def _store(self, words, last=True):
        offset = len(self.commands)
        for i, word in enumerate(words):
            flag = 1 << 32 if (last and i == len(words) - 1) else 0
            self.commands.append(flag | (word & 0xFFFFFFFF))
        return offset

    def post(self, words):
        offset = self._store(words)
        self.op(OP_POST, len(words), offset)
        self.block.post(list(words))

    def command(self, opcode, argument=0, data=()):
        self.post([(opcode << 24) | argument] + list(data))

    def write_register(self, address, value):
        self.command(gm.OP_WRITE_REGISTER, address, [value])

    def status(self):
        self.command(gm.OP_REQUEST_STATUS)

    def post_repeat(self, words, count, gap=0, less_earlier_drops=False):
        """Post one packet count times, with gap idle link cycles after each.

        With less_earlier_drops the bench posts it fewer times, by the drops
        counted before the form checks began, which the model cannot predict.
        The model does not see these packets, so their status packets are
        checked by form. Returns the most core cycles that the link needs.
        """
        offset = self._store(words)
        self.op(OP_POST_REPEAT, (int(less_earlier_drops) << 23) | count,
                (gap << 16) | offset)
        return count * (len(words) + gap) * gm.LINK_WORD_CYCLES

    def status_form(self):
        """Check later status packets by form, from the next sequence."""
        self.op(OP_STATUS_FORM, 0, self.block.sequence)

    def form_check(self, arrivals, dropped):
        """Mark the next request as a check.

        The bench counts the status packets that arrived since the last check
        against arrivals, and the drops that it computes for the check's own
        packet, all that the block has counted, against dropped.
        """
        self.op(OP_FORM_CHECK, arrivals, dropped)

    def post_partial(self, words, count):
        """Send the first words of a packet and leave it open."""
        offset = self._store(words, last=False)
        self.op(OP_POST_PARTIAL, count, offset)

    def tables(self, coefficients, weights):
        for tap in range(4):
            self.command(gm.OP_WRITE_COEFFICIENTS, tap,
                         [int(c) & 0xFFF for c in coefficients[tap]])
        self.command(gm.OP_WRITE_WEIGHTS, 0, [int(w) for w in weights])

    def start(self):
        self.command(gm.OP_START)
        self.op(OP_DUMP_COUNTER, 0, 0)
        self.settle(120)

    def stop(self, idle=STOP_IDLE):
        self.command(gm.OP_STOP)
        self.idle(idle)

    def tlm_ready(self, mode):
        self.op(OP_TLM_READY, mode)

    def drop_slack(self, packets):
        self.op(OP_DROP_SLACK, 0, packets)

    def full_load(self, edge):
        """Mark a window edge at the next sample that the block takes."""
        self.op(OP_FULL_LOAD, edge)

    # Resets

    def _trigger(self, sent_words, mid_packet, timeout):
        self.op(OP_TRIGGER, sent_words,
                (int(mid_packet) << 31) | (timeout & 0x7FFFFFFF))

    def core_reset(self, at, hold, sent_words=0, mid_packet=False,
                   timeout=0, remaining_words=0, release_post=None):
        """Arm a core reset that the bench fires on its trigger.

        The model takes it at cycle `at`, the nominal firing time, and the
        remaining words of the open command packet keep the link busy.
        """
        if release_post is not None:
            offset = self._store(release_post)
            self.op(OP_RELEASE_POST, len(release_post), offset)
        self._trigger(sent_words, mid_packet, timeout)
        self.op(OP_CORE_RESET, 0, hold)

        def fire():
            self.block.core_reset()
            self.block.link_busy(remaining_words)

        def release():
            if release_post is not None:
                self.block.post(list(release_post))

        self.scheduled.append((at, fire))
        self.scheduled.append((at + hold + 4, release))

    def link_reset(self, at, hold_link_cycles, mid_packet=False, timeout=0,
                   release_post=None, test_mode=False):
        if release_post is not None:
            offset = self._store(release_post)
            self.op(OP_RELEASE_POST, len(release_post), offset)
        self._trigger(0, mid_packet, timeout)
        self.op(OP_LINK_RESET, 0,
                (int(test_mode) << 31) | hold_link_cycles)
        release_at = at + int(hold_link_cycles * gm.LINK_WORD_CYCLES) + 12

        def fire():
            self.block.link_reset()

        def release():
            if release_post is not None:
                self.block.post(list(release_post))

        self.scheduled.append((at, fire))
        self.scheduled.append((release_at, release))

    # Whole runs

    def prologue(self, frames=4, threshold=48, control=0,
                 coefficients=None, weights=None):
        self.text("tables and registers")
        self.tables(prototype_table() if coefficients is None else coefficients,
                    weight_table() if weights is None else weights)
        self.settle(TABLE_SETTLE)
        if frames != 4:
            self.write_register(gm.REG_INTEGRATION_FRAMES, frames)
        if threshold != 48:
            self.write_register(gm.REG_THRESHOLD, threshold)
        if control:
            self.write_register(gm.REG_CONTROL, control)
        self.status()
        self.settle(300)

    def epilogue(self, drops_allowed=False):
        self.text("final status")
        self.status()
        self.settle(400)
        self.finish(drops_allowed)

    def finish(self, drops_allowed=False, quiet=2500):
        self.op(OP_END, END_DROPS_ALLOWED if drops_allowed else 0, quiet)
        for _ in range(quiet):
            self.tick()
        if not self.block.quiet:
            raise gm.TimingError("%s: block not quiet at the end" % self.name)
        last = self.block.packets[-1]["words"][0]
        if last >> 28 != gm.TYPE_STATUS:
            raise gm.TimingError("%s: the last packet is not a status"
                                 % self.name)
        counts = {}
        for packet in self.block.packets:
            counts[packet["epoch"]] = counts.get(packet["epoch"], 0) + 1
        if max(counts.values()) > 256:
            raise gm.TimingError("%s: sequence numbers wrap" % self.name)
        watchdog = int(self.now * 1.3) + 30000
        self.script[self.watchdog_index] = ((OP_WATCHDOG << 56) | watchdog)

    # Dump timing helpers

    def noise(self, count, sigma=30.0):
        return self.source.noise(count, sigma), self.source.noise(count, sigma)

    # Files

    def write(self, directory, command_line):
        packet_words = sum(len(p["words"]) + 1 for p in self.block.packets) + 1
        for size, limit, what in ((len(self.script), SCRIPT_WORDS, "script"),
                                  (len(self.samples), SAMPLE_WORDS, "samples"),
                                  (len(self.commands), COMMAND_WORDS,
                                   "commands"),
                                  (packet_words, PACKET_WORDS, "packets")):
            if size > limit:
                raise ValueError("%s: %d %s words, the bench holds %d"
                                 % (self.name, size, what, limit))
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        banner = "// Generated by %s\n" % command_line

        with open(os.path.join(path, "script.hex"), "w") as out:
            out.write(banner)
            for index, word in enumerate(self.script):
                if index in self.comments:
                    out.write("// %s\n" % self.comments[index])
                out.write("%016x\n" % word)

        with open(os.path.join(path, "samples.hex"), "w") as out:
            out.write(banner)
            for word in self.samples:
                out.write("%05x\n" % word)

        with open(os.path.join(path, "commands.hex"), "w") as out:
            out.write(banner)
            for word in self.commands:
                out.write("%09x\n" % word)

        with open(os.path.join(path, "packets.hex"), "w") as out:
            out.write(banner)
            for packet in self.block.packets:
                words = packet["words"]
                out.write("// epoch %d sequence %d %s\n"
                          % (packet["epoch"], packet["sequence"],
                             packet["note"]))
                out.write("%08x\n" % ((RECORD << 24)
                                      | (packet["epoch"] << 16)))
                for word in words:
                    out.write("%08x\n" % word)
            out.write("// end of packets\n")
            out.write("%08x\n" % 0)


# Sample streams

class Stream:
    """Samples of one run, taken in segments so that tones stay continuous."""

    def __init__(self, h, v):
        self.h = quantize(h)
        self.v = quantize(v)
        self.position = 0

    def take(self, count):
        start = self.position
        self.position += count
        if self.position > len(self.h):
            raise ValueError("stream too short")
        return self.h[start:self.position], self.v[start:self.position]


def dump_end(dump, frames=4):
    """Number of run samples up to and including the last of a dump."""
    return gm.FRAME * (gm.FILL_FRAMES + frames * (dump + 1))


def window(dump, frames=4):
    """Sample range of a dump's integration within its run."""
    end = dump_end(dump, frames)
    return end - gm.FRAME * frames, end


def tone_into(values, source, start, stop, bins, amplitude):
    values[start:stop] += source.tones(stop - start, start, bins, amplitude)


# Runs

def case_workload(depth):
    case = Case("workload", "noise on both polarizations, 4-frame dumps, "
                "spectrum every dump", depth, seed=1, figures=True)
    case.prologue(control=1)
    total = dump_end(7) + 1000
    stream = Stream(*case.noise(total))
    if FULL_LOAD_OFFSET + FULL_LOAD_CYCLES > dump_end(7):
        raise ValueError("the full-load window reaches the last dump")
    case.start()
    case.text("eight dumps of continuous noise")
    case.drive(*stream.take(FULL_LOAD_OFFSET))

    # Mark the full-load window inside the continuous drive, so that every
    # cycle between the marks takes a sample
    case.full_load(FULL_LOAD_START)
    case.drive(*stream.take(FULL_LOAD_CYCLES))
    case.full_load(FULL_LOAD_END)
    case.drive(*stream.take(total - stream.position))
    case.stop()
    case.epilogue()
    return case


def case_tones(depth):
    case = Case("tones", "a tone in every bin position over eight dumps",
                depth, seed=2)
    case.prologue(control=1)
    total = dump_end(7) + 1000
    h, v = case.noise(total, sigma=1.5)
    for dump in range(8):
        start, stop = window(dump)
        if dump == 0:
            start = 0
        if dump == 7:
            stop = total
        h_bins = [dump + 8 * i for i in range(16)]
        v_bins = [(dump + 4) % 8 + 8 * i for i in range(16)]
        tone_into(h, case.source, start, stop, h_bins, 7.0)
        tone_into(v, case.source, start, stop, v_bins, 7.0)
    case.start()
    case.text("sixteen tones a polarization in each dump")
    case.drive(h, v)
    case.stop()
    case.epilogue()
    return case


def rfi_background(case, total):
    h, v = case.noise(total)
    tone_into(h, case.source, 0, total, [70], 20.0)
    return h, v


def gap_pattern(case, style):
    """Gaps in one integration, as (samples before the gap, gap length)."""
    rng = case.source.rng
    if style == 0:
        h_pass = [(297, 1), (332, 3), (393, 1), (442, 5), (493, 2)]
        v_pass = [(558, 1), (609, 7), (648, 4), (699, 1), (748, 6)]
        return h_pass + v_pass
    if style == 1:
        return [(0, 1), (255, 2), (256, 1), (300, 63), (600, 33), (767, 3)]
    if style == 2:
        positions = sorted(rng.choice(np.arange(1, 1023), 30, replace=False))
        return [(int(p), int(rng.integers(1, 10))) for p in positions]
    if style == 3:
        positions = sorted(rng.choice(np.arange(1, 1023), 30, replace=False))
        return [(int(p), int(2 * rng.integers(0, 5) + 1)) for p in positions]
    return [(0, 1), (256, 2), (512, 3), (768, 4), (400, 62), (700, 63)]


def case_gaps(depth):
    case = Case("gaps", "short gaps in adc_valid while flagging is active",
                depth, seed=3)
    case.prologue(control=1)
    last_dump = 17
    total = dump_end(last_dump) + 1000
    h, v = rfi_background(case, total)
    for dump in (12, 14, 16):
        tone_into(h, case.source, *window(dump), [40], 50.0)
    for dump in (13, 15):
        tone_into(v, case.source, *window(dump), [100], 60.0)
    stream = Stream(h, v)

    case.start()
    case.text("thirteen dumps to fill the history")
    case.drive(*stream.take(dump_end(12)))
    for style, dump in enumerate(range(13, 18)):
        case.text("dump %d with gaps during the ranking of dump %d"
                  % (dump, dump - 1))
        gaps = dict(gap_pattern(case, style))
        valid = []
        for position in range(gm.FRAME * 4):
            valid += [False] * gaps.get(position, 0)
            valid.append(True)
        case.drive(*stream.take(gm.FRAME * 4), valid=np.array(valid))
    case.text("continuous input to the stop")
    case.drive(*stream.take(1000))
    case.stop()
    case.epilogue()
    return case


def case_drain(depth):
    case = Case("drain", "drain after a long gap and after a stop", depth,
                seed=4)
    case.prologue(control=1)

    case.start()
    case.text("two dumps, then adc_valid held low")
    case.drive(*case.noise(dump_end(0)))
    case.drive(*case.noise(dump_end(1) - dump_end(0)),
               latency=LATENCY + gm.GAP_CYCLES)
    case.idle(200)
    case.text("samples during the drain are discarded")
    case.drive(*case.noise(100))
    case.idle(1200)
    case.status()
    case.settle(300)

    case.text("a new run after the drain, stopped after a dump")
    case.drive(*case.noise(dump_end(0)))
    case.drive(*case.noise(dump_end(1) - dump_end(0)),
               latency=LATENCY + gm.GAP_CYCLES)
    case.command(gm.OP_STOP)
    case.idle(300)
    case.drive(*case.noise(50))
    case.idle(1200)
    case.text("samples while stopped are ignored")
    case.drive(*case.noise(200))
    case.status()
    case.settle(300)

    case.text("a run stopped in mid-integration")
    case.start()
    case.drive(*case.noise(dump_end(0) + 300))
    case.stop()

    case.text("status while a gap drains the pipeline")
    case.start()
    case.drive(*case.noise(dump_end(1) + 30))
    case.idle(gm.GAP_CYCLES + 10)
    case.status()
    case.idle(1500)
    case.stop(idle=300)

    case.text("stop while a gap drains the pipeline")
    case.start()
    case.drive(*case.noise(dump_end(0) + 30))
    case.idle(gm.GAP_CYCLES + 20)
    case.stop()
    case.epilogue()
    return case


def case_resets(depth):
    case = Case("resets", "core reset and link reset, each alone, in "
                "mid-traffic", depth, seed=5)
    case.prologue(control=1)
    case.start()
    case.text("two dumps, then a table packet refused while running")
    case.drive(*case.noise(dump_end(1) + 700))

    # Give the refused packet's data words opcodes that must never run
    table = prototype_table()
    words = [(gm.OP_WRITE_COEFFICIENTS << 24) | 1]
    words += [(gm.OP_REQUEST_STATUS << 24) | (int(c) & 0xFFF)
              for c in table[1]]
    case.post(words)
    case.text("core reset after 100 words of the packet, in mid-telemetry")
    case.core_reset(at=case.now + 270, hold=40, sent_words=100,
                    mid_packet=True, timeout=400, remaining_words=157,
                    release_post=[gm.OP_REQUEST_STATUS << 24])
    case.drive(*case.noise(800))
    case.idle(1500)

    case.text("new run after the core reset")
    case.write_register(gm.REG_CONTROL, 1)
    case.settle(200)
    case.start()
    case.drive(*case.noise(dump_end(1) + 700))
    case.text("telemetry held back, then a link reset in mid-packet")
    case.tlm_ready(READY_LOW)
    case.drive(*case.noise(1024 + 250), latency=0)
    threshold_header = (gm.OP_WRITE_REGISTER << 24) | gm.REG_THRESHOLD
    case.post_partial([threshold_header, 0], 1)
    case.drive(*case.noise(50), latency=0)
    case.tlm_ready(READY_HIGH)
    case.drop_slack(4)
    case.link_reset(at=case.now + 14, hold_link_cycles=20, mid_packet=True,
                    timeout=200, release_post=[threshold_header, 40])
    case.drive(*case.noise(dump_end(4) - dump_end(2) + 1000))
    case.stop()
    case.epilogue(drops_allowed=True)
    return case


def case_restart(depth):
    case = Case("restart", "stop with a strong tone, then restart", depth,
                seed=6)
    case.prologue(control=1)
    total = dump_end(1) + 500
    h, v = case.noise(total, sigma=4.0)
    tone_into(h, case.source, 0, total, [30], 110.0)
    tone_into(v, case.source, 0, total, [77], 110.0)
    case.start()
    case.text("strong tones on both polarizations")
    case.drive(h, v)
    case.stop()
    case.text("restart on noise")
    case.start()
    case.drive(*case.noise(dump_end(1) + 1000))
    case.stop()
    case.epilogue()
    return case


def case_backpressure(depth):
    case = Case("backpressure", "tlm_ready low for ten dumps, then "
                "dropped_packets to its limit", depth, seed=7)
    case.prologue(control=1)
    case.start()
    case.drive(*case.noise(dump_end(0) + 1400))
    case.text("tlm_ready low for ten dumps")
    case.tlm_ready(READY_LOW)
    case.drive(*case.noise(dump_end(8) + 700 - dump_end(0) - 1400), latency=0)
    case.text("one spectrum request while the buffer is full")
    case.write_register(gm.REG_CONTROL, 0)
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.drive(*case.noise(dump_end(10) + 1400 - dump_end(8) - 700),
               latency=0)
    case.text("tlm_ready released")
    case.tlm_ready(READY_PATTERN)
    case.drive(*case.noise(dump_end(11) + 700 - dump_end(10) - 1400),
               latency=0)
    case.tlm_ready(READY_HIGH)
    case.write_register(gm.REG_CONTROL, 1)
    case.drive(*case.noise(dump_end(12) + 1400 - dump_end(11) - 700))

    case.text("status requests with the buffer nearly full")
    case.tlm_ready(READY_LOW)
    case.drive(*case.noise(1000), latency=0)
    case.stop()
    for _ in range(10):
        case.status()
    case.idle(400)
    case.tlm_ready(READY_HIGH)
    case.idle(2000)
    case.text("status with an empty readout buffer")
    case.status()
    case.settle(400)
    case.status_form()

    # Space the requests that fill the buffer, because a status packet takes
    # about ten core cycles to write and more than seven waiting requests
    # would merge into one packet. Every packet that fits the empty buffer
    # must arrive at the check.
    capacity = READOUT_WORDS // STATUS_WORDS
    request = [gm.OP_REQUEST_STATUS << 24]

    # Bring the count to its limit exactly, then past it. The bench shortens
    # the first burst by the drops of the steps above. The second burst is
    # odd, because a counter that steps between 65,534 and 65,535 past its
    # limit reads right after an even number of drops.
    total = 0
    for drops in (COUNTER_LIMIT, 41):
        total += drops
        case.text("tlm_ready low, %d status requests, then more until %d "
                  "are dropped in all" % (capacity, total))
        case.tlm_ready(READY_LOW)
        cycles = case.post_repeat(request, capacity, gap=7)
        cycles += case.post_repeat(request, drops,
                                   less_earlier_drops=total == drops)
        case.settle(int(cycles * 1.02) + 200)
        case.text("buffer drained, then one status request")
        case.tlm_ready(READY_HIGH)
        case.idle(1500)
        case.form_check(capacity, total)
        case.post_repeat(request, 1)
        case.settle(300)
    case.finish(drops_allowed=True)
    return case


def boundary_hits(block, sums, threshold_range):
    """Thresholds that put a sum exactly on the flag boundary.

    The boundary is 16 S = T * value(m). With the median's exponent above 5,
    16 S can share its top bits with T * value(m) and still exceed it by bits
    below the median's mantissa, and such a sum must be flagged.
    """
    trial = copy.deepcopy(block)
    for dump in trial.pending:
        if not dump.ranked:
            trial._rank(dump)
    if trial.fill < trial.depth:
        return {}
    hits = {}
    median_rank = (trial.depth - 1) // 2
    for a in range(gm.POL_BINS):
        median = int(np.sort(trial.history[a])[median_rank])
        exponent = median >> 10
        if exponent < 6:
            continue
        shift = exponent - 1
        mantissa = 1024 + (median & 0x3FF)
        scaled = 16 * int(sums[a])
        if not scaled & ((1 << shift) - 1):
            continue
        quotient = scaled >> shift
        if quotient % mantissa:
            continue
        threshold = quotient // mantissa
        if threshold in threshold_range:
            hits.setdefault(threshold, []).append(a)
    return hits


def boundary_dump(case, frames, threshold, tone=False, tries=300):
    """Samples of the next dump, redrawn until some sum meets the boundary."""
    block = case.block
    fill = gm.FRAME * gm.FILL_FRAMES
    previous_h = np.array(block.run_h[-fill:], dtype=np.int64)
    previous_v = np.array(block.run_v[-fill:], dtype=np.int64)
    count = gm.FRAME * frames
    for _ in range(tries):
        h, v = case.noise(count, sigma=80.0)
        v = case.source.noise(count, sigma=1.0)
        if tone:
            tone_into(h, case.source, 0, count, [20], 40.0)
        powers = gm.frame_powers(np.concatenate([previous_h, quantize(h)]),
                                 np.concatenate([previous_v, quantize(v)]),
                                 block.coefficients)
        hits = boundary_hits(block, powers.sum(axis=0), range(10, 33))
        if hits:
            best = min(hits, key=lambda t: abs(t - threshold))
            return h, v, (best, hits[best])
    return h, v, None


def case_history(depth):
    case = Case("history", "flagging with a full history, notches, clear "
                "and a change of integration length", depth, seed=8)
    case.prologue()

    # First run at 4 frames
    last_dump = 19
    total = dump_end(last_dump) + 1000
    h, v = rfi_background(case, total)
    for dump in (12, 13, 19):
        tone_into(h, case.source, *window(dump), [20], 50.0)
    tone_into(v, case.source, *window(14), [64], 60.0)
    tone_into(v, case.source, *window(13), [101], 60.0)
    impulse = window(15)[0] + 500
    h[impulse:impulse + 5] = 127
    v[impulse:impulse + 5] = -128
    stream = Stream(h, v)

    case.start()
    case.text("twelve dumps to fill the history")
    case.drive(*stream.take(dump_end(12) + 700))
    case.text("spikes, a spectrum request, an impulse")
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.drive(*stream.take(dump_end(15) + 700 - stream.position))
    case.text("threshold 2.0 from dump 16")
    case.write_register(gm.REG_THRESHOLD, 32)
    case.drive(*stream.take(dump_end(17) + 500 - stream.position))
    case.text("clear during the ranking of dump 17")
    case.command(gm.OP_CLEAR_HISTORY)
    case.drive(*stream.take(total - stream.position))
    case.stop()

    case.text("integration length written with its own value, then changed")
    case.status()
    case.settle(300)
    case.write_register(gm.REG_INTEGRATION_FRAMES, 4)
    case.status()
    case.settle(300)
    case.write_register(gm.REG_INTEGRATION_FRAMES, 5)
    case.status()
    case.settle(300)

    # Second run at 5 frames. H is strong and V is weak, so that V codes stay
    # below 1024 and differ in their low bits, and thresholds near 1.0 flag
    # about half of the V bins against their median.
    frames = 5
    case.write_register(gm.REG_THRESHOLD, 16)
    case.settle(300)
    case.start()
    case.text("run at 5 frames until the history is full again")
    h, v = case.noise(dump_end(depth - 1, frames), sigma=80.0)
    v = case.source.noise(len(v), sigma=1.0)
    case.drive(h, v)
    case.text("thresholds chosen to put an H sum exactly on the flag boundary")
    threshold = 16
    for dump in range(depth, depth + 6):
        h, v, boundary = boundary_dump(case, frames, threshold,
                                       tone=dump in (depth + 2, depth + 3))
        if boundary is not None:
            threshold, addresses = boundary
            case.text("dump %d at threshold %d: pol-bins %s on the boundary"
                      % (dump, threshold, addresses))
        case.drive(h[:600], v[:600])
        case.write_register(gm.REG_THRESHOLD, threshold)
        case.drive(h[600:], v[600:])
        if dump == depth + 2:
            case.status()
    case.drive(*case.noise(1000))
    case.stop()
    case.epilogue()
    return case


def case_commands(depth):
    case = Case("commands", "every command, bad and refused commands", depth,
                seed=9)
    case.prologue()

    case.text("register writes and read-back")
    case.write_register(gm.REG_INTEGRATION_FRAMES, 8192)
    case.status()
    case.settle(300)
    case.write_register(gm.REG_INTEGRATION_FRAMES, 17)
    case.write_register(gm.REG_THRESHOLD, 4095)
    case.write_register(gm.REG_CONTROL, 1)
    case.status()
    case.settle(300)
    case.write_register(gm.REG_THRESHOLD, 1)
    case.write_register(gm.REG_CONTROL, 0)
    case.write_register(gm.REG_INTEGRATION_FRAMES, 4)
    case.status()
    case.settle(300)

    case.text("bad commands")
    register = gm.OP_WRITE_REGISTER << 24
    for words in ([0x00000000], [0x09000000], [0xFF000000, 1],
                  [gm.OP_START << 24, 0], [register | 1],
                  [register | 1, 5, 6], [gm.OP_REQUEST_STATUS << 24, 0],
                  [register | 0x03, 1], [register | 0xFF, 1],
                  [register, 3], [register, 8193], [register, 0]):
        case.post(words)

    # Send table packets cut short and one word too long. Their words repeat
    # the tables, so only the bad count shows them.
    weights = [int(w) for w in weight_table()]
    case.post([gm.OP_WRITE_WEIGHTS << 24] + weights[:16])
    case.post([(gm.OP_WRITE_COEFFICIENTS << 24) | 1]
              + [int(c) & 0xFFF for c in prototype_table()[1][:40]])
    case.post([gm.OP_WRITE_WEIGHTS << 24] + weights + weights[:1])
    case.settle(1000)
    case.command(gm.OP_STOP)
    case.command(gm.OP_CLEAR_HISTORY)
    case.status()
    case.settle(300)

    case.text("spectrum requests in a run")
    case.write_register(gm.REG_THRESHOLD, 48)
    case.settle(100)
    case.start()
    case.drive(*case.noise(dump_end(0) - 500))
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.drive(*case.noise(1200))
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.drive(*case.noise(dump_end(1) + 400 - dump_end(0) - 700))

    case.text("refused commands while running")
    case.command(gm.OP_WRITE_COEFFICIENTS, 2,
                 [int(c) & 0xFFF for c in prototype_table("hanning")[2]])
    case.command(gm.OP_WRITE_WEIGHTS, 0, [4096] * gm.POL_BINS)
    case.command(gm.OP_START)
    case.write_register(gm.REG_INTEGRATION_FRAMES, 8)
    case.drive(*case.noise(dump_end(3) + 500 - dump_end(1) - 400))
    case.text("spectrum every dump from dump 4")
    case.write_register(gm.REG_CONTROL, 1)
    case.drive(*case.noise(dump_end(4) + 1000 - dump_end(3) - 500))

    case.text("coefficient table written right after a stop")
    case.command(gm.OP_STOP)
    case.command(gm.OP_WRITE_COEFFICIENTS, 0,
                 [int(c) & 0xFFF for c in prototype_table("hanning")[0]])
    case.idle(STOP_IDLE + 800)
    case.status()
    case.settle(300)

    case.text("run with the new table")
    case.start()
    case.drive(*case.noise(dump_end(0) + 1000))
    case.stop()
    case.epilogue()
    return case


def case_table_packets(depth):
    case = Case("table_packets", "table packets of the wrong length write "
                "the words that came and count as bad", depth, seed=11)
    case.prologue(control=1)

    case.text("weight and coefficient packets cut short")
    case.post([gm.OP_WRITE_WEIGHTS << 24] + [0] * 16)
    case.post([(gm.OP_WRITE_COEFFICIENTS << 24) | 1] + [0x7FF] * 40)
    case.status()
    case.settle(400)
    case.start()
    case.drive(*case.noise(dump_end(0) + 1000))
    case.stop()

    case.text("tables rewritten, then a weight packet one word too long")
    case.tables(prototype_table(), weight_table())
    case.settle(TABLE_SETTLE)
    case.post([gm.OP_WRITE_WEIGHTS << 24] + [8192] * (gm.POL_BINS + 1))
    case.settle(TABLE_SETTLE)
    case.status()
    case.settle(400)
    case.start()
    case.drive(*case.noise(dump_end(0) + 1000))
    case.stop()
    case.epilogue()
    return case


def case_link_reset(depth):
    case = Case("link_reset", "link reset while running with an empty "
                "command FIFO", depth, seed=10)
    case.prologue(frames=8)
    stream = Stream(*case.noise(dump_end(4, 8) + 1500, sigma=30.0))

    case.start()
    case.drive(*stream.take(dump_end(1, 8) + 1300))
    case.text("commands that must run only once")
    case.write_register(gm.REG_THRESHOLD, 40)
    case.command(gm.OP_REQUEST_SPECTRUM)
    case.command(gm.OP_CLEAR_HISTORY)
    case.drive(*stream.take(dump_end(2, 8) + 1600 - stream.position))
    case.text("link reset one dump after the clear")
    case.link_reset(at=case.now, hold_link_cycles=20,
                    release_post=[gm.OP_REQUEST_STATUS << 24])
    case.drive(*stream.take(dump_end(3, 8) + 1300 - stream.position))
    case.text("status request, then a link reset")
    case.status()
    case.drive(*stream.take(300))
    case.link_reset(at=case.now, hold_link_cycles=20)
    case.drive(*stream.take(dump_end(4, 8) + 1300 - stream.position))
    case.status()
    case.drive(*stream.take(200))
    case.stop()

    case.text("link reset with test_mode raised while it is held")
    case.link_reset(at=case.now, hold_link_cycles=60, test_mode=True)
    case.idle(400)
    case.epilogue()
    return case


CASES = [
    case_workload,
    case_tones,
    case_gaps,
    case_drain,
    case_resets,
    case_restart,
    case_backpressure,
    case_history,
    case_commands,
    case_link_reset,
    case_table_packets,
]


def main():
    parser = argparse.ArgumentParser(
        description="Write the Greylock-DBE bench cases from the reference "
                    "model.")
    parser.add_argument("--depth", type=int, default=12,
                        help="HISTORY_DEPTH of the design (default 12)")
    parser.add_argument("--out", default="tests/cases",
                        help="output folder (default tests/cases)")
    parser.add_argument("--only", action="append", default=[],
                        help="generate only this case (repeatable)")
    args = parser.parse_args()

    command_line = "python3 model/make_cases.py --depth %d" % args.depth
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        print("make_cases: %s" % name, flush=True)
        case = builder(args.depth)
        case.write(args.out, command_line)
        bands = sum(1 for p in case.block.packets
                    if p["words"][0] >> 28 == gm.TYPE_BAND)
        print("make_cases: %s: %d cycles, %d packets, %d dumps"
              % (name, case.now, len(case.block.packets), bands), flush=True)


if __name__ == "__main__":
    main()
