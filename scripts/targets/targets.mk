# Targets that the sign-off command does not measure

TARGET_DATABASE ?= build/greylock_dbe/final/greylock_dbe.odb
TARGET_SPEF ?= $(TARGET_DATABASE:.odb=.spef)
TARGET_CHAINS ?= build/greylock_dbe/scan/chains.txt
TARGET_BUILD ?= build/targets
TARGET_THREADS ?= 4
TARGET_TIMEOUT ?= 3600
IDLE_POWER_LIMIT ?= 15
IR_DROP_LIMIT ?= 2
SUPPLY_IR_FOLDER ?= build/signoff/greylock_dbe/ir

TARGET_OPTIONS = --database $(TARGET_DATABASE) --work $(TARGET_BUILD) \
	--threads $(TARGET_THREADS) --timeout $(TARGET_TIMEOUT)
SCAN_OPTIONS = --spef $(TARGET_SPEF) --chains $(TARGET_CHAINS)

.PHONY: idle-power shift-ir ir-maps supply-current macro-supply targets-selftest

idle-power:
	python3 scripts/targets/idle_power.py $(TARGET_OPTIONS) --spef $(TARGET_SPEF) --limit $(IDLE_POWER_LIMIT)

shift-ir:
	python3 scripts/targets/shift_ir.py $(TARGET_OPTIONS) $(SCAN_OPTIONS) --limit $(IR_DROP_LIMIT)

ir-maps:
	python3 scripts/targets/ir_maps.py $(TARGET_OPTIONS) $(SCAN_OPTIONS) --limit $(IR_DROP_LIMIT)

# Pin currents and current density from the sign-off ir check
supply-current:
	python3 scripts/targets/supply_current.py --ir-folder $(SUPPLY_IR_FOLDER) --database $(TARGET_DATABASE) \
		--work $(TARGET_BUILD) --timeout $(TARGET_TIMEOUT)

# Vias from the grid to every SRAM macro supply pin shape, and the grid
# straps that cross one too thinly for a via (the grid stage's PDN-0110)
MACRO_SUPPLY = BLOCK=greylock_dbe BUILD_DIR=$(TARGET_BUILD) DATABASE=$(1) OUT=$(2).tsv \
	openroad -exit -no_init -no_splash scripts/targets/macro_supply.tcl > $(2).log 2>&1

macro-supply:
	@mkdir -p $(TARGET_BUILD)
	@$(call MACRO_SUPPLY,$(TARGET_DATABASE),$(TARGET_BUILD)/macro_supply) || { tail -n 3 $(TARGET_BUILD)/macro_supply.log; exit 1; }
	@grep "^macro-supply:" $(TARGET_BUILD)/macro_supply.log

# Each target must fail on a bad input. The runs reuse the activity and power
# of the good database, so only the failing step runs again.
SELFTEST_BUILD := $(TARGET_BUILD)/selftest

targets-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	@failed=0; \
	echo "selftest: idle power against a limit of 1%"; \
	if python3 scripts/targets/idle_power.py $(TARGET_OPTIONS) --spef $(TARGET_SPEF) --limit 1 \
		--report $(SELFTEST_BUILD)/idle_power.txt > $(SELFTEST_BUILD)/idle_power.log 2>&1; then \
		echo "selftest: idle-power passed a limit of 1%"; failed=1; \
	else echo "selftest: idle-power failed as it must: $$(tail -n 1 $(SELFTEST_BUILD)/idle_power.log)"; fi; \
	echo "selftest: shift IR drop on a database without VSS pins"; \
	DATABASE=$(TARGET_DATABASE) NET=VSS OUTPUT=$(SELFTEST_BUILD)/no_vss.odb \
		openroad -exit -no_init -no_splash scripts/targets/remove_pins.tcl > $(SELFTEST_BUILD)/remove_pins.log 2>&1 \
		|| { echo "selftest: could not write the database without VSS pins"; exit 1; }; \
	if python3 scripts/targets/shift_ir.py $(TARGET_OPTIONS) $(SCAN_OPTIONS) --limit $(IR_DROP_LIMIT) \
		--database $(SELFTEST_BUILD)/no_vss.odb --activity-database $(TARGET_DATABASE) \
		--ir-folder $(SELFTEST_BUILD)/ir --report $(SELFTEST_BUILD)/shift_ir.txt > $(SELFTEST_BUILD)/shift_ir.log 2>&1; then \
		echo "selftest: shift-ir passed without VSS pins"; failed=1; \
	else echo "selftest: shift-ir failed as it must: $$(tail -n 1 $(SELFTEST_BUILD)/shift_ir.log)"; fi; \
	echo "selftest: IR maps without the full-load activity"; \
	if python3 scripts/targets/ir_maps.py $(TARGET_OPTIONS) $(SCAN_OPTIONS) --limit $(IR_DROP_LIMIT) \
		--full-load-table $(SELFTEST_BUILD)/missing.tsv --report $(SELFTEST_BUILD)/ir_maps.txt \
		> $(SELFTEST_BUILD)/ir_maps.log 2>&1; then \
		echo "selftest: ir-maps passed without activity"; failed=1; \
	else echo "selftest: ir-maps failed as it must: $$(tail -n 1 $(SELFTEST_BUILD)/ir_maps.log)"; fi; \
	echo "selftest: supply current on damaged current files"; \
	if python3 scripts/targets/supply_current.py --selftest --ir-folder $(SUPPLY_IR_FOLDER) \
		--database $(TARGET_DATABASE) --work $(TARGET_BUILD) > $(SELFTEST_BUILD)/supply_current.log 2>&1; then \
		echo "selftest: supply-current failed on every damaged file"; \
	else echo "selftest: supply-current self-test failed: $$(tail -n 1 $(SELFTEST_BUILD)/supply_current.log)"; failed=1; fi; \
	echo "selftest: macro supply on a database without the VDD grid"; \
	DATABASE=$(TARGET_DATABASE) NET=VDD OUTPUT=$(SELFTEST_BUILD)/no_vdd_grid.odb \
		openroad -exit -no_init -no_splash scripts/targets/remove_grid.tcl > $(SELFTEST_BUILD)/remove_grid.log 2>&1 \
		|| { echo "selftest: could not write the database without the VDD grid"; exit 1; }; \
	if $(call MACRO_SUPPLY,$(SELFTEST_BUILD)/no_vdd_grid.odb,$(SELFTEST_BUILD)/macro_supply); then \
		echo "selftest: macro-supply passed without the VDD grid"; failed=1; \
	else echo "selftest: macro-supply failed as it must: $$(grep '^macro-supply:' $(SELFTEST_BUILD)/macro_supply.log | tail -n 1)"; fi; \
	if [ $$failed -eq 0 ]; then echo "TARGETS SELFTEST PASS"; else echo "TARGETS SELFTEST FAIL"; exit 1; fi
