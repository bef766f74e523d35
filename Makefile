# Greylock-DBE

HISTORY_DEPTH ?= 9
SIGNOFF_CONFIG := signoff/greylock_dbe.toml

.PHONY: all check signoff-bench mutants early signoff release-signoff release-antenna xcheck

all: place

include flow/flow.mk
include tb/bench.mk
include scripts/targets/targets.mk
include scripts/reports.mk
include scripts/views/views.mk
include eco/eco.mk

# Run the sign-off command on the sources alone
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

# Hold the placed database to the constraints and taps
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Build release 1.0 to GDS and sign it off beside the ECO 1 stage, then sign
# off ECO 1 beside the ECO 2 stage. The kit's extra DRC rules on ECO 2's GDS
# take longest, so they start with ECO 2's sign-off run, which the project's
# checks on both ECOs' databases and the antenna checks of release 1.0
# follow.
signoff: final
	$(MAKE) -j2 release-signoff eco1-final
	$(MAKE) -j2 eco1-signoff eco2-final
	$(MAKE) eco2-closing-checks ECO_CHECKS="eco2-signoff eco1-checks eco2-checks release-antenna"

release-signoff: final
	signoff run $(SIGNOFF_CONFIG) --record -j 6

# Release 1.0's diodes beside the macro pins and its antenna ratios with a
# diode counted from the layer that joins it
release-antenna: final
	$(MAKE) macro-diodes antenna-strict

# Four-state run: no control output may be unknown after reset
XCHECK_SRAMS := $(addprefix $(SRAM_MODELS)/,$(SRAM_FILES))

xcheck:
	@mkdir -p build/xcheck
	iverilog -g2012 -DFUNCTIONAL -o build/xcheck/xcheck.vvp -s xcheck_tb \
		$(sort $(wildcard rtl/*.sv)) tb/models/kit_cells.sv $(XCHECK_SRAMS) tests/xcheck/xcheck_tb.sv \
		> build/xcheck/compile.log 2>&1 || { grep -v "sorry: constant selects" build/xcheck/compile.log | tail -20; exit 1; }
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/run.log | grep XCHECK
	@grep -q "^XCHECK PASS" build/xcheck/run.log

# Landing checks, as CI runs them
check:
	scripts/check.sh

# Hold-buffer area against its share of the cell area, on the routed design
HOLD_DATABASE ?= build/greylock_dbe/final/greylock_dbe.odb

check-hold:
	DATABASE=$(HOLD_DATABASE) openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl
