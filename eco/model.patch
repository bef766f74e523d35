diff -ruN a/model/greylock_model.py b/model/greylock_model.py
--- a/model/greylock_model.py
+++ b/model/greylock_model.py
@@ -38,19 +38,43 @@
 REG_THRESHOLD = 0x01
 REG_CONTROL = 0x02
 
-# Nominal pipeline timing, in steps after a dump's last sample. Commands and
-# status requests are kept further than the margins from these points, so
-# that their outcome does not depend on the exact latency of the RTL.
-RANK_START_STEPS = 292
+# A sample enters the pipeline two cycles after the cycle in which the model
+# takes it, behind the testbench's drive and the input register
+INPUT_CYCLES = 2
+
+# Pipeline timing, in steps after a dump's last sample. The ranking starts,
+# and takes THRESHOLD, 288 cycles after the last sample enters the pipeline.
+# The model ranks when total_steps reaches the last step plus 291, which with
+# a sample on every cycle is 290 cycles after it takes the last sample.
+# Commands and status requests are kept further than the margins from these
+# points, so that their outcome does not depend on the exact latency of the
+# RTL. Exact commands (below) are the exception.
+RANK_START_STEPS = 291
 DUMP_DONE_STEPS = 874
 RANK_MARGIN = 100
 DONE_MARGIN = 200
 
+# The telemetry builder takes CONTROL bit 0 and a pending spectrum request
+# with the first rank datum, 10 cycles after the ranking starts, or 11 when
+# the first sum waits for a read cycle of the history. The model takes them
+# after 10.
+TELEMETRY_START_STEPS = 10
+
 # Nominal command latency on the link, in core cycles
 LINK_WORD_CYCLES = 20.0 / 7.5
 COMMAND_DELAY = 8
 COMMAND_SLACK = 60
 
+# A status packet samples its words as they are written, so no other command
+# may run for this many cycles after a status request
+STATUS_WRITE_CYCLES = 30
+
+# Cycles from posting a register write to its execution, with the link idle
+# and samples flowing, by the posting cycle modulo 8. The testbench's link and
+# core clocks repeat their phases every 8 core cycles, so this latency is
+# exact, and an exact command can be placed on a given cycle.
+EXACT_LATENCY = (11, 10, 12, 11, 10, 11, 10, 9)
+
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -223,12 +247,18 @@
 class Dump:
     """One complete integration waiting for its ranking and packets."""
 
-    def __init__(self, number, sums, last_step):
+    def __init__(self, number, sums, last_step, calibrate=False):
         self.number = number
         self.sums = sums
+        self.calibrate = calibrate
         self.rank_step = last_step + RANK_START_STEPS
+        self.telemetry_step = self.rank_step + TELEMETRY_START_STEPS
         self.done_step = last_step + DUMP_DONE_STEPS
+        self.last_step = last_step
+        self.last_tick = None
+        self.reserve_tick = None
         self.ranked = False
+        self.reserved = False
         self.flags = None
         self.codes = None
         self.spectrum = False
@@ -268,6 +298,10 @@
         self.threshold = 48
         self.control = 0
         self.spectrum_request = False
+        self.integration_calibrate = False
+        self.previous_calibrate = False
+        self.calibrate_take = None
+        self.status_tick = None
         self.fill = 0
         self.dumps_ranked = 0
         self.partial_integrations = 0
@@ -334,28 +368,38 @@
         if not self.weights_written.all():
             raise TimingError("ranking with an unwritten weight table")
         full = self.fill >= self.depth
+
+        # A calibration dump flags nothing, and neither it nor the dump after
+        # it is written into the history
+        quiet = dump.calibrate or self.previous_calibrate
+        self.previous_calibrate = dump.calibrate
         codes = np.array([encode(s) for s in dump.sums], dtype=np.int64)
         flags = np.zeros(POL_BINS, dtype=bool)
         median_rank = (self.depth - 1) // 2
         for a in range(POL_BINS):
-            if full:
+            if full and not dump.calibrate:
                 history = self.history[a]
                 if (history < 0).any():
                     raise TimingError("history entry used before it was written")
                 median = int(np.sort(history)[median_rank])
                 flags[a] = (16 * int(dump.sums[a])
                             > self.threshold * decode(median))
-            if not flags[a]:
+            if not flags[a] and not quiet:
                 self.history[a, 1:] = self.history[a, :-1]
                 self.history[a, 0] = codes[a]
         dump.flags = flags
         dump.codes = codes
-        dump.spectrum = bool(self.control & 1) or self.spectrum_request
-        self.spectrum_request = False
         dump.ranked = True
-        self.fill = min(self.fill + 1, self.depth)
+        if not quiet:
+            self.fill = min(self.fill + 1, self.depth)
         self.dumps_ranked += 1
 
+    def _reserve(self, dump):
+        dump.spectrum = bool(self.control & 1) or self.spectrum_request
+        self.spectrum_request = False
+        dump.reserved = True
+        dump.reserve_tick = self.now
+
     def _band_payload(self, dump):
         sums = []
         counts = []
@@ -404,7 +448,10 @@
         for dump in list(self.pending):
             if not dump.ranked and (flush or self.total_steps >= dump.rank_step):
                 self._rank(dump)
-            if dump.ranked and (flush or self.total_steps >= dump.done_step):
+            if (dump.ranked and not dump.reserved
+                    and (flush or self.total_steps >= dump.telemetry_step)):
+                self._reserve(dump)
+            if dump.reserved and (flush or self.total_steps >= dump.done_step):
                 self._build(dump)
                 self.pending.remove(dump)
 
@@ -421,6 +468,13 @@
         self.steps += 1
         self.total_steps += 1
 
+    def _final_frame_start(self):
+        """The step just taken is the first of an integration's final frame."""
+        frame, position = divmod(self.steps - 1, FRAME)
+        return (position == 0 and frame >= FILL_FRAMES
+                and (frame - FILL_FRAMES) % self.integration_frames
+                == self.integration_frames - 1)
+
     def _integration_complete(self):
         frames = self.steps // FRAME
         if self.steps % FRAME or frames <= FILL_FRAMES:
@@ -435,7 +489,9 @@
             raise TimingError("dump with an unwritten coefficient table")
         powers = frame_powers(self.run_h[start:end], self.run_v[start:end],
                               self.coefficients)
-        dump = Dump(self.dump_number, powers.sum(axis=0), self.total_steps - 1)
+        dump = Dump(self.dump_number, powers.sum(axis=0), self.total_steps - 1,
+                    self.integration_calibrate)
+        dump.last_tick = self.now
         self.dump_number += 1
         self.pending.append(dump)
 
@@ -474,12 +530,19 @@
         if self.state in ("armed", "waiting") and valid:
             self._start_run()
 
+        # Take CALIBRATE as the final frame's first sample enters the pipeline
+        if self.calibrate_take == self.now:
+            self.integration_calibrate = bool(self.control & 2)
+            self.calibrate_take = None
+
         if self.state == "run":
             if valid:
                 self.run_h.append(h)
                 self.run_v.append(v)
                 self._step()
                 self.idle_cycles = 0
+                if self._final_frame_start():
+                    self.calibrate_take = self.now + INPUT_CYCLES
                 if self._integration_complete():
                     self._close_integration()
                     closes = True
@@ -503,17 +566,31 @@
 
     # Commands
 
-    def post(self, words):
-        """Queue a command packet, a list of 32-bit words, at this cycle."""
+    def post(self, words, exact=False):
+        """Queue a command packet, a list of 32-bit words, at this cycle.
+
+        An exact command is a register write posted while the link is idle
+        and samples flow. It runs in a known cycle, and is checked against
+        the exact instants at which the block takes its settings.
+        """
         start = max(self.link_free, self.now + 1)
         self.link_free = start + len(words) * LINK_WORD_CYCLES
         ready = int(self.link_free) + COMMAND_DELAY
+        if exact:
+            if (self.commands or start > self.now + 1 or len(words) != 2
+                    or words[0] >> 24 != OP_WRITE_REGISTER):
+                raise TimingError("exact command 0x%08x at cycle %d with the "
+                                  "link busy" % (words[0], self.now))
+            ready = self.now + EXACT_LATENCY[self.now % 8]
+            self.commands.append((self.now, ready, list(words), True))
+            return ready
         opcode = words[0] >> 24
         if ((opcode == OP_START and not self.running)
                 or (opcode == OP_STOP and self.running)):
             self.guards.append((self.now, ready + COMMAND_SLACK,
                                 "execution of command 0x%08x" % words[0]))
-        self.commands.append((self.now, ready, list(words)))
+        self.commands.append((self.now, ready, list(words), False))
+        return ready
 
     def link_busy(self, words):
         """Account for words that the link sends but the core discards."""
@@ -522,11 +599,23 @@
 
     def _run_commands(self):
         while self.commands:
-            posted, ready, words = self.commands[0]
+            posted, ready, words, exact = self.commands[0]
             if ready > self.now or self.stop_pending:
                 return
+            if exact and ready != self.now:
+                raise TimingError("exact command 0x%08x waited past cycle %d"
+                                  % (words[0], ready))
             self.commands.popleft()
-            self._check_window(posted, words)
+            if (self.status_tick is not None
+                    and self.now - self.status_tick < STATUS_WRITE_CYCLES
+                    and words[0] >> 24 not in (OP_REQUEST_STATUS,
+                                               OP_REQUEST_SPECTRUM)):
+                raise TimingError("command 0x%08x at cycle %d while a status "
+                                  "packet is written" % (words[0], self.now))
+            if exact:
+                self._check_exact(words)
+            else:
+                self._check_window(posted, words)
             self._execute(words)
 
     def _check_window(self, posted, words):
@@ -540,6 +629,10 @@
                 self.drain_end - self.steps < COMMAND_SLACK + RANK_MARGIN:
             raise TimingError("status request at cycle %d near the end of a "
                               "drain" % posted)
+        if (opcode == OP_WRITE_REGISTER and len(words) == 2
+                and (words[0] & 0xFF) == REG_CONTROL and words[1] <= 3
+                and (words[1] ^ self.control) & 2):
+            self._check_calibrate_window(posted)
         if not sensitive or not self.pending:
             return
 
@@ -561,6 +654,53 @@
                 raise TimingError("status request at cycle %d overlaps dump %d"
                                   % (posted, dump.number))
 
+    def _final_frame_steps(self, first, last):
+        """Steps in first..last that begin a final frame of the current run."""
+        if self.state != "run":
+            return []
+        base = self.total_steps - self.steps
+        frames = self.integration_frames
+        found = []
+        integration = 0
+        while True:
+            step = base + FRAME * (FILL_FRAMES + frames * integration + frames - 1)
+            if step > last:
+                return found
+            if step >= first:
+                found.append(step)
+            integration += 1
+
+    def _check_calibrate_window(self, posted):
+        earliest = self.step_log[posted] if posted < len(self.step_log) else 0
+        latest = self.total_steps + COMMAND_SLACK
+        steps = self._final_frame_steps(earliest - RANK_MARGIN,
+                                        latest + RANK_MARGIN)
+        if steps:
+            raise TimingError("CONTROL write at cycle %d is near the start of "
+                              "a final frame (step %d)" % (posted, steps[0]))
+
+    def _check_exact(self, words):
+        """Hold an exact write to the instants at which settings are taken.
+
+        A write takes effect at the end of its cycle, so a setting taken in
+        cycle X sees the writes of cycles up to X - 1. The model takes each
+        setting at the start of its cycle, before that cycle's commands, which
+        is the same rule. Only the telemetry builder's instant may come one
+        cycle later than the model's, so a write in that cycle is refused.
+        """
+        if self.state != "run" or self.idle_cycles:
+            raise TimingError("exact command at cycle %d outside a continuous "
+                              "run" % self.now)
+        for dump in self.pending:
+            if self.now - dump.last_tick != self.total_steps - dump.last_step - 1:
+                raise TimingError("exact command at cycle %d after a gap in "
+                                  "the samples of dump %d"
+                                  % (self.now, dump.number))
+            if dump.reserve_tick == self.now:
+                raise TimingError("exact command at cycle %d meets the "
+                                  "telemetry start of dump %d"
+                                  % (self.now, dump.number))
+
     def _write_table(self, opcode, argument, data_words):
         count = len(data_words)
         data = np.array(data_words, dtype=np.int64)
@@ -609,7 +749,7 @@
                 else:
                     self.threshold = value
             elif address == REG_CONTROL:
-                if value > 1:
+                if value > 3:
                     self.bad_commands += 1
                 else:
                     self.control = value
@@ -643,6 +783,7 @@
             self.spectrum_request = True
         elif opcode == OP_REQUEST_STATUS:
             self._emit(self.status_words(), "status")
+            self.status_tick = self.now
 
     # Resets
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -131,6 +131,7 @@
         self.commands = []
         self.latency = None
         self.scheduled = []
+        self.after_drive = False
         self.op(OP_CONFIG, depth, CONFIG_FIGURES if figures else 0)
         self.watchdog_index = len(self.script)
         self.op(OP_WATCHDOG)
@@ -165,11 +166,13 @@
         return self.block.tick(valid, h, v)
 
     def idle(self, cycles):
+        self.after_drive = False
         self.op(OP_IDLE, 0, cycles)
         for _ in range(cycles):
             self.tick()
 
     def settle(self, cycles):
+        self.after_drive = False
         self.op(OP_SETTLE, 0, cycles)
         for _ in range(cycles):
             self.tick()
@@ -192,6 +195,8 @@
                 entries.append((False, 0, 0))
         if sample != len(h):
             raise ValueError("valid pattern does not match the samples")
+        if entries:
+            self.after_drive = True
 
         # Run the model, noting the entries that close an integration
         markers = []
@@ -250,6 +255,20 @@
         self.op(OP_POST, len(words), offset)
         self.block.post(list(words))
 
+    def exact(self, address, value):
+        """Post a register write that runs in a known cycle, returned.
+
+        The latency table holds for a post that follows a drive, because the
+        testbench then offers it at the same point of the core cycle.
+        """
+        if not self.after_drive:
+            raise gm.TimingError("%s: exact command at cycle %d not after a "
+                                 "drive" % (self.name, self.now))
+        words = [(gm.OP_WRITE_REGISTER << 24) | address, value]
+        offset = self._store(words)
+        self.op(OP_POST, len(words), offset)
+        return self.block.post(words, exact=True)
+
     def command(self, opcode, argument=0, data=()):
         self.post([(opcode << 24) | argument] + list(data))
 
@@ -389,6 +408,7 @@
         self.finish(drops_allowed)
 
     def finish(self, drops_allowed=False, quiet=2500):
+        self.after_drive = False
         self.op(OP_END, END_DROPS_ALLOWED if drops_allowed else 0, quiet)
         for _ in range(quiet):
             self.tick()
@@ -1048,6 +1068,304 @@
     return case
 
 
+# Calibration runs. A calibration source raises every bin's power by about
+# nine times, well above THRESHOLD (3.0).
+SCENE_SIGMA = 20.0
+CALIBRATION_SIGMA = 60.0
+STATUS_AFTER_DUMP = 1090
+
+
+class SourceRun:
+    """One run whose integrations view the scene (S) or a source (C)."""
+
+    def __init__(self, case, sources, tones=(), frames=4, extra=1000):
+        self.case = case
+        self.frames = frames
+        total = dump_end(len(sources) - 1, frames) + extra
+        h, v = case.noise(total, sigma=SCENE_SIGMA)
+        for dump, source in enumerate(sources):
+            if source == "C":
+                start, stop = window(dump, frames)
+                h[start:stop] *= CALIBRATION_SIGMA / SCENE_SIGMA
+                v[start:stop] *= CALIBRATION_SIGMA / SCENE_SIGMA
+        for dump, polarization, k, amplitude in tones:
+            target = h if polarization == "h" else v
+            tone_into(target, case.source, *window(dump, frames), [k],
+                      amplitude)
+        self.stream = Stream(h, v)
+
+    @property
+    def position(self):
+        return self.stream.position
+
+    def drive(self, count, valid=None):
+        if count < 0:
+            raise ValueError("%s: drive of %d samples" % (self.case.name,
+                                                           count))
+        if count:
+            self.case.drive(*self.stream.take(count), valid=valid)
+
+    def drive_to(self, position):
+        self.drive(position - self.stream.position)
+
+    def to_dump_end(self, dump):
+        """Drive through the last sample of a dump and return its cycle."""
+        end = dump_end(dump, self.frames)
+        if self.stream.position < end:
+            self.drive_to(end)
+        return self.case.now - 1 - (self.stream.position - end)
+
+    def to_cycle(self, cycle):
+        self.drive(cycle - self.case.now)
+
+    def gap(self, cycles, before=16):
+        """Drive the next samples with a short gap that changes no result."""
+        valid = np.ones(before + cycles, dtype=bool)
+        valid[before // 2:before // 2 + cycles] = False
+        self.case.drive(*self.stream.take(before), valid=valid)
+
+    def final_frame_cycle(self, dump):
+        """Cycle of the first sample of a dump's final frame, if continuous."""
+        first = dump_end(dump, self.frames) - gm.FRAME
+        return self.case.now + first - self.stream.position
+
+    def exact(self, target, address, value, side):
+        """Write a register exactly at, before or after a target cycle."""
+        case = self.case
+        chosen = None
+        for post in range(case.now + 1, target + 1):
+            runs = post + gm.EXACT_LATENCY[post % 8]
+            if ((side == "at" and runs == target)
+                    or (side == "before" and runs <= target)
+                    or (side == "after" and runs >= target)):
+                if chosen is None or side == "before" or \
+                        abs(runs - target) < abs(chosen[1] - target):
+                    chosen = (post, runs)
+        if chosen is None:
+            raise gm.TimingError("%s: no exact write reaches cycle %d"
+                                 % (case.name, target))
+        post, runs = chosen
+        self.to_cycle(post)
+        if case.exact(address, value) != runs:
+            raise gm.TimingError("%s: exact write misplaced" % case.name)
+        return runs
+
+    def align(self, dump, target):
+        """Shift a cycle given relative to a dump onto one that an exact write
+        can reach, with a short gap before the dump's last sample.
+
+        target(last) gives the cycle from the cycle of the dump's last sample.
+        """
+        end = dump_end(dump, self.frames)
+        self.drive_to(end - 150)
+        last = self.case.now + end - self.stream.position - 1
+        shift = 0
+        while (target(last + shift)) % 8 not in (0, 3, 6):
+            shift += 1
+        if shift:
+            self.gap(shift)
+
+    def exact_from_rank(self, dump, offset, address, value):
+        """Write a register a given number of cycles after a ranking starts."""
+        self.align(dump, lambda last: rank_cycle(last) + offset)
+        last = self.to_dump_end(dump)
+        return self.exact(rank_cycle(last) + offset, address, value, "at")
+
+    def status_after(self, last_cycle):
+        self.to_cycle(last_cycle + STATUS_AFTER_DUMP)
+        self.case.status()
+
+
+def rank_cycle(last_cycle):
+    return last_cycle + gm.RANK_START_STEPS - 1
+
+
+def case_calibration(depth):
+    case = Case("calibration", "calibration dumps between scene dumps",
+                depth, seed=12)
+    case.prologue(control=1)
+
+    # CONTROL values with a spectrum packet at every dump
+    scene = 1
+    source = 3
+
+    # Integrations of the first run. Dump 13 follows the calibration dump
+    # 12 and carries some of its power in its first frames.
+    sources = "SSCSSSSSSSSSCSSSSCSSCSSSSSCSSSSSSSSC"
+    tones = [(11, "h", 20, 40.0), (15, "h", 20, 40.0), (15, "v", 90, 50.0),
+             (24, "h", 45, 40.0)]
+    run = SourceRun(case, sources, tones)
+    case.start()
+
+    case.text("calibration dump 2 during the history fill, fill count read "
+              "after dumps 1 to 4")
+    previous = None
+    for dump in range(0, 6):
+        last = run.to_dump_end(dump)
+        if dump == 1:
+            case.write_register(gm.REG_CONTROL, source)
+        if dump == 2:
+            case.write_register(gm.REG_CONTROL, scene)
+        if dump >= 2:
+            run.status_after(previous)
+        previous = last
+
+    case.text("history full after dump 10, tone in dump 11")
+    last = run.to_dump_end(10)
+    run.to_dump_end(11)
+
+    case.text("CALIBRATE written at the boundaries of dump 12, then three "
+              "scene dumps")
+    case.write_register(gm.REG_CONTROL, source)
+    run.status_after(last)
+    last = run.to_dump_end(12)
+    case.write_register(gm.REG_CONTROL, scene)
+    last = run.to_dump_end(13)
+    run.to_dump_end(14)
+    run.status_after(last)
+    run.to_dump_end(15)
+
+    case.text("CALIBRATE written inside the last frames of dumps 16 and 17")
+    run.to_cycle(run.final_frame_cycle(16) + 128)
+    case.write_register(gm.REG_CONTROL, source)
+    run.to_cycle(run.final_frame_cycle(17) + 128)
+    case.write_register(gm.REG_CONTROL, scene)
+
+    case.text("CALIBRATE written between the H and V passes of dumps 19 "
+              "and 20")
+    for dump, value in ((19, source), (20, scene)):
+        last = run.to_dump_end(dump)
+        run.exact(rank_cycle(last) + 255, gm.REG_CONTROL, value, "before")
+
+    case.text("THRESHOLD 1.0 written in the cycle before the ranking of "
+              "dump 22 starts, and 3.0 in the cycle in which the ranking of "
+              "dump 23 starts")
+    run.exact_from_rank(22, -1, gm.REG_THRESHOLD, 16)
+    run.exact_from_rank(23, 0, gm.REG_THRESHOLD, 48)
+
+    case.text("CONTROL written between the instants at which THRESHOLD and "
+              "CONTROL bit 0 are taken for dump 25")
+    run.exact_from_rank(25, 5, gm.REG_CONTROL, 2)
+
+    # The telemetry builder takes CONTROL bit 0 10 or 11 cycles after the
+    # ranking starts, so the writes keep clear of cycle 10
+    case.text("CONTROL written 9 cycles after the ranking of dump 26 starts, "
+              "and 11 cycles after that of dump 27")
+    run.exact_from_rank(26, 9, gm.REG_CONTROL, 1)
+    run.exact_from_rank(27, 11, gm.REG_CONTROL, 0)
+
+    case.text("CALIBRATE written in the last cycle before it is taken and "
+              "in the cycle in which it is taken, for dumps 29 to 33")
+    for dump, value, offset in ((29, 2, -1), (30, 0, 0), (32, 2, 0),
+                                (33, 0, -1)):
+        run.align(dump - 1, lambda last: last + (run.frames - 1) * gm.FRAME
+                  + 1 + gm.INPUT_CYCLES + offset)
+        take = run.final_frame_cycle(dump) + gm.INPUT_CYCLES
+        run.exact(take + offset, gm.REG_CONTROL, value, "at")
+
+    case.text("calibration dump 35, then STOP")
+    last = run.to_dump_end(34)
+    case.write_register(gm.REG_CONTROL, source)
+    run.to_dump_end(35)
+    run.drive(300)
+    case.stop()
+    case.write_register(gm.REG_CONTROL, scene)
+    case.status()
+    case.settle(300)
+
+    case.text("START after the calibration dump: dump 0 is not written into "
+              "the history")
+    run = SourceRun(case, "SSCSSC", extra=300)
+    case.start()
+    last = [run.to_dump_end(0)]
+    last.append(run.to_dump_end(1))
+    case.write_register(gm.REG_CONTROL, source)
+    run.status_after(last[0])
+    last.append(run.to_dump_end(2))
+    case.write_register(gm.REG_CONTROL, scene)
+    run.status_after(last[1])
+    last.append(run.to_dump_end(3))
+    case.text("CLEAR_HISTORY after calibration dump 2")
+    run.status_after(last[2])
+    run.drive(40)
+    case.command(gm.OP_CLEAR_HISTORY)
+    last.append(run.to_dump_end(4))
+    case.write_register(gm.REG_CONTROL, source)
+    run.status_after(last[3])
+    case.text("calibration dump 5 completes during a drain after a gap")
+    last.append(run.to_dump_end(5))
+    run.status_after(last[4])
+    case.idle(gm.GAP_CYCLES + 1500)
+    case.write_register(gm.REG_CONTROL, scene)
+    case.status()
+    case.settle(300)
+    case.text("new run after the drain: dump 6 is not written into the "
+              "history")
+    run = SourceRun(case, "SSSCCS", extra=1400)
+    previous = run.to_dump_end(0)
+    run.to_dump_end(1)
+    run.status_after(previous)
+
+    case.text("link reset alone while calibrating, CONTROL written in the "
+              "first cycle after it ends")
+    last = run.to_dump_end(2)
+    case.write_register(gm.REG_CONTROL, source)
+    last = run.to_dump_end(3)
+    run.to_cycle(last + 900)
+    case.drop_slack(4)
+    case.link_reset(at=case.now, hold_link_cycles=20, mid_packet=True,
+                    timeout=200,
+                    release_post=[(gm.OP_WRITE_REGISTER << 24)
+                                  | gm.REG_CONTROL, scene])
+    previous = run.to_dump_end(4)
+    last = run.to_dump_end(5)
+    run.status_after(previous)
+    run.status_after(last)
+    run.drive(200)
+    case.stop()
+
+    case.text("core reset alone while calibrating, in the middle of a table "
+              "packet that is refused, then a status request")
+    case.write_register(gm.REG_CONTROL, source)
+    case.settle(200)
+    case.start()
+    run = SourceRun(case, "CCC", extra=1000)
+    last = run.to_dump_end(1)
+    run.to_cycle(last + 700)
+
+    # Give the packet's data words opcodes that must never run. Its words
+    # after the reset are discarded through cmd_last, and the first of them
+    # is offered in the first cycle after the reset ends.
+    words = [gm.OP_WRITE_WEIGHTS << 24]
+    words += [(gm.OP_REQUEST_STATUS << 24) | 4096] * gm.POL_BINS
+    case.post(words)
+    case.core_reset(at=case.now + 190, hold=40, sent_words=70,
+                    mid_packet=True, timeout=400, remaining_words=187,
+                    release_post=[gm.OP_REQUEST_STATUS << 24])
+    run.drive(800)
+    case.idle(1200)
+
+    case.text("CONTROL values 2, 3 and 4")
+    for value in (2, 3, 4):
+        case.write_register(gm.REG_CONTROL, value)
+        case.status()
+        case.settle(300)
+
+    case.text("first run after the core reset: dump 0 is written into the "
+              "history")
+    case.write_register(gm.REG_CONTROL, scene)
+    case.settle(100)
+    case.start()
+    run = SourceRun(case, "SS", extra=1200)
+    previous = run.to_dump_end(0)
+    run.to_dump_end(1)
+    run.status_after(previous)
+    run.drive_to(dump_end(1) + 1200)
+    case.stop()
+    case.epilogue()
+    return case
+
+
 CASES = [
     case_workload,
     case_tones,
@@ -1060,22 +1378,28 @@
     case_commands,
     case_link_reset,
     case_table_packets,
+    case_calibration,
 ]
 
 
 def main():
     parser = argparse.ArgumentParser(
         description="Write the Greylock-DBE bench cases from the reference "
-                    "model.")
+                    "model.",
+        epilog="ECO 1's cases are written from the project root, once make "
+               "eco1-sources has made the patched copy, by: python3 "
+               "build/greylock_dbe_eco1/src/model/make_cases.py --depth 9 "
+               "--out tests/cases/eco1")
     parser.add_argument("--depth", type=int, default=12,
                         help="HISTORY_DEPTH of the design (default 12)")
-    parser.add_argument("--out", default="tests/cases",
-                        help="output folder (default tests/cases)")
+    parser.add_argument("--out", default="tests/cases/eco1",
+                        help="output folder (default tests/cases/eco1)")
     parser.add_argument("--only", action="append", default=[],
                         help="generate only this case (repeatable)")
     args = parser.parse_args()
 
-    command_line = "python3 model/make_cases.py --depth %d" % args.depth
+    command_line = "python3 %s --depth %d --out %s" % (
+        os.path.relpath(sys.argv[0]), args.depth, args.out)
     for builder in CASES:
         name = builder.__name__[len("case_"):]
         if args.only and name not in args.only:
diff -ruN a/model/test_greylock_model.py b/model/test_greylock_model.py
--- a/model/test_greylock_model.py
+++ b/model/test_greylock_model.py
@@ -90,6 +90,109 @@
     assert codes == sorted(codes)
 
 
+def calibration_case(sources, depth=9, announce=True):
+    """Run a Case through a few dumps, CALIBRATE written at the boundaries."""
+    case = make_cases.Case("check", "model check", depth, seed=13)
+    case.prologue()
+    case.start()
+    run = make_cases.SourceRun(case, sources, extra=1200)
+    fills = []
+    for dump, source in enumerate(sources):
+        run.to_dump_end(dump)
+        following = sources[dump + 1] if dump + 1 < len(sources) else "S"
+        if following != source and announce:
+            case.write_register(gm.REG_CONTROL, 2 if following == "C" else 0)
+        run.drive(400)
+        fills.append(case.block.fill)
+        run.drive(gm.FRAME * 4 - 400 if dump + 1 < len(sources) else 800)
+    return case, fills
+
+
+def band_payloads(case):
+    return [packet["words"][1:] for packet in case.block.packets
+            if packet["words"][0] >> 28 == gm.TYPE_BAND]
+
+
+def test_calibration_dump_not_written():
+    case, fills = calibration_case("SSCSSCCSS")
+    print("model: fill count after each dump %s" % fills, flush=True)
+    assert fills == [1, 2, 2, 2, 3, 3, 3, 3, 4]
+
+
+def test_calibration_dump_flags_nothing():
+    weights = make_cases.weight_table()
+    notches = [int(np.count_nonzero(weights[p::2][16 * b:16 * b + 16] == 0))
+               for p in range(2) for b in range(8)]
+
+    # Unannounced, the source is flagged wholesale against a full history
+    case, _ = calibration_case("SSSC", depth=3, announce=False)
+    flagged = sum(bin(word).count("1") for word in band_payloads(case)[3][36:44])
+    print("model: unannounced source dump flags %d pol-bins" % flagged,
+          flush=True)
+    assert flagged > 200
+
+    case, _ = calibration_case("SSSC", depth=3)
+    words = band_payloads(case)[3]
+    assert words[36:44] == [0] * 8
+    counts = [(words[32 + group] >> (8 * byte)) & 0xFF
+              for group in range(4) for byte in range(4)]
+    assert counts == [16 - notch for notch in notches]
+
+
+def test_calibration_follows_ranked_dumps():
+    block = gm.Block(3)
+    block.previous_calibrate = True
+    block._execute([gm.OP_START << 24])
+    block._execute([gm.OP_STOP << 24])
+    block._execute([gm.OP_CLEAR_HISTORY << 24])
+    assert block.previous_calibrate
+    block.core_reset()
+    assert not block.previous_calibrate
+
+
+def test_control_values():
+    block = gm.Block(3)
+    control = (gm.OP_WRITE_REGISTER << 24) | gm.REG_CONTROL
+    for value, expected, bad in ((2, 2, 0), (3, 3, 0), (4, 3, 1), (0, 0, 1)):
+        block._execute([control, value])
+        assert block.control == expected and block.bad_commands == bad
+        assert block.status_words()[4] == expected
+
+
+def raises_timing(action):
+    try:
+        action()
+    except gm.TimingError as error:
+        print("model: refused as expected: %s" % error, flush=True)
+        return True
+    return False
+
+
+def test_timing_guards():
+    # A command right behind a status request
+    case = make_cases.Case("check", "model check", 3, seed=14)
+    case.status()
+    case.write_register(gm.REG_THRESHOLD, 40)
+    assert raises_timing(lambda: case.settle(100))
+
+    # A CALIBRATE write that may land on either side of a final frame start
+    case = make_cases.Case("check", "model check", 3, seed=14)
+    case.prologue()
+    case.start()
+    run = make_cases.SourceRun(case, "SS")
+    run.drive_to(make_cases.dump_end(0) - gm.FRAME - 10)
+    case.write_register(gm.REG_CONTROL, 2)
+    assert raises_timing(lambda: run.drive(100))
+
+    # An exact write in the cycle in which CONTROL bit 0 may be taken
+    case = make_cases.Case("check", "model check", 3, seed=14)
+    case.prologue()
+    case.start()
+    run = make_cases.SourceRun(case, "SS")
+    run.exact_from_rank(0, gm.TELEMETRY_START_STEPS, gm.REG_CONTROL, 0)
+    assert raises_timing(lambda: run.drive(100))
+
+
 def main():
     tests = [(name, test) for name, test in globals().items()
              if name.startswith("test_")]
