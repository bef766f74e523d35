# Layout picture, shift hold by group and tie report of the routed design

REPORT_FINAL_DIR ?= build/greylock_dbe/final
REPORT_SCAN_DIR ?= build/greylock_dbe/scan
REPORT_DIR ?= build/greylock_dbe/reports
REPORT_DESIGN ?= greylock_dbe
SHIFT_SDC ?= constraints/shift.sdc
PICTURE_WIDTH ?= 800

REPORT_FINAL = $(REPORT_FINAL_DIR)/$(REPORT_DESIGN)
REPORT_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
REPORT_ENV = BLOCK=$(REPORT_DESIGN) BUILD_DIR=$(dir $(abspath $(REPORT_DIR)))

.PHONY: layout-picture shift-hold-groups shift-hold-selftest tie-report reset-to-ports antenna-strict macro-diodes

# Antenna ratios on the GDS with a diode or driver counted only from the
# layer that joins it (scripts/antenna_strict.py); over half an hour
ANTENNA_THREADS ?= 4
antenna-strict:
	python3 scripts/antenna_strict.py $(REPORT_FINAL).gds $(REPORT_DIR)/antenna_strict --threads $(ANTENNA_THREADS)

# A diode beside every macro input and every cell input that a macro drives
macro-diodes:
	@mkdir -p $(REPORT_DIR)
	$(REPORT_ENV) DATABASE=$(REPORT_FINAL).odb REPORT=$(REPORT_DIR)/macro_diodes.txt \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/macro_diodes.log scripts/macro_diodes_check.tcl

layout-picture:
	@mkdir -p $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd gds=$(REPORT_FINAL).gds \
	    -rd picture=$(REPORT_DIR)/layout.png -rd metal5=$(REPORT_DIR)/layout_metal5.png -rd width=$(PICTURE_WIDTH)

shift-hold-groups:
	@mkdir -p $(REPORT_DIR)
	$(REPORT_ENV) DATABASE=$(REPORT_FINAL).odb SPEF=$(REPORT_FINAL).min.spef SDC=$(SHIFT_SDC) \
	    REPORT=$(REPORT_DIR)/shift_hold_groups.txt \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/shift_hold_groups.log scripts/shift_hold_groups.tcl

tie-report:
	@mkdir -p $(REPORT_DIR)
	$(REPORT_ENV) DATABASE=$(REPORT_FINAL).odb SPEF_TYPICAL=$(REPORT_FINAL).spef SPEF_FAST=$(REPORT_FINAL).min.spef \
	    REPORT=$(REPORT_DIR)/ties.txt \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/ties.log scripts/tie_report.tcl
	$(REPORT_ENV) DATABASE=$(REPORT_SCAN_DIR)/$(REPORT_DESIGN).odb REPORT=$(REPORT_DIR)/ties_scan.txt \
	    $(REPORT_OPENROAD) -log $(REPORT_DIR)/ties_scan.log scripts/tie_report.tcl

# The shift hold script must fail without its SPEF, and when a false path
# hides the hold paths within group 2
SELFTEST_DIR = $(REPORT_DIR)/selftest

shift-hold-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@printf 'source %s\nset_false_path -hold -from [get_clocks shift_clk2] -to [get_clocks shift_clk2]\n' \
	    $(abspath $(SHIFT_SDC)) > $(SELFTEST_DIR)/group2_false_path.sdc
	@failed=0; \
	echo "selftest: shift hold without its SPEF"; \
	if $(REPORT_ENV) DATABASE=$(REPORT_FINAL).odb SPEF=$(SELFTEST_DIR)/missing.spef SDC=$(SHIFT_SDC) \
	    REPORT=$(SELFTEST_DIR)/no_spef.txt $(REPORT_OPENROAD) scripts/shift_hold_groups.tcl > $(SELFTEST_DIR)/no_spef.log 2>&1; then \
	    echo "selftest: shift hold passed without its SPEF"; failed=1; \
	else echo "selftest: failed as it must: $$(grep SHIFT $(SELFTEST_DIR)/no_spef.log | tail -n 1)"; fi; \
	echo "selftest: shift hold with group 2 false-pathed"; \
	if $(REPORT_ENV) DATABASE=$(REPORT_FINAL).odb SPEF=$(REPORT_FINAL).min.spef SDC=$(SELFTEST_DIR)/group2_false_path.sdc \
	    REPORT=$(SELFTEST_DIR)/group2.txt $(REPORT_OPENROAD) scripts/shift_hold_groups.tcl > $(SELFTEST_DIR)/group2.log 2>&1; then \
	    echo "selftest: shift hold passed with group 2 false-pathed"; failed=1; \
	else echo "selftest: failed as it must: $$(grep SHIFT $(SELFTEST_DIR)/group2.log | tail -n 1)"; fi; \
	if [ $$failed -eq 0 ]; then echo "SHIFT HOLD SELFTEST PASS"; else echo "SHIFT HOLD SELFTEST FAIL"; exit 1; fi

# Delay from each reset pin's fall to the fall of cmd_ready and tlm_valid, at
# both corners, for the integration notes
reset-to-ports:
	@mkdir -p $(REPORT_DIR)
	for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo max || echo min); \
	    $(REPORT_ENV) CORNER=$$corner DATABASE=$(REPORT_FINAL).odb SPEF=$(REPORT_FINAL).$$spef.spef \
	        REPORT=$(REPORT_DIR)/reset_to_ports.$$corner.txt \
	        $(REPORT_OPENROAD) -log $(REPORT_DIR)/reset_to_ports.$$corner.log scripts/reset_to_ports.tcl || exit 1; \
	done
	cat $(REPORT_DIR)/reset_to_ports.slow.txt $(REPORT_DIR)/reset_to_ports.fast.txt
