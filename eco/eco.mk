# ECOs on the final database of the level below
# ECO 1 (calibration dumps) goes on release 1.0, ECO 2 (the link side at a
# reset) on ECO 1. Each level's targets (eco1-final, eco2-signoff, ...) run
# the generic eco-* rule below with ECO_LEVEL set.

ECO_LEVEL ?= eco1

eco1-%: FORCE
	@$(MAKE) --no-print-directory ECO_LEVEL=eco1 eco-$*

eco2-%: FORCE
	@$(MAKE) --no-print-directory ECO_LEVEL=eco2 eco-$*

ECO_BUILD := build/$(BLOCK)_$(ECO_LEVEL)
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(BLOCK)_$(ECO_LEVEL).toml

# Modules that a patch changes
eco_changed_modules = $(sort $(basename $(notdir $(shell sed -n 's|^+++ b/rtl/\([a-z_0-9]*\.sv\).*|\1|p' $(1)))))

# The level below, and where the patches lie
ifeq ($(ECO_LEVEL),eco1)
ECO_PATCH_DIR := eco
ECO_BASE_DIR := $(BUILD_DIR)
ECO_BASE_SRC := .
ECO_BASE_SYNTH := $(SYNTH_NETLIST)
ECO_BASE_JSON := $(ECO_BUILD)/synth/release.json
ECO_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
ECO_SYNTH_INPUTS = $(RTL_FILES) $(ECO_RTL_GLOB)
else ifeq ($(ECO_LEVEL),eco2)
ECO_PATCH_DIR := eco/eco2
ECO_BASE_LEVEL := eco1
ECO_BASE_DIR := build/$(BLOCK)_eco1
ECO_BASE_SRC := $(ECO_BASE_DIR)/src
ECO_BASE_SYNTH := $(ECO_BASE_DIR)/synth/$(BLOCK).v
ECO_BASE_JSON := $(ECO_BUILD)/synth/base.json
ECO_BASE_CHANGED_MODULES := $(call eco_changed_modules,eco/rtl.patch)
ECO_SOURCE_INPUTS = $(ECO_BASE_SRC)/rtl/*.sv $(ECO_BASE_SRC)/tb/*.sv $(ECO_BASE_SRC)/tb/models/*.sv $(ECO_BASE_SRC)/model/*.py
ECO_SYNTH_INPUTS = $(RTL_FILES) $(ECO_BASE_SRC)/rtl/*.sv $(ECO_RTL_GLOB)
else
$(error ECO_LEVEL is eco1 or eco2, not $(ECO_LEVEL))
endif

ECO_PATCHES := $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch $(ECO_PATCH_DIR)/model.patch
ECO_CHANGED_MODULES := $(call eco_changed_modules,$(ECO_PATCH_DIR)/rtl.patch)
ECO_BASE_ODB := $(ECO_BASE_DIR)/final/$(BLOCK).odb
ECO_BASE_GDS := $(ECO_BASE_DIR)/final/$(BLOCK).gds
ECO_BASE_CHAINS := $(ECO_BASE_DIR)/scan/chains.txt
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

# The level below is made by its own make, so that its stages keep their
# own input hashes
ifdef ECO_BASE_LEVEL
$(ECO_BASE_DIR)/src/applied $(ECO_BASE_SYNTH) $(ECO_BASE_GDS): FORCE
	@$(MAKE) --no-print-directory ECO_LEVEL=$(ECO_BASE_LEVEL) $@
endif

.PHONY: eco-sources eco-synth eco-splice eco-place eco-prove-selftest eco-final eco-bench \
	eco-signoff eco-checks eco-xcheck eco-scan-shift eco-pin-order eco-pin-order-selftest

# Patched sources
# rtl/, tb/ and model/ stay as release 1.0 has them, and each level's
# patches apply to a copy of the level below, which the level's design.json
# names.
eco-sources: $(ECO_SRC)/applied

ifdef ECO_BASE_LEVEL
$(ECO_SRC)/inputs: $(ECO_BASE_SRC)/applied
endif
$(ECO_SRC)/inputs: FORCE
	$(call hash_inputs,$(ECO_SOURCE_INPUTS) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r $(ECO_BASE_SRC)/rtl $(ECO_BASE_SRC)/tb $(ECO_BASE_SRC)/model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
	@echo "$(ECO_LEVEL): sources patched in $(ECO_SRC)"

# Synthesis of the patched RTL, with the mapping of the level below for the
# modules that the patch leaves alone
eco-synth: $(ECO_SYNTH)

$(ECO_BUILD)/synth/inputs: $(ECO_SRC)/applied $(ECO_BASE_SYNTH) $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(ECO_SYNTH_INPUTS) eco/synth.tcl flow/synth.tcl $(SETUP_FILES),HISTORY_DEPTH=$(HISTORY_DEPTH))

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) ECO_RTL_FILES="$$(echo $(ECO_RTL_GLOB))" ECO_CHANGED_MODULES="$(ECO_CHANGED_MODULES)" \
	$(if $(ECO_BASE_LEVEL),ECO_LEVEL=$(ECO_LEVEL) ECO_BASE_RTL_FILES="$$(echo $(ECO_BASE_SRC)/rtl/*.sv)" \
	    ECO_BASE_CHANGED_MODULES="$(ECO_BASE_CHANGED_MODULES)") \
	    yosys -q -l $(ECO_BUILD)/logs/synth.log -c eco/synth.tcl
	cmp -s $(ECO_BUILD)/synth/release.v $(SYNTH_NETLIST) \
	    || { echo "$(ECO_LEVEL): the release RTL maps differently from release 1.0's netlist"; exit 1; }
	$(call ECO_JSON,$(ECO_BUILD)/synth/release.v,$(ECO_BUILD)/synth/release.json)
ifdef ECO_BASE_LEVEL
	cmp -s $(ECO_BUILD)/synth/base.v $(ECO_BASE_SYNTH) \
	    || { echo "$(ECO_LEVEL): the $(ECO_BASE_LEVEL) RTL maps differently from its own netlist"; exit 1; }
	$(call ECO_JSON,$(ECO_BUILD)/synth/base.v,$(ECO_BASE_JSON))
endif
	$(call ECO_JSON,$@,$(ECO_BUILD)/synth/$(BLOCK).json)

# Splice, placement of the new cells, and the proof before routing
eco-splice: $(ECO_SPLICE)
eco-place: $(ECO_PLACED)

$(ECO_BUILD)/splice/inputs: $(ECO_SYNTH) $(ECO_BASE_GDS) FORCE
	$(call hash_inputs,$(ECO_SYNTH) $(ECO_BASE_ODB) $(ECO_BASE_CHAINS) eco/splice.py eco/netlist.py $(SETUP_FILES))

$(ECO_SPLICE): $(ECO_BUILD)/splice/inputs
	ECO_LEVEL=$(ECO_LEVEL) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_RELEASE_JSON=$(ECO_BASE_JSON) \
	ECO_PATCHED_JSON=$(ECO_BUILD)/synth/$(BLOCK).json ECO_CHAINS_IN=$(ECO_BASE_CHAINS) \
	ECO_OUT_DIR=$(ECO_BUILD)/splice ECO_LIBERTY=$(ECO_LIBERTY) \
	    openroad -python -exit -no_splash eco/splice.py > $(ECO_BUILD)/logs/splice.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/splice.log; exit 1; }
	@grep "$(ECO_LEVEL) splice" $(ECO_BUILD)/logs/splice.log
	@mkdir -p $(ECO_BUILD)/scan
	cp $(ECO_BUILD)/splice/chains.txt $(ECO_CHAINS)

$(ECO_BUILD)/place/inputs: $(ECO_SPLICE) FORCE
	$(call hash_inputs,$(ECO_SPLICE) eco/place.tcl eco/prove.py eco/netlist.py flow/cell_places.tcl $(SETUP_FILES))

$(ECO_PLACED): $(ECO_BUILD)/place/inputs
	ECO_LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_BUILD) ECO_SPLICE_DIR=$(ECO_BUILD)/splice \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/place.log eco/place.tcl
	$(call ECO_JSON,$(ECO_BUILD)/place/$(BLOCK).v,$(ECO_BUILD)/place/$(BLOCK).json)
	ECO_LEVEL=$(ECO_LEVEL) python3 eco/prove.py --reference $(ECO_BUILD)/synth/$(BLOCK).json \
	    --implementation $(ECO_BUILD)/place/$(BLOCK).json --liberty $(ECO_LIBERTY) \
	    --report $(ECO_BUILD)/reports/$(ECO_LEVEL).prove.txt

# The proof must fail on the final netlist of the level below, which lacks
# the change
eco-prove-selftest: $(ECO_SYNTH) $(ECO_BASE_GDS)
	@mkdir -p $(ECO_BUILD)/selftest
	$(call ECO_JSON,$(ECO_BASE_DIR)/final/$(BLOCK).v,$(ECO_BUILD)/selftest/base_final.json)
	@if ECO_LEVEL=$(ECO_LEVEL) python3 eco/prove.py --reference $(ECO_BUILD)/synth/$(BLOCK).json \
	    --implementation $(ECO_BUILD)/selftest/base_final.json --liberty $(ECO_LIBERTY) \
	    --report $(ECO_BUILD)/selftest/prove.txt > $(ECO_BUILD)/selftest/prove.log 2>&1; then \
	    echo "selftest: the proof passed the netlist of the level below"; exit 1; \
	else echo "selftest: failed as it must: $$(grep FAIL $(ECO_BUILD)/selftest/prove.log)"; fi

-include eco/finish.mk

# Bench of the patched design, as the level's sign-off runs it
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_LEVEL)_bench

# Four-state run on the patched RTL
eco-xcheck: eco-sources
	@mkdir -p $(ECO_BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -o $(ECO_BUILD)/xcheck/xcheck.vvp -s xcheck_tb \
		$(ECO_RTL_GLOB) tb/models/kit_cells.sv $(XCHECK_SRAMS) tests/xcheck/xcheck_tb.sv \
		> $(ECO_BUILD)/xcheck/compile.log 2>&1 || { grep -v "sorry: constant selects" $(ECO_BUILD)/xcheck/compile.log | tail -20; exit 1; }
	vvp -n $(ECO_BUILD)/xcheck/xcheck.vvp | tee $(ECO_BUILD)/xcheck/run.log | grep XCHECK
	@grep -q "^XCHECK PASS" $(ECO_BUILD)/xcheck/run.log

# Proof that a cut packet ends with its abort words (ECO 2), and its runs on
# copies with each fault of tests/faults/abort_*.patch, which must fail on a
# counterexample: without the read hold, the second abort word can come late,
# and without the restored flags, a later reset of the other domain removes
# the abort words
ECO_LINK_ABORT := $(ECO_BUILD)/link_abort
ECO_LINK_ABORT_FAULTS := abort_read abort_restore

.PHONY: eco-link-abort eco-link-abort-selftest

eco-link-abort: eco-sources
	tests/formal/link_abort.sh $(ECO_SRC)/rtl $(ECO_LINK_ABORT)/proof

eco-link-abort-selftest: eco-sources
	@for fault in $(ECO_LINK_ABORT_FAULTS); do \
	    folder=$(ECO_LINK_ABORT)/fault_$$fault; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SRC)/rtl $$folder/; \
	    patch --quiet -p1 -d $$folder < tests/faults/$$fault.patch || exit 1; \
	    tests/formal/link_abort.sh $$folder/rtl $$folder/work > $$folder/run.log 2>&1; \
	    echo "$$fault: $$(tail -n 1 $$folder/run.log)"; \
	    grep -q "^LINK ABORT PROOF FAIL: prove FAIL, trace" $$folder/run.log \
	        || { echo "$(ECO_LEVEL): the proof did not fail on a counterexample with $$fault"; exit 1; }; \
	done
	@echo "$(ECO_LEVEL): the proof fails with each fault, as it must"

# Shift flush through the level's chains on its final netlist
eco-scan-shift: $(ECO_FINAL_ODB)
	python3 tests/scan/run_shift.py --odb $(ECO_FINAL_ODB) --chains $(ECO_CHAINS)

# Sign-off of the level and the project's own checks on its database
eco-signoff: eco-final eco-sources eco-frozen
	signoff run $(ECO_CONFIG) --record -j 6

# The kit's extra DRC rules (with the main ones) on a level's GDS, outside
# the sign-off runs, which leave them out as at a release. On ECO 1's GDS
# they took two hours on eight threads (run 31); the command exits 1 on any
# marker. release-drc-extra runs them on release 1.0's GDS with ECO 1's
# settings.
ECO_DRC_CONFIG := signoff/$(BLOCK)_$(ECO_LEVEL)_drc.toml
ECO_DRC_THREADS ?= 8

.PHONY: eco-drc-extra release-drc-extra

ECO_DRC_EXTRA = signoff run $(ECO_DRC_CONFIG) --only drc -j $(ECO_DRC_THREADS) --out build/signoff/$(ECO_LEVEL)_drc_extra

eco-drc-extra: eco-final
	$(ECO_DRC_EXTRA)

release-drc-extra: final
	signoff run signoff/$(BLOCK)_eco1_drc.toml --only drc -j $(ECO_DRC_THREADS) -D final=$(BUILD_DIR)/final \
	    --out build/signoff/release_drc_extra

# The level's checks beside the kit's extra DRC rules on its GDS (two hours
# on eight threads, run 31), once its layout is up to date. The DRC runs as
# a plain command, so that only one make walks the stages' input hashes; its
# output goes to its log, shown at its end. The target fails when either
# step fails. It was seen failing with a missing DRC configuration
# (ECO_DRC_CONFIG) and with an unknown checks target (ECO_CHECKS), and
# passing with two passing steps named in their place.
ECO_CHECKS ?= eco-checks
ECO_DRC_COMMAND ?= $(ECO_DRC_EXTRA)
ECO_DRC_EXTRA_LOG ?= build/signoff/$(ECO_LEVEL)_drc_extra.log

.PHONY: eco-closing-checks

# Make runs a line that names the MAKE variable even under -n, so a dry run only
# prints the DRC command here, and does not start it.
ECO_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

eco-closing-checks: eco-final
	$(if $(ECO_DRY_RUN),echo "$(ECO_DRC_COMMAND) > $(ECO_DRC_EXTRA_LOG) 2>&1 &"; $(MAKE) $(ECO_CHECKS); exit 0;) \
	mkdir -p $(dir $(ECO_DRC_EXTRA_LOG)); rm -f $(ECO_DRC_EXTRA_LOG).rc; \
	{ $(ECO_DRC_COMMAND) > $(ECO_DRC_EXTRA_LOG) 2>&1; echo $$? > $(ECO_DRC_EXTRA_LOG).rc; } & \
	$(MAKE) $(ECO_CHECKS); checks=$$?; wait; drc=$$(cat $(ECO_DRC_EXTRA_LOG).rc); \
	echo "$(ECO_LEVEL): extra-rule DRC ($(ECO_DRC_EXTRA_LOG), exit $$drc):"; tail -n 5 $(ECO_DRC_EXTRA_LOG); \
	echo "$(ECO_LEVEL): $(ECO_CHECKS) exit $$checks"; test "$$checks" = 0 && test "$$drc" = 0

ECO_TARGETS = TARGET_DATABASE=$(ECO_FINAL_ODB) TARGET_CHAINS=$(ECO_CHAINS) TARGET_BUILD=build/targets_$(ECO_LEVEL)
ECO_REPORTS = REPORT_FINAL_DIR=$(ECO_BUILD)/final REPORT_SCAN_DIR=$(BUILD_DIR)/scan REPORT_DIR=$(ECO_BUILD)/reports
ECO_VIEWS = VIEWS_FINAL=$(ECO_BUILD)/final VIEWS_OUT=$(ECO_BUILD)/views VIEWS_SCAN_CHAINS=$(ECO_CHAINS)
ECO_IR = SUPPLY_IR_FOLDER=build/signoff/$(BLOCK)_$(ECO_LEVEL)/ir

eco-checks: $(ECO_FINAL_ODB)
	$(MAKE) eco-scan-shift
	$(MAKE) check-hold HOLD_DATABASE=$(ECO_FINAL_ODB)
	$(MAKE) eco-xcheck
	$(if $(filter eco2,$(ECO_LEVEL)),$(MAKE) eco-link-abort eco-link-abort-selftest)
	$(MAKE) idle-power shift-ir ir-maps macro-supply $(ECO_TARGETS)
	$(MAKE) supply-current $(ECO_TARGETS) $(ECO_IR)
	$(MAKE) layout-picture shift-hold-groups tie-report macro-diodes $(ECO_REPORTS)
	$(MAKE) antenna-strict $(ECO_REPORTS)
	$(MAKE) views $(ECO_VIEWS)
	$(MAKE) eco-pin-order eco-pin-order-selftest eco-prove-selftest eco-frozen-selftest
	$(MAKE) eco-release-check-selftest
	$(MAKE) targets-selftest $(ECO_TARGETS) $(ECO_IR)

# Pin order of the level's views against release 1.0's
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

eco-pin-order: $(ECO_RELEASE_PINS)/pin_order.txt
	@test -f $(ECO_BUILD)/views/pin_order.txt || { echo "$(ECO_LEVEL): no pin order in $(ECO_BUILD)/views"; exit 1; }
	@if $(call ECO_PIN_ORDER,$(ECO_RELEASE_PINS)/pin_order.txt,$(ECO_BUILD)/views/pin_order.txt); then \
	    echo "$(ECO_LEVEL): pin order equal to release 1.0's"; \
	else echo "$(ECO_LEVEL): pin order differs from release 1.0's"; exit 1; fi

# The comparison must fail on a pin order with two pins swapped
eco-pin-order-selftest: eco-pin-order
	@mkdir -p $(ECO_BUILD)/selftest
	awk 'NR == 10 {held = $$0; next} NR == 11 {print; print held; next} {print}' \
	    $(ECO_BUILD)/views/pin_order.txt > $(ECO_BUILD)/selftest/pin_order.txt
	@if $(call ECO_PIN_ORDER,$(ECO_RELEASE_PINS)/pin_order.txt,$(ECO_BUILD)/selftest/pin_order.txt); then \
	    echo "selftest: two swapped pins passed"; exit 1; \
	else echo "selftest: two swapped pins failed as they must"; fi

# Frozen table of the level against the final database of the level below
# eco/frozen_except.py writes it from the two final databases and the
# splice's lists; the committed copy must equal what they give.
ECO_FROZEN := signoff/$(BLOCK)_$(ECO_LEVEL)_frozen.toml
ECO_FROZEN_RUN = ECO_LEVEL=$(ECO_LEVEL) ECO_RELEASE_ODB=$(ECO_BASE_ODB) ECO_FINAL_ODB=$(or $(3),$(ECO_FINAL_ODB)) \
	ECO_SPLICE_DIR=$(1) ECO_FROZEN_TOML=$(2) openroad -python -exit -no_splash eco/frozen_except.py

.PHONY: eco-frozen eco-frozen-update eco-frozen-selftest

eco-frozen: $(ECO_FINAL_ODB)
	@mkdir -p $(ECO_BUILD)/frozen
	$(call ECO_FROZEN_RUN,$(ECO_BUILD)/splice,$(ECO_BUILD)/frozen/frozen.toml)
	@if cmp -s $(ECO_BUILD)/frozen/frozen.toml $(ECO_FROZEN); then \
	    echo "$(ECO_LEVEL): $(ECO_FROZEN) equals the databases' frozen table"; \
	else diff $(ECO_FROZEN) $(ECO_BUILD)/frozen/frozen.toml | head -20; \
	    echo "$(ECO_LEVEL): $(ECO_FROZEN) differs from the databases' frozen table (make $(ECO_LEVEL)-frozen-update)"; exit 1; fi

eco-frozen-update: $(ECO_FINAL_ODB)
	$(call ECO_FROZEN_RUN,$(ECO_BUILD)/splice,$(ECO_FROZEN))

# Copy of the level's final database with one release cell moved by a site,
# a cell of the power unit, which neither ECO changes
ECO_MOVED_ODB := $(ECO_BUILD)/selftest/moved.odb
ECO_MOVED_CELL := u_power/_1000_

$(ECO_MOVED_ODB): $(ECO_FINAL_ODB) eco/move_cell.tcl
	@mkdir -p $(@D)
	DATABASE=$(ECO_FINAL_ODB) CELL=$(ECO_MOVED_CELL) OUTPUT=$@ \
	    openroad -exit -no_init -no_splash eco/move_cell.tcl > $(@D)/move_cell.log 2>&1 \
	    || { tail -5 $(@D)/move_cell.log; exit 1; }

# The table's writer must fail when a cell of the level below is gone that
# the splice did not sweep (here the first swept cell is left off the
# splice's list), and when one moved (here one release cell, moved by a site)
eco-frozen-selftest: $(ECO_FINAL_ODB)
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

# The repair stage's stop on a moved cell of the level below
# (check_release_cells, run alone by eco/release_check.tcl) must pass the
# level's final database and stop on the copy with one release cell moved by
# a site
ECO_RELEASE_CHECK = BLOCK=$(BLOCK) BUILD_DIR=$(ECO_BUILD)/selftest/release_check DATABASE=$(1) \
	RELEASE_CELLS=$(ECO_BUILD)/eco/release_cells.txt openroad -exit -no_init -no_splash eco/release_check.tcl

.PHONY: eco-release-check-selftest

eco-release-check-selftest: $(ECO_FINAL_ODB) $(ECO_MOVED_ODB)
	@mkdir -p $(ECO_BUILD)/selftest/release_check
	@$(call ECO_RELEASE_CHECK,$(ECO_FINAL_ODB)) > $(ECO_BUILD)/selftest/release_check/final.log 2>&1 \
	    || { tail -5 $(ECO_BUILD)/selftest/release_check/final.log; echo "selftest: the release-cell stop failed the level's database"; exit 1; }
	@grep '^release cells:' $(ECO_BUILD)/selftest/release_check/final.log
	@if $(call ECO_RELEASE_CHECK,$(ECO_MOVED_ODB)) > $(ECO_BUILD)/selftest/release_check/moved.log 2>&1; then \
	    echo "selftest: the release-cell stop passed a moved release cell"; exit 1; \
	elif grep -q 'release cells moved, such as $(ECO_MOVED_CELL)' $(ECO_BUILD)/selftest/release_check/moved.log; then \
	    echo "selftest: stopped as it must: $$(grep -o '1 release cells moved.*' $(ECO_BUILD)/selftest/release_check/moved.log)"; \
	else tail -5 $(ECO_BUILD)/selftest/release_check/moved.log; echo "selftest: the release-cell stop failed for another cause"; exit 1; fi
