diff -ruN a/rtl/command_fifo.sv b/rtl/command_fifo.sv
--- a/rtl/command_fifo.sv
+++ b/rtl/command_fifo.sv
@@ -13,6 +13,7 @@
     input  logic        command_pop,
     input  logic        link_clk,
     input  logic        link_rst_n,
+    input  logic        core_reset_link_n,
     input  logic        scan_en,
     input  logic        link_block,
     input  logic        link_clear,
@@ -40,6 +41,7 @@
   logic                    packet_open;
   logic                    open_next;
   logic                    discard;
+  logic                    ready_rst_n;
 
   logic [POINTER_BITS-1:0] read_pointer;
   logic [POINTER_BITS-1:0] read_gray;
@@ -116,20 +118,26 @@
     if (!link_rst_n) begin
       write_pointer <= '0;
       write_gray    <= '0;
-      cmd_ready     <= 1'b0;
     end else if (link_clear) begin
       write_pointer <= '0;
       write_gray    <= '0;
-      cmd_ready     <= 1'b0;
-    end else begin
-      if (store) begin
-        write_pointer <= write_next;
-        write_gray    <= to_gray(write_next);
-      end
-      cmd_ready <= ~link_block & (fill_next < POINTER_BITS'(DEPTH));
+    end else if (store) begin
+      write_pointer <= write_next;
+      write_gray    <= to_gray(write_next);
     end
   end
 
+  // cmd_ready falls as soon as either reset is asserted, so no word is taken while the core
+  // is in reset. The link side's copy of the core reset is asserted asynchronously and
+  // released on link_clk no earlier than the crossing reset's request arrives, which then
+  // holds cmd_ready low through link_block until both crossings are empty.
+  assign ready_rst_n = link_rst_n & core_reset_link_n;
+
+  always_ff @(posedge link_clk or negedge ready_rst_n) begin
+    if (!ready_rst_n) cmd_ready <= 1'b0;
+    else cmd_ready <= ~link_block & (fill_next < POINTER_BITS'(DEPTH));
+  end
+
   // Present the oldest entry to the core
   synchronizer #(
       .WIDTH (POINTER_BITS),
diff -ruN a/rtl/link_bridge.sv b/rtl/link_bridge.sv
--- a/rtl/link_bridge.sv
+++ b/rtl/link_bridge.sv
@@ -57,7 +57,8 @@
 
   assign link_up = ~core_clear;
 
-  // The abort flag on the link side must outlive a link reset, so it takes the core reset
+  // The core reset on the link side: the framer's abort flags, which must outlive a link
+  // reset, take it, and cmd_ready and tlm_valid fall with it
   reset_sync u_core_reset_sync (
       .clk      (link_clk),
       .rst_n_in (core_rst_n),
@@ -77,6 +78,7 @@
       .command_pop      (command_pop),
       .link_clk         (link_clk),
       .link_rst_n       (link_rst_n),
+      .core_reset_link_n(core_reset_link_n),
       .scan_en          (scan_en),
       .link_block       (link_block),
       .link_clear       (link_clear),
diff -ruN a/rtl/telemetry_link.sv b/rtl/telemetry_link.sv
--- a/rtl/telemetry_link.sv
+++ b/rtl/telemetry_link.sv
@@ -44,31 +44,66 @@
 
   logic        open_since_link_reset;
   logic        open_since_core_reset;
+  logic        one_left_since_link_reset;
+  logic        one_left_since_core_reset;
+  logic        next_is_last;
+  logic        first_abort_offered;
+  logic        valid_rst_n;
 
   assign take        = tlm_valid & tlm_ready;
   assign output_free = ~tlm_valid | take;
 
-  // A packet partly sent when either domain resets is ended by an abort word. The two
-  // flags record the same thing, and each one survives the other domain's reset.
+  // A packet partly sent when either domain resets is ended by an abort word. Each pair of
+  // flags records whether a packet is open and whether its next word is its last; the two
+  // pairs record the same thing, and each survives the other domain's reset. Outside a take
+  // each flag is set when its partner in the other pair is set, so a pair cleared by its own
+  // reset is restored at the first link edge after that reset ends, before cmd_ready can
+  // rise again, and a later reset of the other domain still finds a pair that calls for the
+  // abort words. The word after the one taken is the skid word, else the arriving word, else
+  // the next word read, which ends the packet when one word of it remains to be read.
+  assign next_is_last = skid_valid ? skid_last : in_flight ? arrival_last : (remaining == 8'd1);
+
   always_ff @(posedge link_clk or negedge link_rst_n) begin
-    if (!link_rst_n) open_since_link_reset <= 1'b0;
-    else if (take) open_since_link_reset <= ~tlm_last;
+    if (!link_rst_n) begin
+      open_since_link_reset     <= 1'b0;
+      one_left_since_link_reset <= 1'b0;
+    end else begin
+      if (take | open_since_core_reset) open_since_link_reset <= ~(take & tlm_last);
+      if (take | one_left_since_core_reset) one_left_since_link_reset <= ~take | (~tlm_last & next_is_last);
+    end
   end
 
   always_ff @(posedge link_clk or negedge core_reset_n) begin
-    if (!core_reset_n) open_since_core_reset <= 1'b0;
-    else if (take) open_since_core_reset <= ~tlm_last;
+    if (!core_reset_n) begin
+      open_since_core_reset     <= 1'b0;
+      one_left_since_core_reset <= 1'b0;
+    end else begin
+      if (take | open_since_link_reset) open_since_core_reset <= ~(take & tlm_last);
+      if (take | one_left_since_link_reset) one_left_since_core_reset <= ~take | (~tlm_last & next_is_last);
+    end
   end
 
-  // Only a crossing reset empties the framer while a packet is open
+  // Only a crossing reset empties the framer while a packet is open. The abort word carries
+  // tlm_last, except when the cut packet has one word left: that place then takes an abort
+  // word without tlm_last, and a second abort word ends the packet, so that tlm_last never
+  // comes where the header's length puts it and the host always sees the packet as cut.
   assign abort_needed = (open_since_link_reset | open_since_core_reset) & (remaining == 8'd0) &
                         ~in_flight & ~skid_valid & ~tlm_valid;
   assign abort_load   = ~link_block & abort_needed;
 
+  // The output register offers the abort word without tlm_last: the flags still say that the
+  // next word is the cut packet's last, which in any other word would carry tlm_last. Nothing
+  // is read while it is offered, nor in the cycle in which it is taken, so the framer stays
+  // empty and the abort word with tlm_last is the next word loaded, before any word of a
+  // packet published meanwhile.
+  assign first_abort_offered = tlm_valid & ~tlm_last &
+                               (one_left_since_link_reset | one_left_since_core_reset);
+
   // Read a published word when the output and skid registers can hold it
   assign held        = {1'b0, tlm_valid} + {1'b0, skid_valid} + {1'b0, in_flight} - {1'b0, take};
   assign room        = held <= 2'd1;
-  assign buffer_read = ~link_block & ~abort_needed & (read_pointer != published_pointer) & room;
+  assign buffer_read = ~link_block & ~abort_needed & ~first_abort_offered &
+                       (read_pointer != published_pointer) & room;
   assign buffer_read_address = read_pointer[7:0];
 
   always_ff @(posedge link_clk or negedge link_rst_n) begin
@@ -129,7 +164,7 @@
       output_last = arrival_last;
     end else begin
       output_data = ABORT_WORD;
-      output_last = 1'b1;
+      output_last = ~(one_left_since_link_reset | one_left_since_core_reset);
     end
   end
 
@@ -150,9 +185,13 @@
     end
   end
 
-  always_ff @(posedge link_clk or negedge link_rst_n) begin
-    if (!link_rst_n) tlm_valid <= 1'b0;
-    else if (link_clear) tlm_valid <= 1'b0;
+  // tlm_valid falls as soon as either reset is asserted, and stays low through link_block
+  // until both crossings are empty
+  assign valid_rst_n = link_rst_n & core_reset_n;
+
+  always_ff @(posedge link_clk or negedge valid_rst_n) begin
+    if (!valid_rst_n) tlm_valid <= 1'b0;
+    else if (link_block) tlm_valid <= 1'b0;
     else tlm_valid <= output_load | (tlm_valid & ~take);
   end
 
