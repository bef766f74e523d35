# ECO 1: calibration dumps, on release 1.0's final database

ECO_BUILD := build/greylock_dbe_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/greylock_dbe_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_CHANGED_MODULES := $(sort $(basename $(notdir $(shell sed -n 's|^+++ b/rtl/\([a-z_0-9]*\.sv\).*|\1|p' eco/rtl.patch))))
ECO_RTL_GLOB := $(ECO_SRC)/rtl/*.sv
ECO_SYNTH := $(ECO_BUILD)/synth/$(BLOCK).v
ECO_SPLICE := $(ECO_BUILD)/splice/$(BLOCK).odb
ECO_PLACED := $(ECO_BUILD)/place/$(BLOCK).odb
ECO_FINAL_ODB := $(ECO_BUILD)/final/$(BLOCK).odb
ECO_CHAINS := $(ECO_BUILD)/scan/chains.txt
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS = $(MACRO_NAMES:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
ECO_JSON = yosys -q -p "read_liberty -lib $(ECO_LIBERTY); $(foreach lib,$(ECO_MACRO_LIBS),read_liberty -lib $(lib);) \
	read_verilog $(1); hierarchy -top $(BLOCK); write_json $(2)"

.PHONY: eco1-sources eco1-synth eco1-splice eco1-place eco1-prove-selftest eco1-final eco1-bench \
	eco1-signoff eco1-checks eco1-xcheck eco1-scan-shift eco1-pin-order eco1-pin-order-selftest

# Patched sources
# rtl/, tb/ and model/ stay as release 1.0 has them, and the patches apply
# to a copy, which the ECO level's design.json names.
eco1-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs: FORCE
	$(call hash_inputs,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
	@echo "eco1: sources patched in $(ECO_SRC)"

# Synthesis of the patched RTL, with the release's mapping of the modules
# that the patch leaves alone
eco1-synth: $(ECO_SYNTH)

$(ECO_BUILD)/synth/inputs: $(ECO_SRC)/applied $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(RTL_FILES) $(ECO_RTL_GLOB) eco/synth.tcl flow/synth.tcl $(SETUP_FILES),HISTORY_DEPTH=$(HISTORY_DEPTH))

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) ECO_RTL_FILES="$$(echo $(ECO_RTL_GLOB))" ECO_CHANGED_MODULES="$(ECO_CHANGED_MODULES)" \
	    yosys -q -l $(ECO_BUILD)/logs/synth.log -c eco/synth.tcl
	cmp -s $(ECO_BUILD)/synth/release.v $(SYNTH_NETLIST) \
	    || { echo "eco1: the release RTL maps differently from release 1.0's netlist"; exit 1; }
	$(call ECO_JSON,$(ECO_BUILD)/synth/release.v,$(ECO_BUILD)/synth/release.json)
	$(call ECO_JSON,$@,$(ECO_BUILD)/synth/$(BLOCK).json)

# Splice, placement of the new cells, and the proof before routing
eco1-splice: $(ECO_SPLICE)
eco1-place: $(ECO_PLACED)

$(ECO_BUILD)/splice/inputs: $(ECO_SYNTH) $(FINAL_GDS) FORCE
	$(call hash_inputs,$(ECO_SYNTH) $(FINAL_ODB) $(BUILD_DIR)/scan/chains.txt eco/splice.py eco/netlist.py $(SETUP_FILES))

$(ECO_SPLICE): $(ECO_BUILD)/splice/inputs
	ECO_BASE_ODB=$(FINAL_ODB) ECO_RELEASE_JSON=$(ECO_BUILD)/synth/release.json \
	ECO_PATCHED_JSON=$(ECO_BUILD)/synth/$(BLOCK).json ECO_CHAINS_IN=$(BUILD_DIR)/scan/chains.txt \
	ECO_OUT_DIR=$(ECO_BUILD)/splice ECO_LIBERTY=$(ECO_LIBERTY) \
	    openroad -python -exit -no_splash eco/splice.py > $(ECO_BUILD)/logs/splice.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/splice.log; exit 1; }
	@grep "eco1 splice" $(ECO_BUILD)/logs/splice.log
	@mkdir -p $(ECO_BUILD)/scan
	cp $(ECO_BUILD)/splice/chains.txt $(ECO_CHAINS)

$(ECO_BUILD)/place/inputs: $(ECO_SPLICE) FORCE
	$(call hash_inputs,$(ECO_SPLICE) eco/place.tcl eco/prove.py eco/netlist.py flow/cell_places.tcl $(SETUP_FILES))

$(ECO_PLACED): $(ECO_BUILD)/place/inputs
	BUILD_DIR=$(ECO_BUILD) ECO_SPLICE_DIR=$(ECO_BUILD)/splice \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/place.log eco/place.tcl
	$(call ECO_JSON,$(ECO_BUILD)/place/$(BLOCK).v,$(ECO_BUILD)/place/$(BLOCK).json)
	python3 eco/prove.py --reference $(ECO_BUILD)/synth/$(BLOCK).json \
	    --implementation $(ECO_BUILD)/place/$(BLOCK).json --liberty $(ECO_LIBERTY) \
	    --report $(ECO_BUILD)/reports/eco1.prove.txt

# The proof must fail on release 1.0's own netlist, which lacks the change
eco1-prove-selftest: $(ECO_SYNTH) $(FINAL_GDS)
	@mkdir -p $(ECO_BUILD)/selftest
	$(call ECO_JSON,$(BUILD_DIR)/final/$(BLOCK).v,$(ECO_BUILD)/selftest/release_final.json)
	@if python3 eco/prove.py --reference $(ECO_BUILD)/synth/$(BLOCK).json \
	    --implementation $(ECO_BUILD)/selftest/release_final.json --liberty $(ECO_LIBERTY) \
	    --report $(ECO_BUILD)/selftest/prove.txt > $(ECO_BUILD)/selftest/prove.log 2>&1; then \
	    echo "selftest: the proof passed release 1.0's netlist"; exit 1; \
	else echo "selftest: failed as it must: $$(grep FAIL $(ECO_BUILD)/selftest/prove.log)"; fi

-include eco/finish.mk

# Bench of the patched design, as the ECO level's sign-off runs it
eco1-bench: eco1-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# Four-state run on the patched RTL
eco1-xcheck: eco1-sources
	@mkdir -p $(ECO_BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(ECO_BUILD)/xcheck/xcheck.vvp -s xcheck_tb \
		$(ECO_RTL_GLOB) tb/models/kit_cells.sv $(XCHECK_SRAMS) tests/xcheck/xcheck_tb.sv \
		> $(ECO_BUILD)/xcheck/compile.log 2>&1 || { grep -v "sorry: constant selects" $(ECO_BUILD)/xcheck/compile.log | tail -20; exit 1; }
	vvp -n $(ECO_BUILD)/xcheck/xcheck.vvp | tee $(ECO_BUILD)/xcheck/run.log | grep XCHECK
	@grep -q "^XCHECK PASS" $(ECO_BUILD)/xcheck/run.log

# Shift flush through the ECO's chains on its final netlist
eco1-scan-shift: $(ECO_FINAL_ODB)
	python3 tests/scan/run_shift.py --odb $(ECO_FINAL_ODB) --chains $(ECO_CHAINS)

# Sign-off of the ECO and the project's own checks on its database
eco1-signoff: eco1-final eco1-sources eco1-frozen
	signoff run $(ECO_CONFIG) --record -j 6

# The kit's extra DRC rules (with the main ones) on each level's GDS, outside
# the sign-off runs, which leave them out as at a release: on ECO 1's GDS,
# and on release 1.0's with the same settings. On ECO 1's GDS they took two
# hours on eight threads (run 31); the command exits 1 on any marker.
ECO_DRC_CONFIG := signoff/greylock_dbe_eco1_drc.toml
ECO_DRC_THREADS ?= 8

.PHONY: eco1-drc-extra release-drc-extra

ECO_DRC_EXTRA = signoff run $(ECO_DRC_CONFIG) --only drc -j $(ECO_DRC_THREADS) --out build/signoff/eco1_drc_extra

eco1-drc-extra: eco1-final
	$(ECO_DRC_EXTRA)

release-drc-extra: final
	signoff run $(ECO_DRC_CONFIG) --only drc -j $(ECO_DRC_THREADS) -D final=$(BUILD_DIR)/final \
	    --out build/signoff/release_drc_extra

# make eco1-checks beside the kit's extra DRC rules on ECO 1's GDS (two hours
# on eight threads, run 31), once the ECO's layout is up to date. The DRC
# runs as a plain command, so that only one make walks the stages' input
# hashes; its output goes to its log, shown at its end. The target fails
# when either step fails. It was seen failing with a missing DRC
# configuration (ECO_DRC_CONFIG) and with an unknown checks target
# (ECO1_CHECKS), and passing with two passing steps named in their place.
ECO1_CHECKS ?= eco1-checks
ECO1_DRC_COMMAND ?= $(ECO_DRC_EXTRA)
ECO_DRC_EXTRA_LOG ?= build/signoff/eco1_drc_extra.log

.PHONY: eco1-closing-checks

# Make runs a line that names the MAKE variable even under -n, so a dry run only
# prints the DRC command here, and does not start it.
ECO_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

eco1-closing-checks: eco1-final
	$(if $(ECO_DRY_RUN),echo "$(ECO1_DRC_COMMAND) > $(ECO_DRC_EXTRA_LOG) 2>&1 &"; $(MAKE) $(ECO1_CHECKS); exit 0;) \
	mkdir -p $(dir $(ECO_DRC_EXTRA_LOG)); rm -f $(ECO_DRC_EXTRA_LOG).rc; \
	{ $(ECO1_DRC_COMMAND) > $(ECO_DRC_EXTRA_LOG) 2>&1; echo $$? > $(ECO_DRC_EXTRA_LOG).rc; } & \
	$(MAKE) $(ECO1_CHECKS); checks=$$?; wait; drc=$$(cat $(ECO_DRC_EXTRA_LOG).rc); \
	echo "eco1: extra-rule DRC ($(ECO_DRC_EXTRA_LOG), exit $$drc):"; tail -n 5 $(ECO_DRC_EXTRA_LOG); \
	echo "eco1: $(ECO1_CHECKS) exit $$checks"; test "$$checks" = 0 && test "$$drc" = 0

ECO_TARGETS = TARGET_DATABASE=$(ECO_FINAL_ODB) TARGET_CHAINS=$(ECO_CHAINS) TARGET_BUILD=build/targets_eco1
ECO_REPORTS = REPORT_FINAL_DIR=$(ECO_BUILD)/final REPORT_SCAN_DIR=$(BUILD_DIR)/scan REPORT_DIR=$(ECO_BUILD)/reports
ECO_VIEWS = VIEWS_FINAL=$(ECO_BUILD)/final VIEWS_OUT=$(ECO_BUILD)/views VIEWS_SCAN_CHAINS=$(ECO_CHAINS)

eco1-checks: $(ECO_FINAL_ODB)
	$(MAKE) eco1-scan-shift
	$(MAKE) check-hold HOLD_DATABASE=$(ECO_FINAL_ODB)
	$(MAKE) eco1-xcheck
	$(MAKE) idle-power shift-ir ir-maps macro-supply $(ECO_TARGETS)
	$(MAKE) supply-current $(ECO_TARGETS) SUPPLY_IR_FOLDER=build/signoff/greylock_dbe_eco1/ir
	$(MAKE) layout-picture shift-hold-groups tie-report $(ECO_REPORTS)
	$(MAKE) views $(ECO_VIEWS)
	$(MAKE) eco1-pin-order eco1-pin-order-selftest eco1-prove-selftest eco1-frozen-selftest
	$(MAKE) eco1-release-check-selftest
	$(MAKE) targets-selftest $(ECO_TARGETS) SUPPLY_IR_FOLDER=build/signoff/greylock_dbe_eco1/ir

# Pin order of the ECO's views against release 1.0's
# The release's pin order is written by the views' own script from its
# final database, and every line below the header must be the same.
ECO_RELEASE_PINS := $(BUILD_DIR)/views.pins
ECO_PIN_ORDER = tail -n +4 $(1) > $(1).body; tail -n +4 $(2) > $(2).body; \
	diff $(1).body $(2).body > /dev/null

$(ECO_RELEASE_PINS)/pin_order.txt: $(FINAL_ODB)
	@mkdir -p $(ECO_RELEASE_PINS) $(ECO_RELEASE_PINS).work
	BLOCK=$(BLOCK) BUILD_DIR=$(ECO_RELEASE_PINS).work VIEWS_FINAL=$(BUILD_DIR)/final VIEWS_OUT=$(ECO_RELEASE_PINS) \
	VIEWS_WORK=$(ECO_RELEASE_PINS).work VIEWS_SCAN_CHAINS=$(BUILD_DIR)/scan/chains.txt \
	    $(OPENROAD) scripts/views/block_views.tcl > $(ECO_RELEASE_PINS).work/block_views.log 2>&1 \
	    || { tail -20 $(ECO_RELEASE_PINS).work/block_views.log; exit 1; }

eco1-pin-order: $(ECO_RELEASE_PINS)/pin_order.txt
	@test -f $(ECO_BUILD)/views/pin_order.txt || { echo "eco1: no pin order in $(ECO_BUILD)/views"; exit 1; }
	@if $(call ECO_PIN_ORDER,$(ECO_RELEASE_PINS)/pin_order.txt,$(ECO_BUILD)/views/pin_order.txt); then \
	    echo "eco1: pin order equal to release 1.0's"; \
	else echo "eco1: pin order differs from release 1.0's"; exit 1; fi

# The comparison must fail on a pin order with two pins swapped
eco1-pin-order-selftest: eco1-pin-order
	@mkdir -p $(ECO_BUILD)/selftest
	awk 'NR == 10 {held = $$0; next} NR == 11 {print; print held; next} {print}' \
	    $(ECO_BUILD)/views/pin_order.txt > $(ECO_BUILD)/selftest/pin_order.txt
	@if $(call ECO_PIN_ORDER,$(ECO_RELEASE_PINS)/pin_order.txt,$(ECO_BUILD)/selftest/pin_order.txt); then \
	    echo "selftest: two swapped pins passed"; exit 1; \
	else echo "selftest: two swapped pins failed as they must"; fi

# Frozen table of the ECO level against release 1.0's final database
# eco/frozen_except.py writes it from the two final databases and the
# splice's lists; the committed copy must equal what they give.
ECO_FROZEN := signoff/greylock_dbe_eco1_frozen.toml
ECO_FROZEN_RUN = ECO_RELEASE_ODB=$(FINAL_ODB) ECO_FINAL_ODB=$(or $(3),$(ECO_FINAL_ODB)) ECO_SPLICE_DIR=$(1) \
	ECO_FROZEN_TOML=$(2) openroad -python -exit -no_splash eco/frozen_except.py

.PHONY: eco1-frozen eco1-frozen-update eco1-frozen-selftest

eco1-frozen: $(ECO_FINAL_ODB)
	@mkdir -p $(ECO_BUILD)/frozen
	$(call ECO_FROZEN_RUN,$(ECO_BUILD)/splice,$(ECO_BUILD)/frozen/frozen.toml)
	@if cmp -s $(ECO_BUILD)/frozen/frozen.toml $(ECO_FROZEN); then \
	    echo "eco1: $(ECO_FROZEN) equals the databases' frozen table"; \
	else diff $(ECO_FROZEN) $(ECO_BUILD)/frozen/frozen.toml | head -20; \
	    echo "eco1: $(ECO_FROZEN) differs from the databases' frozen table (make eco1-frozen-update)"; exit 1; fi

eco1-frozen-update: $(ECO_FINAL_ODB)
	$(call ECO_FROZEN_RUN,$(ECO_BUILD)/splice,$(ECO_FROZEN))

# Copy of the ECO's final database with one release cell moved by a site
ECO_MOVED_ODB := $(ECO_BUILD)/selftest/moved.odb

$(ECO_MOVED_ODB): $(ECO_FINAL_ODB) eco/move_cell.tcl
	@mkdir -p $(@D)
	DATABASE=$(ECO_FINAL_ODB) CELL=place18609 OUTPUT=$@ \
	    openroad -exit -no_init -no_splash eco/move_cell.tcl > $(@D)/move_cell.log 2>&1 \
	    || { tail -5 $(@D)/move_cell.log; exit 1; }

# The table's writer must fail when a release cell is gone that the splice
# did not sweep (here the first swept cell is left off the splice's list),
# and when a release cell moved (here one release cell, moved by a site)
eco1-frozen-selftest: $(ECO_FINAL_ODB)
	@rm -rf $(ECO_BUILD)/selftest/splice && mkdir -p $(ECO_BUILD)/selftest/splice
	cp $(ECO_BUILD)/splice/new_cells.txt $(ECO_BUILD)/selftest/splice/
	tail -n +2 $(ECO_BUILD)/splice/swept_cells.txt > $(ECO_BUILD)/selftest/splice/swept_cells.txt
	@if $(call ECO_FROZEN_RUN,$(ECO_BUILD)/selftest/splice,$(ECO_BUILD)/selftest/frozen.toml) \
	    > $(ECO_BUILD)/selftest/frozen.log 2>&1; then \
	    echo "selftest: the frozen table passed a release cell that nothing swept"; exit 1; \
	else echo "selftest: failed as it must: $$(grep 'not swept:' $(ECO_BUILD)/selftest/frozen.log | head -1)"; fi
	$(MAKE) $(ECO_MOVED_ODB)
	@if $(call ECO_FROZEN_RUN,$(ECO_BUILD)/splice,$(ECO_BUILD)/selftest/frozen_moved.toml,$(ECO_MOVED_ODB)) \
	    > $(ECO_BUILD)/selftest/frozen_moved.log 2>&1; then \
	    echo "selftest: the frozen table passed a moved release cell"; exit 1; \
	else echo "selftest: failed as it must: $$(grep 'moved:' $(ECO_BUILD)/selftest/frozen_moved.log | head -1)"; fi

# The repair stage's stop on a moved release cell (check_release_cells, run
# alone by eco/release_check.tcl) must pass the ECO's final database and stop
# on the copy with one release cell moved by a site
ECO_RELEASE_CHECK = BLOCK=$(BLOCK) BUILD_DIR=$(ECO_BUILD)/selftest/release_check DATABASE=$(1) \
	RELEASE_CELLS=$(ECO_BUILD)/eco/release_cells.txt openroad -exit -no_init -no_splash eco/release_check.tcl

.PHONY: eco1-release-check-selftest

eco1-release-check-selftest: $(ECO_FINAL_ODB) $(ECO_MOVED_ODB)
	@mkdir -p $(ECO_BUILD)/selftest/release_check
	@$(call ECO_RELEASE_CHECK,$(ECO_FINAL_ODB)) > $(ECO_BUILD)/selftest/release_check/final.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/selftest/release_check/final.log; echo "selftest: the release-cell stop failed the ECO's database"; exit 1; }
	@grep '^release cells:' $(ECO_BUILD)/selftest/release_check/final.log
	@if $(call ECO_RELEASE_CHECK,$(ECO_MOVED_ODB)) > $(ECO_BUILD)/selftest/release_check/moved.log 2>&1; then \
	    echo "selftest: the release-cell stop passed a moved release cell"; exit 1; \
	elif grep -q 'release cells moved, such as place18609' $(ECO_BUILD)/selftest/release_check/moved.log; then \
	    echo "selftest: stopped as it must: $$(grep -o '1 release cells moved.*' $(ECO_BUILD)/selftest/release_check/moved.log)"; \
	else tail -5 $(ECO_BUILD)/selftest/release_check/moved.log; echo "selftest: the release-cell stop failed for another cause"; exit 1; fi
