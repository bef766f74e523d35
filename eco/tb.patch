diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,8 +1,11 @@
 # Greylock-DBE bench rules
 
+# Run from the project root. SOURCES holds the patched rtl/, tb/ and model/,
+# and the cases stay in the root's tests/cases/eco1.
 HISTORY_DEPTH ?= 9
-BENCH_BUILD ?= build/bench
-BENCH_TESTS ?= workload tones gaps drain resets restart backpressure history commands link_reset table_packets
+SOURCES ?= build/greylock_dbe_eco1/src
+BENCH_BUILD ?= build/greylock_dbe_eco1/bench
+BENCH_TESTS ?= workload tones gaps drain resets restart backpressure history commands link_reset table_packets calibration
 BENCH_JOBS ?= 2
 PERIOD_NS ?= 7.5
 
@@ -19,20 +22,20 @@
 	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 
 BENCH_SOURCES := \
-	$(sort $(wildcard rtl/*.sv)) \
-	tb/models/kit_cells.sv \
+	$(sort $(wildcard $(SOURCES)/rtl/*.sv)) \
+	$(SOURCES)/tb/models/kit_cells.sv \
 	$(addprefix $(SRAM_MODELS)/,$(SRAM_FILES)) \
-	tb/greylock_dbe_tb.sv
+	$(SOURCES)/tb/greylock_dbe_tb.sv
 
 BENCH_BINARY := $(BENCH_BUILD)/Vgreylock_dbe_tb
 
 .PHONY: cases model-test bench bench-build
 
 cases:
-	python3 model/make_cases.py --depth $(HISTORY_DEPTH) --out tests/cases
+	python3 $(SOURCES)/model/make_cases.py --depth $(HISTORY_DEPTH) --out tests/cases/eco1
 
 model-test:
-	python3 model/test_greylock_model.py
+	python3 $(SOURCES)/model/test_greylock_model.py
 
 bench-build: $(BENCH_BINARY)
 
diff -ruN a/tb/greylock_dbe_tb.sv b/tb/greylock_dbe_tb.sv
--- a/tb/greylock_dbe_tb.sv
+++ b/tb/greylock_dbe_tb.sv
@@ -474,7 +474,7 @@
     if (rx_offset >= 0) begin
       wanted = packets[rx_offset + rx_index];
       if (rx_type == 3 && rx_index == 1 && word[23:16] != wanted[23:16]) begin
-        $display("BENCH FAIL the status reports HISTORY_DEPTH %0d, but the cases were generated for %0d; regenerate them with: make cases HISTORY_DEPTH=%0d",
+        $display("BENCH FAIL the status reports HISTORY_DEPTH %0d, but the cases were generated for %0d; regenerate them with make_cases.py --depth %0d --out tests/cases/eco1",
                  word[23:16], depth, word[23:16]);
         $finish;
         return;
@@ -894,7 +894,7 @@
     end
 
     // Load the case
-    path = {"tests/cases/", test_name};
+    path = {"tests/cases/eco1/", test_name};
     $readmemh({path, "/script.hex"}, script);
     $readmemh({path, "/samples.hex"}, samples);
     $readmemh({path, "/commands.hex"}, commands);
