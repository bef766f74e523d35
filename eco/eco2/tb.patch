diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,11 +1,13 @@
 # Greylock-DBE bench rules
 
-# Run from the project root. SOURCES holds the patched rtl/, tb/ and model/,
-# and the cases stay in the root's tests/cases/eco1.
+# Run from the project root. SOURCES holds the patched rtl/, tb/ and model/.
+# The cases stay in the root's tests/cases/eco1, apart from ECO 2's own in
+# tests/cases/eco2.
 HISTORY_DEPTH ?= 9
-SOURCES ?= build/greylock_dbe_eco1/src
-BENCH_BUILD ?= build/greylock_dbe_eco1/bench
+SOURCES ?= build/greylock_dbe_eco2/src
+BENCH_BUILD ?= build/greylock_dbe_eco2/bench
 BENCH_TESTS ?= workload tones gaps drain resets restart backpressure history commands link_reset table_packets calibration
+ECO_CASES := link_reset
 BENCH_JOBS ?= 2
 PERIOD_NS ?= 7.5
 
@@ -32,7 +34,7 @@
 .PHONY: cases model-test bench bench-build
 
 cases:
-	python3 $(SOURCES)/model/make_cases.py --depth $(HISTORY_DEPTH) --out tests/cases/eco1
+	python3 $(SOURCES)/model/make_cases.py --depth $(HISTORY_DEPTH) --out tests/cases/eco2 $(addprefix --only ,$(ECO_CASES))
 
 model-test:
 	python3 $(SOURCES)/model/test_greylock_model.py
diff -ruN a/tb/greylock_dbe_tb.sv b/tb/greylock_dbe_tb.sv
--- a/tb/greylock_dbe_tb.sv
+++ b/tb/greylock_dbe_tb.sv
@@ -9,7 +9,7 @@
   localparam int SAMPLE_WORDS = 1 << 17;
   localparam int COMMAND_WORDS = 1 << 14;
   localparam int PACKET_WORDS = 1 << 15;
-  localparam int EPOCHS = 4;
+  localparam int EPOCHS = 32;
   localparam int POSTS = 1024;
   localparam int DUMPS = 4096;
 
@@ -36,6 +36,10 @@
   localparam logic [7:0] OP_POST_REPEAT = 8'h1E;
   localparam logic [7:0] OP_STATUS_FORM = 8'h1F;
   localparam logic [7:0] OP_FORM_CHECK = 8'h20;
+  localparam logic [7:0] OP_PHASE_RESET = 8'h21;
+  localparam logic [7:0] OP_CUT_RESET = 8'h22;
+
+  localparam int READY_BUDGET = 3;
 
   localparam logic [31:0] ABORT_WORD = 32'hF000_0000;
   localparam logic [7:0] REQUEST_STATUS = 8'h08;
@@ -44,10 +48,6 @@
   localparam int DUMP_INTERVAL_LIMIT = 1030;
   localparam int SHORTEST_DUMP_CYCLES = 4 * 256;
 
-  // The crossing reset reaches the link side synchronously, a few link cycles after
-  // core_rst_n falls, so the ports are judged only after this many cycles
-  localparam int RESET_SETTLE_LINK_CYCLES = 8;
-
   // Inputs change this long after their clock edge, so that the delayed clocks of a
   // netlist never see them change at the edge
   localparam realtime CORE_DRIVE_NS = 1.0;
@@ -152,6 +152,7 @@
   int   dump_counter = 0;
   int   drop_slack = 0;
   int   ready_mode = 1;
+  int   ready_budget = 0;
   bit   monitor_on = 1'b0;
   int   epoch = 0;
 
@@ -203,6 +204,12 @@
   bit  sender_queued = 1'b0;
   int  sender_slot = 0;
   int  sender_wait = 0;
+  longint words_taken = 0;
+
+  // Offered words withdrawn once a number of them are taken after a core reset
+  bit     burst_armed = 1'b0;
+  longint burst_release_words = 0;
+  int     burst_after = 0;
 
   bit  rx_in_packet = 1'b0;
   int  rx_index = 0;
@@ -215,6 +222,7 @@
   int  rx_mismatches = 0;
   bit  rx_cut_allowed = 1'b0;
   bit  rx_cut_required = 1'b0;
+  bit  rx_abort_open = 1'b0;
   int  rx_taken = 0;
   int  packets_received = 0;
   int  packets_cut = 0;
@@ -352,6 +360,7 @@
     rx_mismatches = 0;
     rx_cut_allowed = 1'b0;
     rx_cut_required = 1'b0;
+    rx_abort_open = 1'b0;
     rx_form = 1'b1;
     rx_place = place;
   endfunction
@@ -400,6 +409,33 @@
     form_place = rx_place;
   endfunction
 
+  // End a cut packet. Under form checks it counts as answered, since it was neither dropped
+  // nor counted, unless it belongs to an epoch that has already ended.
+  function automatic void packet_cut();
+    rx_in_packet = 1'b0;
+    rx_abort_open = 1'b0;
+    packets_cut++;
+    last_sequence[rx_epoch] = rx_sequence;
+    if (rx_form && rx_epoch == epoch) begin
+      form_arrived++;
+      form_place = rx_place;
+    end
+  endfunction
+
+  // Start the form checks of a new epoch, whose sequence numbers and counters restart at 0
+  function automatic void form_restart();
+    $display("bench: [%0d] epoch %0d ends: %0d status requests taken, %0d answered by whole packets, the others discarded by the core reset",
+             cycle, epoch - 1, form_taken, form_arrived);
+    if (form_floor >= 0) fail($sformatf("status request %0d was never answered", form_floor));
+    form_base = 0;
+    form_taken = 0;
+    form_arrived = 0;
+    form_place = -1;
+    form_floor = -1;
+    form_drops_base = 0;
+    form_since_check = 0;
+  endfunction
+
   // Receive one telemetry word
   function automatic void receive(logic [31:0] word, logic last);
     logic [31:0] wanted;
@@ -408,6 +444,14 @@
     int length;
     int number;
 
+    // Take a word that comes where a cut packet's abort word belongs as the next packet's
+    // header, so that one missing abort word gives one error
+    if (rx_in_packet && rx_cut_required && word != ABORT_WORD && !rx_abort_open) begin
+      fail($sformatf("packet seq %0d, cut by a reset, not ended by an abort word (got %08h)",
+                     rx_sequence, word));
+      rx_in_packet = 1'b0;
+    end
+
     if (!rx_in_packet) begin
       if (word == ABORT_WORD) begin
         fail("abort word outside a cut packet");
@@ -448,23 +492,47 @@
       rx_mismatches = 0;
       rx_cut_allowed = 1'b0;
       rx_cut_required = 1'b0;
+      rx_abort_open = 1'b0;
       rx_form = 1'b0;
       if (kind == 1) band_header_arrived(rx_dump);
       return;
     end
 
-    // Cut packet
-    if (word == ABORT_WORD && last && rx_cut_allowed) begin
-      $display("bench: [%0d] packet seq %0d cut after %0d of %0d words by an abort word", cycle,
-               rx_sequence, rx_index, rx_length);
+    // Cut packet, framed as the host frames it. With two or more words left an abort word with
+    // tlm_last comes before the place that the length gives. With one left an abort word
+    // without tlm_last takes that place and a second abort word ends the packet one place
+    // later. A packet cut by a reset that ends where its length says reads as whole.
+    if (word == ABORT_WORD && rx_cut_allowed) begin
+      if (rx_abort_open && last) begin
+        $display("bench: [%0d] packet seq %0d cut after %0d of %0d words by two abort words", cycle,
+                 rx_sequence, rx_index, rx_length);
+        packet_cut();
+      end else if (!rx_abort_open && last && rx_index + 1 < rx_length) begin
+        $display("bench: [%0d] packet seq %0d cut after %0d of %0d words by an abort word", cycle,
+                 rx_sequence, rx_index, rx_length);
+        packet_cut();
+      end else if (!rx_abort_open && !last && rx_index + 1 == rx_length) begin
+        rx_abort_open = 1'b1;
+      end else if (!rx_abort_open && last) begin
+        fail($sformatf("packet seq %0d, cut by a reset with one word left, ends with tlm_last where its length puts it and reads as whole",
+                       rx_sequence));
+        rx_in_packet = 1'b0;
+      end else begin
+        fail($sformatf("packet seq %0d, cut by a reset, has an abort word without tlm_last after %0d of %0d words",
+                       rx_sequence, rx_index, rx_length));
+        rx_in_packet = 1'b0;
+      end
+      return;
+    end
+    if (rx_abort_open) begin
+      fail($sformatf("packet seq %0d: the abort word without tlm_last is followed by %08h (tlm_last %0d)",
+                     rx_sequence, word, last));
       rx_in_packet = 1'b0;
-      packets_cut++;
-      last_sequence[rx_epoch] = rx_sequence;
       return;
     end
-    if (rx_cut_required) begin
-      fail($sformatf("packet seq %0d, cut by a reset, not ended by an abort word (got %08h)",
-                     rx_sequence, word));
+    if (word == ABORT_WORD && last && rx_index + 1 < rx_length) begin
+      fail($sformatf("abort word ends packet seq %0d after %0d of %0d words, but no reset cut it",
+                     rx_sequence, rx_index, rx_length));
       rx_in_packet = 1'b0;
       return;
     end
@@ -569,13 +637,14 @@
       $display("bench: [%0d] out of reset", cycle);
     end
 
-    // Check the ports while a reset is held and in the first cycle after it
+    // Check the ports at every edge while a reset is held and in the first cycle after it
     if (link_edges > 4) begin
-      if (!link_rst_n && link_rst_seen && (cmd_ready || tlm_valid)) begin
+      if (!link_rst_n && (cmd_ready || tlm_valid)) begin
         fail($sformatf("cmd_ready %0d, tlm_valid %0d during the link reset", cmd_ready, tlm_valid));
       end
-      if (!core_rst_n && core_rst_edges >= RESET_SETTLE_LINK_CYCLES && (cmd_ready || tlm_valid)) begin
-        fail($sformatf("cmd_ready %0d, tlm_valid %0d during the core reset", cmd_ready, tlm_valid));
+      if (!core_rst_n && (cmd_ready || tlm_valid)) begin
+        fail($sformatf("cmd_ready %0d, tlm_valid %0d at link edge %0d of the core reset", cmd_ready,
+                       tlm_valid, core_rst_edges + 1));
       end
       if ((link_rst_n && link_rst_seen) || (core_rst_n && core_rst_seen)) begin
         if (cmd_ready || tlm_valid) begin
@@ -592,6 +661,7 @@
         if (core_rst_n && core_rst_seen && monitor_on && core_reset_done > 0) begin
           epoch++;
           if (epoch >= EPOCHS) fail("too many core resets");
+          if (form_mode) form_restart();
         end
       end
     end
@@ -614,6 +684,7 @@
       if (tlm_valid && tlm_ready) begin
         receive(tlm_data, tlm_last);
         rx_taken++;
+        if (ready_budget > 0) ready_budget--;
       end
       previous_pending = tlm_valid && !tlm_ready;
       previous_data = tlm_data;
@@ -633,6 +704,7 @@
     end else begin
       if (cmd_valid && cmd_ready && sender_busy) begin
         sender_accepted++;
+        words_taken++;
         if (form_mode) form_request_taken();
         if (sender_accepted == sender_count) begin
           sender_busy = 1'b0;
@@ -643,6 +715,13 @@
         if (core_release_done != core_release_requests) begin
           start_packet(core_release_offset, core_release_count, 1'b0, 1'b0);
           core_release_done++;
+        end else if (post_read != post_write && burst_armed &&
+                     words_taken - burst_release_words >= burst_after) begin
+          $display("bench: [%0d] %0d words taken after the core reset, the rest withdrawn", cycle,
+                   words_taken - burst_release_words);
+          burst_armed = 1'b0;
+          post_repeat[post_read % POSTS] = 0;
+          post_read++;
         end else if (post_read != post_write && sender_wait > 0) begin
           sender_wait--;
         end else if (post_read != post_write) begin
@@ -731,6 +810,7 @@
     case (ready_mode)
       0: tlm_ready <= #(LINK_DRIVE_NS) 1'b0;
       1: tlm_ready <= #(LINK_DRIVE_NS) 1'b1;
+      READY_BUDGET: tlm_ready <= #(LINK_DRIVE_NS) ready_budget > 0;
       default: tlm_ready <= #(LINK_DRIVE_NS) ready_lfsr[1:0] != 2'b00;
     endcase
   end
@@ -764,6 +844,124 @@
     if (core_release_valid) core_release_requests++;
   endtask
 
+  // Core reset at a set phase after a link edge, with command words offered back to back
+  // across it. Words still in the command FIFO and packets not yet sent when it falls are
+  // discarded (Greylock-DBE specification, section Resets), so only the words taken after
+  // cmd_ready rises again must be answered.
+  int     phase_before = 0;
+  int     phase_after = 0;
+  int     phase_hold_ns = 0;
+  int     phase_ps = 0;
+
+  task automatic phase_reset_task();
+    longint start;
+    int words_before = phase_before;
+    int words_after = phase_after;
+    int hold_ns = phase_hold_ns;
+    int offset_ps = phase_ps;
+    start = words_taken;
+    while (words_taken - start < words_before) @(posedge link_clk);
+    @(posedge link_clk);
+    #(offset_ps / 1000.0);
+    core_rst_n = 1'b0;
+    $display("bench: [%0d] core reset %0.3f ns after a link edge, for %0d ns, %0d words taken before it",
+             cycle, offset_ps / 1000.0, hold_ns, words_taken - start);
+    #(hold_ns);
+    core_rst_n = 1'b1;
+    burst_release_words = words_taken;
+    burst_after = words_after;
+    burst_armed = 1'b1;
+    core_reset_done++;
+  endtask
+
+  // Reset pulse on a telemetry packet held after a set number of its words. tlm_ready takes
+  // exactly those words, then stays low through the pulse. With cut_hold_ready it stays low
+  // after the pulse too, until the script raises it, so the first abort word waits at the port.
+  // With cut_gap set, the other domain's reset is pulsed cut_gap link cycles after that word
+  // and cmd_ready are seen, for cut_second_ns. The two resets do not overlap, so the abort
+  // words must still come ahead of any later packet.
+  bit     cut_link = 1'b0;
+  bit     cut_hold_ready = 1'b0;
+  int     cut_taken = 0;
+  int     cut_hold_ns = 0;
+  int     cut_gap = 0;
+  int     cut_second_ns = 0;
+
+  // Pulse one reset, each domain at its own phase of the link cycle
+  task automatic cut_pulse(bit on_link, int hold_ns, string note);
+    @(posedge link_clk);
+    #(on_link ? 13.5 : 6.5);
+    $display("bench: [%0d] %s reset for %0d ns, %s", cycle, on_link ? "link" : "core", hold_ns, note);
+    if (on_link) link_rst_n = 1'b0;
+    else core_rst_n = 1'b0;
+    #(hold_ns);
+    if (on_link) begin
+      link_rst_n = 1'b1;
+    end else begin
+      core_rst_n = 1'b1;
+      core_reset_done++;
+    end
+  endtask
+
+  task automatic cut_reset_task();
+    bit on_link = cut_link;
+    bit hold_ready = cut_hold_ready;
+    int taken = cut_taken;
+    int hold_ns = cut_hold_ns;
+    int gap = cut_gap;
+    int second_ns = cut_second_ns;
+    bit one_left;
+    string abort_kind;
+    int wait_cycles;
+    ready_budget = taken;
+    ready_mode = READY_BUDGET;
+    do begin
+      @(posedge link_clk);
+      #1;
+    end while (ready_budget > 0 || !tlm_valid);
+    if (!rx_in_packet || rx_index + 1 != taken) begin
+      fail($sformatf("%0d words of a packet should be taken before the reset pulse, %0d were",
+                     taken, rx_in_packet ? rx_index + 1 : 0));
+    end
+    one_left = rx_index + 1 == rx_length;
+    abort_kind = one_left ? "without" : "with";
+    cut_pulse(on_link, hold_ns, $sformatf("%0d of the %0d words of packet seq %0d taken", rx_index + 1,
+                                          rx_length + 1, rx_sequence));
+    if (!hold_ready) begin
+      repeat (4) @(posedge link_clk);
+      ready_mode = 1;
+      return;
+    end
+
+    // Hold tlm_ready low and see the first abort word offered
+    ready_mode = 0;
+    wait_cycles = 0;
+    do begin
+      @(posedge link_clk);
+      #1;
+      wait_cycles++;
+    end while (!(tlm_valid && (gap == 0 || cmd_ready)) && wait_cycles < 200);
+    if (!tlm_valid || tlm_data != ABORT_WORD || tlm_last == one_left) begin
+      fail($sformatf("after the reset the link offers %08h (tlm_valid %0d, tlm_last %0d), not an abort word %s tlm_last",
+                     tlm_data, tlm_valid, tlm_last, abort_kind));
+    end else begin
+      $display("bench: [%0d] abort word %s tlm_last offered, tlm_ready held low", cycle, abort_kind);
+    end
+    if (gap == 0) return;
+
+    // Pulse the other domain's reset while that word waits
+    if (!cmd_ready) begin
+      fail($sformatf("cmd_ready still low %0d link cycles after the %s reset, so the %s reset would not be a separate one",
+                     wait_cycles, on_link ? "link" : "core", on_link ? "core" : "link"));
+    end
+    repeat (gap - 1) @(posedge link_clk);
+    if (!tlm_valid || tlm_data != ABORT_WORD) begin
+      fail($sformatf("the abort word was withdrawn before the %s reset (tlm_valid %0d, tlm_data %08h)",
+                     on_link ? "core" : "link", tlm_valid, tlm_data));
+    end
+    cut_pulse(!on_link, second_ns, $sformatf("%0d link cycles after the abort word was offered", gap));
+  endtask
+
   // Full-load window. A mark takes effect at the core edge at which the block takes the
   // next sample entry, so a window placed inside a continuous drive starts and ends on
   // whole samples.
@@ -846,7 +1044,7 @@
     if (link_reset_done != link_reset_requests) fail("a link reset never fired");
     if (rx_in_packet) fail($sformatf("the link went quiet inside packet seq %0d", rx_sequence));
     if (sender_busy || post_read != post_write) fail("command packets were never taken");
-    if (epoch != last_epoch) fail($sformatf("epoch %0d at the end, cases end in epoch %0d", epoch, last_epoch));
+    if (!form_mode && epoch != last_epoch) fail($sformatf("epoch %0d at the end, cases end in epoch %0d", epoch, last_epoch));
     for (int s = 0; s < 256; s++) begin
       if (expected_offset[last_epoch][s] >= 0) begin
         last = s;
@@ -877,6 +1075,7 @@
     int quiet;
     int length;
     int repeats;
+    int probe;
 
     // Assert both resets before the first clock edge. They fall rather than start low, so
     // that the asynchronous resets act on a random start at once.
@@ -893,8 +1092,11 @@
       $finish;
     end
 
-    // Load the case
-    path = {"tests/cases/eco1/", test_name};
+    // Load the case. ECO 2's own cases lie in tests/cases/eco2, the others in tests/cases/eco1.
+    path = {"tests/cases/eco2/", test_name};
+    probe = $fopen({path, "/script.hex"}, "r");
+    if (probe == 0) path = {"tests/cases/eco1/", test_name};
+    else $fclose(probe);
     $readmemh({path, "/script.hex"}, script);
     $readmemh({path, "/samples.hex"}, samples);
     $readmemh({path, "/commands.hex"}, commands);
@@ -1002,6 +1204,28 @@
           form_expected = b;
           form_checks++;
         end
+        OP_PHASE_RESET: begin
+          phase_before = a >> 12;
+          phase_after = a & 12'hFFF;
+          phase_hold_ns = b >> 16;
+          phase_ps = b & 16'hFFFF;
+          core_reset_requests++;
+          fork
+            phase_reset_task();
+          join_none
+        end
+        OP_CUT_RESET: begin
+          cut_link = a[23];
+          cut_hold_ready = a[22];
+          cut_gap = (a >> 16) & 6'h3F;
+          cut_taken = a & 16'hFFFF;
+          cut_hold_ns = b & 16'hFFFF;
+          cut_second_ns = b >> 16;
+          if (!cut_link || cut_gap != 0) core_reset_requests++;
+          fork
+            cut_reset_task();
+          join_none
+        end
         OP_TLM_READY: ready_mode = a;
         OP_LATENCY_LIMIT: latency_limit = b;
         OP_DUMP_COUNTER: dump_counter = b;
