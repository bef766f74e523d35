diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -34,6 +34,8 @@
 OP_POST_REPEAT = 0x1E
 OP_STATUS_FORM = 0x1F
 OP_FORM_CHECK = 0x20
+OP_PHASE_RESET = 0x21
+OP_CUT_RESET = 0x22
 
 READY_LOW = 0
 READY_HIGH = 1
@@ -304,6 +306,39 @@
         """
         self.op(OP_FORM_CHECK, arrivals, dropped)
 
+    def phase_reset(self, before, after, hold_ns, phase_ps):
+        """Arm a core reset at phase_ps after a link edge.
+
+        The reset falls once before more command words are taken and is held
+        for hold_ns. The packets still offered are withdrawn once after words
+        are taken after it. The model sees none of this, so only status
+        requests checked by form may run.
+        """
+        self.op(OP_PHASE_RESET, (before << 12) | after,
+                (hold_ns << 16) | phase_ps)
+
+    def cut_reset(self, link, taken, hold_ns, hold_ready=False, gap=0,
+                  second_ns=0):
+        """Pulse one reset once taken words of the waiting packet are sent.
+
+        With hold_ready, tlm_ready stays low after the pulse until the script
+        raises it. A nonzero gap also pulses the other domain's reset for
+        second_ns, gap link cycles after the first abort word is offered and
+        cmd_ready has risen again, so the two resets do not overlap.
+        """
+        if gap and not (hold_ready and 0 < gap < 64 and second_ns < 65536):
+            raise ValueError("%s: second cut reset needs hold_ready, a gap of "
+                             "1 to 63 link cycles and a hold below 65,536 ns"
+                             % self.name)
+        self.op(OP_CUT_RESET, (int(link) << 23) | (int(hold_ready) << 22)
+                | (gap << 16) | taken, (second_ns << 16) | hold_ns)
+        order = (link, not link) if gap else (link,)
+        for on_link in order:
+            if on_link:
+                self.block.link_reset()
+            else:
+                self.block.core_reset()
+
     def post_partial(self, words, count):
         """Send the first words of a packet and leave it open."""
         offset = self._store(words, last=False)
@@ -1037,7 +1072,9 @@
 
 def case_link_reset(depth):
     case = Case("link_reset", "link reset while running with an empty "
-                "command FIFO", depth, seed=10)
+                "command FIFO, then packets cut by each reset alone and by "
+                "one reset after the other, and core resets at ten phases of "
+                "link_clk", depth, seed=10)
     case.prologue(frames=8)
     stream = Stream(*case.noise(dump_end(4, 8) + 1500, sigma=30.0))
 
@@ -1064,7 +1101,12 @@
     case.text("link reset with test_mode raised while it is held")
     case.link_reset(at=case.now, hold_link_cycles=60, test_mode=True)
     case.idle(400)
-    case.epilogue()
+    case.text("status with the block idle")
+    case.status()
+    case.settle(300)
+    cut_packets(case)
+    reset_phases(case)
+    case.finish()
     return case
 
 
@@ -1366,6 +1408,102 @@
     return case
 
 
+# ECO 2: the link side at a reset. These steps end the link_reset run, with
+# the block stopped and its readout buffer empty.
+PHASES = 10
+PHASE_PACED = 16
+PHASE_BURST_BEFORE = 4
+PHASE_AFTER = 6
+
+
+def cut_packets(case):
+    """Cut a status packet by each reset alone, with one and two words left,
+    and by each reset followed by the other's while the abort word waits."""
+    lost = 0
+    for link, left, hold_ns in ((True, 1, 120), (True, 2, 200),
+                                (False, 1, 100), (False, 2, 240)):
+        case.text("%s reset with %d of the status packet's words left"
+                  % ("link" if link else "core", left))
+        case.tlm_ready(READY_LOW)
+        case.status()
+        case.settle(300)
+        case.cut_reset(link, STATUS_WORDS - left, hold_ns)
+        case.idle(600)
+
+        # Allow one more missing sequence number after each link reset, which
+        # loses the cut packet without a count
+        if link:
+            lost += 1
+            case.drop_slack(lost)
+        case.status()
+        case.settle(300)
+
+    # Publish a new packet while the first of two abort words waits at the
+    # port, then take them both and the new packet
+    for link, hold_ns in ((True, 160), (False, 280)):
+        case.text("%s reset with one word left, then a status packet published "
+                  "while tlm_ready is low" % ("link" if link else "core"))
+        case.tlm_ready(READY_LOW)
+        case.status()
+        case.settle(300)
+        case.cut_reset(link, STATUS_WORDS - 1, hold_ns, hold_ready=True)
+        case.idle(600)
+        if link:
+            lost += 1
+            case.drop_slack(lost)
+        case.status()
+        case.settle(300)
+        case.tlm_ready(READY_HIGH)
+        case.idle(300)
+
+    # Reset the other domain while the first abort word waits, then publish a
+    # new packet. Each pair holds one core reset, which starts a new epoch
+    # before any packet can go missing, so no drop slack is added.
+    for link, left, hold_ns, gap, second_ns in ((False, 1, 100, 5, 220),
+                                                 (False, 5, 260, 30, 80),
+                                                 (True, 1, 140, 55, 280),
+                                                 (True, 5, 200, 17, 120)):
+        first, second = ("link", "core") if link else ("core", "link")
+        case.text("%s reset with %d of the status packet's words left, then "
+                  "a %s reset %d link cycles after the abort word is offered"
+                  % (first, left, second, gap))
+        case.tlm_ready(READY_LOW)
+        case.status()
+        case.settle(300)
+        case.cut_reset(link, STATUS_WORDS - left, hold_ns, hold_ready=True,
+                       gap=gap, second_ns=second_ns)
+        case.idle(600 + int(gap * gm.LINK_WORD_CYCLES))
+        case.status()
+        case.settle(300)
+        case.tlm_ready(READY_HIGH)
+        case.idle(300)
+
+
+def reset_phases(case):
+    """Offer command words back to back across core_rst_n at ten phases."""
+    case.status_form()
+
+    # Pace the first requests, so that status packets flow without merging,
+    # then offer them back to back until the burst is withdrawn
+    request = [gm.OP_REQUEST_STATUS << 24]
+    before = PHASE_PACED + PHASE_BURST_BEFORE
+    for index in range(PHASES):
+        phase_ps = 100 + index * 19800 // (PHASES - 1)
+        hold_ns = 80 + index * 200 // (PHASES - 1)
+        case.text("core reset %.1f ns after a link edge, held %d ns"
+                  % (phase_ps / 1000.0, hold_ns))
+        burst = PHASE_BURST_BEFORE + PHASE_AFTER + 30
+        cycles = case.post_repeat(request, PHASE_PACED, gap=3)
+        case.post_repeat(request, burst)
+        case.phase_reset(before, PHASE_AFTER, hold_ns, phase_ps)
+        cycles += (burst + 10) * gm.LINK_WORD_CYCLES + hold_ns / 7.5
+        case.settle(int(cycles) + 200)
+        case.idle(600)
+        case.form_check(PHASE_AFTER, 0)
+        case.post_repeat(request, 1)
+        case.settle(300)
+
+
 CASES = [
     case_workload,
     case_tones,
@@ -1389,7 +1527,10 @@
         epilog="ECO 1's cases are written from the project root, once make "
                "eco1-sources has made the patched copy, by: python3 "
                "build/greylock_dbe_eco1/src/model/make_cases.py --depth 9 "
-               "--out tests/cases/eco1")
+               "--out tests/cases/eco1. ECO 2's own cases, once make "
+               "eco2-sources has run, by: python3 "
+               "build/greylock_dbe_eco2/src/model/make_cases.py --depth 9 "
+               "--out tests/cases/eco2 --only link_reset")
     parser.add_argument("--depth", type=int, default=12,
                         help="HISTORY_DEPTH of the design (default 12)")
     parser.add_argument("--out", default="tests/cases/eco1",
