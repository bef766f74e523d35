# Greylock-DBE implementation flow

BLOCK := greylock_dbe
BUILD_DIR := build/$(BLOCK)
LOG_DIR := $(BUILD_DIR)/logs
HISTORY_DEPTH ?= 9
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export BLOCK BUILD_DIR HISTORY_DEPTH RTL_FILES

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(BLOCK).v
FLOORPLAN_ODB := $(BUILD_DIR)/floorplan/$(BLOCK).odb
PDN_ODB := $(BUILD_DIR)/pdn/$(BLOCK).odb
GLOBAL_ODB := $(BUILD_DIR)/place_global/$(BLOCK).odb
PLACED_ODB := $(BUILD_DIR)/place/$(BLOCK).odb
SCAN_ODB := $(BUILD_DIR)/scan/$(BLOCK).odb
CTS_ODB := $(BUILD_DIR)/cts/$(BLOCK).odb
ROUTED_ODB := $(BUILD_DIR)/route/$(BLOCK).odb
ECO_ODB := $(BUILD_DIR)/eco/$(BLOCK).odb
SHIFT_HOLD_ODB := $(BUILD_DIR)/shift_hold/$(BLOCK).odb
DIODES_ODB := $(BUILD_DIR)/diodes/$(BLOCK).odb
FINAL_ODB := $(BUILD_DIR)/final/$(BLOCK).odb
FINAL_GDS := $(BUILD_DIR)/final/$(BLOCK).gds

SETUP_FILES := flow/lib.tcl flow/$(BLOCK)/setup.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
TOOLS = $(shell yosys -V) $(shell openroad -version)
# Scan chains are stitched in a later stage, so the check allows a design
# without them until then.
CHECK_FLOORPLAN := openroad -exit -no_init -no_splash -python scripts/check_floorplan.py --allow-unstitched

.PHONY: synth floorplan pdn place_global place scan cts route eco shift_hold diodes final scan-shift reports ci-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place_global: $(GLOBAL_ODB)
place: $(PLACED_ODB)
scan: $(SCAN_ODB)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
shift_hold: $(SHIFT_HOLD_ODB)
diodes: $(DIODES_ODB)
final: $(FINAL_GDS)

# A stage runs again when the hash of its inputs changes, never for a date
# alone. The inputs file is rewritten only when the hash differs, and the
# stage's output depends on it.
define hash_inputs
	@mkdir -p $(@D) $(LOG_DIR)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; echo "$(TOOLS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

$(BUILD_DIR)/synth/inputs: FORCE
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl $(SETUP_FILES),HISTORY_DEPTH=$(HISTORY_DEPTH))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan/inputs: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$(SYNTH_NETLIST) flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl flow/macro_diodes.tcl $(SETUP_FILES))

$(FLOORPLAN_ODB): $(BUILD_DIR)/floorplan/inputs
	$(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn/inputs: $(FLOORPLAN_ODB) FORCE
	$(call hash_inputs,$(FLOORPLAN_ODB) flow/pdn.tcl flow/$(BLOCK)/pdn.tcl $(SETUP_FILES))

$(PDN_ODB): $(BUILD_DIR)/pdn/inputs
	$(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place_global/inputs: $(PDN_ODB) FORCE
	$(call hash_inputs,$(PDN_ODB) flow/place_global.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(GLOBAL_ODB): $(BUILD_DIR)/place_global/inputs
	$(OPENROAD) -log $(LOG_DIR)/place_global.log flow/place_global.tcl

$(BUILD_DIR)/place/inputs: $(GLOBAL_ODB) FORCE
	$(call hash_inputs,$(GLOBAL_ODB) flow/place_detail.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(PLACED_ODB): $(BUILD_DIR)/place/inputs
	$(OPENROAD) -log $(LOG_DIR)/place.log flow/place_detail.tcl

$(BUILD_DIR)/scan/inputs: $(PLACED_ODB) FORCE
	$(call hash_inputs,$(PLACED_ODB) flow/scan.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(SCAN_ODB): $(BUILD_DIR)/scan/inputs
	$(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan.tcl

$(BUILD_DIR)/cts/inputs: $(SCAN_ODB) FORCE
	$(call hash_inputs,$(SCAN_ODB) flow/cts.tcl flow/$(BLOCK)/clock.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(CTS_ODB): $(BUILD_DIR)/cts/inputs
	$(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/route/inputs: $(CTS_ODB) FORCE
	$(call hash_inputs,$(CTS_ODB) flow/route.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(ROUTED_ODB): $(BUILD_DIR)/route/inputs
	$(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl

# Post-route repair, on parasitics extracted in a session of their own
$(BUILD_DIR)/eco/inputs: $(ROUTED_ODB) FORCE
	$(call hash_inputs,$(ROUTED_ODB) flow/eco.tcl flow/electrical.tcl flow/cell_places.tcl flow/extract.tcl $(SETUP_FILES) $(CONSTRAINTS))

# The first func pass routes its repair. Its extraction shows the slew,
# capacitance and clock-pin slew misses that the resizer left, because it
# sees only wire load on the nets that it builds, and the electrical pass
# buffers and routes them. That result is extracted again for a second func
# pass and the capture pass, which repair setup and hold on it, and the
# capture pass routes both.
ECO_FILE = $(BUILD_DIR)/eco/$(BLOCK)
$(ECO_ODB): $(BUILD_DIR)/eco/inputs
	EXTRACT_STAGE=route EXTRACT_SPEF=$(ECO_FILE).routed.spef \
	    $(OPENROAD) -log $(LOG_DIR)/extract.route.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=func ECO_INPUT=$(ROUTED_ODB) ECO_SPEF=$(ECO_FILE).routed.spef ECO_OUTPUT=$(ECO_FILE).func.odb ECO_ROUTE=1 \
	    $(OPENROAD) -log $(LOG_DIR)/eco.func.log flow/eco.tcl
	EXTRACT_STAGE=eco EXTRACT_ODB=$(ECO_FILE).func.odb EXTRACT_SPEF=$(ECO_FILE).func.spef \
	    $(OPENROAD) -log $(LOG_DIR)/extract.func.log flow/extract.tcl
	ELECTRICAL_INPUT=$(ECO_FILE).func.odb ELECTRICAL_SPEF=$(ECO_FILE).func.spef ELECTRICAL_OUTPUT=$(ECO_FILE).electrical.odb \
	    $(OPENROAD) -log $(LOG_DIR)/eco.electrical.log flow/electrical.tcl
	EXTRACT_STAGE=eco EXTRACT_ODB=$(ECO_FILE).electrical.odb EXTRACT_SPEF=$(ECO_FILE).electrical.spef \
	    $(OPENROAD) -log $(LOG_DIR)/extract.electrical.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=second ECO_INPUT=$(ECO_FILE).electrical.odb ECO_SPEF=$(ECO_FILE).electrical.spef \
	    ECO_OUTPUT=$(ECO_FILE).second.odb ECO_ROUTE=0 \
	    $(OPENROAD) -log $(LOG_DIR)/eco.second.log flow/eco.tcl
	ECO_PASS=capture ECO_LABEL=capture ECO_INPUT=$(ECO_FILE).second.odb ECO_SPEF=$(ECO_FILE).electrical.spef ECO_OUTPUT=$(ECO_ODB) ECO_ROUTE=1 \
	    $(OPENROAD) -log $(LOG_DIR)/eco.capture.log flow/eco.tcl

# Shift hold at the fast corner, on parasitics extracted in a session of
# their own
$(BUILD_DIR)/shift_hold/inputs: $(ECO_ODB) FORCE
	$(call hash_inputs,$(ECO_ODB) flow/shift_hold.tcl flow/extract.tcl flow/cell_places.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(SHIFT_HOLD_ODB): $(BUILD_DIR)/shift_hold/inputs
	EXTRACT_STAGE=eco EXTRACT_SPEF=$(BUILD_DIR)/shift_hold/$(BLOCK) \
	    $(OPENROAD) -log $(LOG_DIR)/extract.shift_hold.log flow/extract.tcl
	SHIFT_HOLD_SPEF=$(BUILD_DIR)/shift_hold/$(BLOCK) $(OPENROAD) -log $(LOG_DIR)/shift_hold.log flow/shift_hold.tcl

# A diode beside each macro pin that has none yet; then the electrical
# pass on a fresh extraction, since the diodes and their routes load the
# nets and the resizer sees only wire load on the nets that it builds; then
# a func repair pass (design, setup and hold) on the extraction of that;
# then the diodes again for any pin that the passes gave a buffer of its
# own. Run 43 had the repair pass alone, and its base level failed the
# sign-off command's electrical check on two pins whose nets the diodes had
# lengthened (0.662 against 0.595 ns, 65.44 against 64 fF).
DIODES_FIRST := $(BUILD_DIR)/diodes_first/$(BLOCK)
DIODES_ELECTRICAL := $(BUILD_DIR)/diodes_electrical/$(BLOCK)
DIODES_REPAIRED := $(BUILD_DIR)/diodes_repair/$(BLOCK)
$(BUILD_DIR)/diodes/inputs: $(SHIFT_HOLD_ODB) FORCE
	$(call hash_inputs,$(SHIFT_HOLD_ODB) flow/diodes.tcl flow/macro_diodes.tcl flow/electrical.tcl flow/eco.tcl flow/extract.tcl flow/cell_places.tcl $(SETUP_FILES) $(CONSTRAINTS))

$(DIODES_ODB): $(BUILD_DIR)/diodes/inputs
	DIODES_INPUT=$(SHIFT_HOLD_ODB) DIODES_OUTPUT=$(DIODES_FIRST).odb DIODES_LABEL=diodes_first \
	    $(OPENROAD) -log $(LOG_DIR)/diodes_first.log flow/diodes.tcl
	EXTRACT_STAGE=diodes_first EXTRACT_ODB=$(DIODES_FIRST).odb EXTRACT_SPEF=$(DIODES_FIRST) \
	    $(OPENROAD) -log $(LOG_DIR)/extract.diodes_first.log flow/extract.tcl
	@mkdir -p $(dir $(DIODES_ELECTRICAL)) $(dir $(DIODES_REPAIRED))
	ELECTRICAL_LABEL=diodes_electrical ELECTRICAL_INPUT=$(DIODES_FIRST).odb ELECTRICAL_SPEF=$(DIODES_FIRST) \
	    ELECTRICAL_OUTPUT=$(DIODES_ELECTRICAL).odb \
	    $(OPENROAD) -log $(LOG_DIR)/diodes_electrical.log flow/electrical.tcl
	EXTRACT_STAGE=diodes_electrical EXTRACT_ODB=$(DIODES_ELECTRICAL).odb EXTRACT_SPEF=$(DIODES_ELECTRICAL) \
	    $(OPENROAD) -log $(LOG_DIR)/extract.diodes_electrical.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=diodes ECO_INPUT=$(DIODES_ELECTRICAL).odb ECO_SPEF=$(DIODES_ELECTRICAL) \
	    ECO_OUTPUT=$(DIODES_REPAIRED).odb ECO_ROUTE=1 \
	    $(OPENROAD) -log $(LOG_DIR)/eco.diodes.log flow/eco.tcl
	DIODES_INPUT=$(DIODES_REPAIRED).odb $(OPENROAD) -log $(LOG_DIR)/diodes.log flow/diodes.tcl

$(BUILD_DIR)/final/inputs: $(DIODES_ODB) FORCE
	$(call hash_inputs,$(DIODES_ODB) flow/final.tcl flow/timing.tcl $(SETUP_FILES) $(CONSTRAINTS))

# Views, then timing of every mode one corner at a time, because a session
# with both corners mixes their latencies on the generated shift clocks
$(FINAL_ODB): $(BUILD_DIR)/final/inputs
	$(OPENROAD) -log $(LOG_DIR)/final.log flow/final.tcl
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(LOG_DIR)/timing.$$mode.$$corner.log flow/timing.tcl || exit 1; \
	    done; \
	done

# Stream out with the kit's layer map. The technology file names its LEFs
# relative to the DEF's folder, or KLayout drops the vias with a warning.
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_NAMES := $(shell sed -n '/^set macros {/,/}/p' flow/$(BLOCK)/setup.tcl | grep -o 'RM_[A-Za-z0-9_]*')

$(FINAL_GDS): $(FINAL_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	    --output $(BUILD_DIR)/final/klayout.lyt --reference-dir $(BUILD_DIR)/final \
	    --lef-files $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(MACRO_NAMES:%=$(SRAM_DIR)/lef/%.lef) \
	    --map-files $(KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD_DIR)/final/$(BLOCK).def \
	    -rd in_files="$(KIT_DIR)/gds/sg13g2_stdcell.gds $(MACRO_NAMES:%=$(SRAM_DIR)/gds/%.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

# Flush every chain in shift mode, on the routed netlist unless told
SHIFT_ODB ?= $(FINAL_ODB)
scan-shift: $(SHIFT_ODB)
	python3 tests/scan/run_shift.py --odb $(SHIFT_ODB) --chains $(BUILD_DIR)/scan/chains.txt

# Picture, cell counts and the run times of the placed design
reports: $(PLACED_ODB)
	$(OPENROAD) -log $(LOG_DIR)/reports.log flow/report.tcl
	$(CHECK_FLOORPLAN) $(PLACED_ODB)

# Flow through global placement, with the checks that gate a landing
ci-flow: $(GLOBAL_ODB)
	for mode in func shift capture; do \
	    CHECK_STAGE=place_global CHECK_MODE=$$mode $(OPENROAD) -log $(LOG_DIR)/ci_checks.$$mode.log flow/ci_checks.tcl || exit 1; \
	done
	$(CHECK_FLOORPLAN) $(GLOBAL_ODB)
