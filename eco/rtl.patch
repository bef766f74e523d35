diff -ru a/rtl/acquisition_control.sv b/rtl/acquisition_control.sv
--- a/rtl/acquisition_control.sv
+++ b/rtl/acquisition_control.sv
@@ -11,6 +11,7 @@
     input  logic        stop,
     input  logic [13:0] integration_frames,
     input  logic        dump_done,
+    input  logic        calibrate,
     output logic        step_valid,
     output logic [7:0]  step_h,
     output logic [7:0]  step_v,
@@ -19,6 +20,7 @@
     output logic        running,
     output logic        draining,
     output logic        stop_done,
+    output logic        integration_calibrate,
     output logic [15:0] partial_integrations,
     output logic [31:0] discarded_samples
 );
@@ -177,6 +179,14 @@
     end
   end
 
+  // Take CALIBRATE as the integration's last frame begins
+  // The dump then carries the value that the host held for the source it
+  // viewed, even when the host writes the next value at the switch.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) integration_calibrate <= 1'b0;
+    else if (active_step & final_frame & (position == 8'd0)) integration_calibrate <= calibrate;
+  end
+
   // Track the integration in progress and the dumps in flight
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/command_parser.sv b/rtl/command_parser.sv
--- a/rtl/command_parser.sv
+++ b/rtl/command_parser.sv
@@ -20,6 +20,7 @@
     output logic [13:0] integration_frames,
     output logic [11:0] threshold,
     output logic        spectrum_every_dump,
+    output logic        calibrate,
     output logic        coef_write,
     output logic [1:0]  coef_tap,
     output logic [7:0]  coef_address,
@@ -101,7 +102,7 @@
         value_refused = frames_valid & running;
       end
       THRESHOLD: value_bad = command_data[31:12] != 20'd0;
-      CONTROL:   value_bad = command_data[31:1] != 31'd0;
+      CONTROL:   value_bad = command_data[31:2] != 30'd0;
       default:   value_bad = 1'b1;
     endcase
   end
@@ -194,11 +195,15 @@
       integration_frames  <= 14'd4;
       threshold           <= 12'd48;
       spectrum_every_dump <= 1'b0;
+      calibrate           <= 1'b0;
     end else if (value_word & command_last & ~value_bad & ~value_refused) begin
       case (register_address)
         INTEGRATION_FRAMES: integration_frames <= command_data[13:0];
         THRESHOLD:          threshold <= command_data[11:0];
-        CONTROL:            spectrum_every_dump <= command_data[0];
+        CONTROL: begin
+          spectrum_every_dump <= command_data[0];
+          calibrate           <= command_data[1];
+        end
         default:            ;
       endcase
     end
diff -ru a/rtl/greylock_dbe.sv b/rtl/greylock_dbe.sv
--- a/rtl/greylock_dbe.sv
+++ b/rtl/greylock_dbe.sv
@@ -75,6 +75,10 @@
   logic [13:0] integration_frames;
   logic [11:0] threshold;
   logic        spectrum_every_dump;
+  logic        calibrate;
+  logic        integration_calibrate;
+  logic        rank_calibrate;
+  logic        band_flag;
   logic        coef_write;
   logic [1:0]  coef_tap;
   logic [7:0]  coef_address;
@@ -168,6 +172,7 @@
       .stop                (stop),
       .integration_frames  (integration_frames),
       .dump_done           (dump_done),
+      .calibrate           (calibrate),
       .step_valid          (step_valid),
       .step_h              (step_h),
       .step_v              (step_v),
@@ -176,6 +181,7 @@
       .running             (running),
       .draining            (draining),
       .stop_done           (stop_done),
+      .integration_calibrate(integration_calibrate),
       .partial_integrations(partial_integrations),
       .discarded_samples   (discarded_samples)
   );
@@ -289,14 +295,19 @@
       .sum_address  (sum_address),
       .threshold    (threshold),
       .history_clear(history_clear),
+      .integration_calibrate(integration_calibrate),
       .rank_valid   (rank_valid),
       .rank_address (rank_address),
       .rank_sum     (rank_sum),
       .rank_code    (rank_code),
       .rank_flag    (rank_flag),
+      .rank_calibrate(rank_calibrate),
       .history_fill (history_fill)
   );
 
+  // Clear the flags of a calibration dump
+  assign band_flag = rank_flag & ~rank_calibrate;
+
   // Bands, telemetry and commands, group 3
   band u_band (
       .clk            (group_clk[3]),
@@ -305,7 +316,7 @@
       .rank_valid     (rank_valid),
       .rank_address   (rank_address),
       .rank_sum       (rank_sum),
-      .rank_flag      (rank_flag),
+      .rank_flag      (band_flag),
       .weight_write   (weight_write),
       .weight_address (weight_address),
       .weight_data    (weight_data),
@@ -329,6 +340,7 @@
       .band_word            (band_word),
       .spectrum_request     (spectrum_request),
       .spectrum_every_dump  (spectrum_every_dump),
+      .calibrate            (calibrate),
       .status_request       (status_request),
       .running              (running),
       .draining             (draining),
@@ -371,6 +383,7 @@
       .integration_frames (integration_frames),
       .threshold          (threshold),
       .spectrum_every_dump(spectrum_every_dump),
+      .calibrate          (calibrate),
       .coef_write         (coef_write),
       .coef_tap           (coef_tap),
       .coef_address       (coef_address),
diff -ru a/rtl/ranking.sv b/rtl/ranking.sv
--- a/rtl/ranking.sv
+++ b/rtl/ranking.sv
@@ -11,11 +11,13 @@
     input  logic [7:0]  sum_address,
     input  logic [11:0] threshold,
     input  logic        history_clear,
+    input  logic        integration_calibrate,
     output logic        rank_valid,
     output logic [7:0]  rank_address,
     output logic [47:0] rank_sum,
     output logic [15:0] rank_code,
     output logic        rank_flag,
+    output logic        rank_calibrate,
     output logic [3:0]  history_fill
 );
 
@@ -42,6 +44,7 @@
   logic [7:0]            arrival_address;
   logic                  threshold_clk;
   logic [11:0]           dump_threshold;
+  logic                  dump_quiet;
 
   logic [2:0]            memory_phase;
   logic [191:0]          memory_write_data;
@@ -143,6 +146,19 @@
     dump_threshold <= threshold;
   end
 
+  // Take the calibration setting with it
+  // A calibration dump and the dump after it write nothing back. The
+  // filterbank builds the later dump's first frames from calibration samples.
+  always_ff @(posedge threshold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rank_calibrate <= 1'b0;
+      dump_quiet     <= 1'b0;
+    end else begin
+      rank_calibrate <= integration_calibrate;
+      dump_quiet     <= integration_calibrate | rank_calibrate;
+    end
+  end
+
   // Share the history port between read and write-back
   assign memory_write_data = 192'(late_word);
 
@@ -150,7 +166,7 @@
     logic       select;
     logic [7:0] address;
 
-    assign select = memory_phase[part] ? (rank_valid & ~rank_flag) : read_issue;
+    assign select = memory_phase[part] ? (rank_valid & ~rank_flag & ~dump_quiet) : read_issue;
     assign address = memory_phase[part] ? rank_address : arrival_address;
 
     sram_1p_256x64 u_memory (
@@ -325,7 +341,7 @@
 
       if (dump_end) begin
         if (clear_pending || history_clear) history_fill <= 4'd0;
-        else if (!full) history_fill <= history_fill + 4'd1;
+        else if (!full && !dump_quiet) history_fill <= history_fill + 4'd1;
       end else if (history_clear && !in_dump && !dump_start) begin
         history_fill <= 4'd0;
       end
diff -ru a/rtl/telemetry_builder.sv b/rtl/telemetry_builder.sv
--- a/rtl/telemetry_builder.sv
+++ b/rtl/telemetry_builder.sv
@@ -15,6 +15,7 @@
     input  logic [31:0] band_word,
     input  logic        spectrum_request,
     input  logic        spectrum_every_dump,
+    input  logic        calibrate,
     input  logic        status_request,
     input  logic        running,
     input  logic        draining,
@@ -299,7 +300,7 @@
       4'd1:    status_word = {8'd0, 8'(HISTORY_DEPTH), 4'd0, history_fill, 5'd0, history_full, draining, running};
       4'd2:    status_word = {18'd0, integration_frames};
       4'd3:    status_word = {20'd0, threshold};
-      4'd4:    status_word = {31'd0, spectrum_every_dump};
+      4'd4:    status_word = {30'd0, calibrate, spectrum_every_dump};
       4'd5:    status_word = dumps_ranked;
       4'd6:    status_word = {partial_integrations, dropped_packets};
       4'd7:    status_word = discarded_samples;
