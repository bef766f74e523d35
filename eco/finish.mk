# ECO repair, routing and views

ECO_BLOCK := greylock_dbe
ECO_DIR := $(ECO_BUILD)
ECO_LOGS := $(ECO_DIR)/logs
ECO_PLACED := $(ECO_DIR)/place/$(ECO_BLOCK).odb
ECO_NEW_CELLS := $(ECO_DIR)/place/new_cells.txt
ECO_REPAIR := $(ECO_DIR)/eco/$(ECO_BLOCK)
ECO_DIODES := $(ECO_DIR)/diodes/$(ECO_BLOCK)
ECO_FINAL := $(ECO_DIR)/final/$(ECO_BLOCK)
ECO_TIMING := $(ECO_DIR)/timing/summary.txt
ECO_SETUP := flow/lib.tcl flow/cell_places.tcl flow/$(ECO_BLOCK)/setup.tcl eco/repair_lib.tcl
ECO_CONSTRAINTS := $(wildcard constraints/*.sdc)
ECO_OPENROAD := ECO_LEVEL=$(ECO_LEVEL) BLOCK=$(ECO_BLOCK) BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
ECO_TOOLS = $(shell openroad -version)

.PHONY: eco-repair eco-final eco-timing FORCE

eco-repair: $(ECO_REPAIR).odb
eco-final: $(ECO_FINAL).gds $(ECO_TIMING)
eco-timing: $(ECO_TIMING)

# A stage runs again when the hash of its inputs changes, as in the
# release flow
define eco_hash_inputs
	@mkdir -p $(@D) $(ECO_LOGS)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(ECO_TOOLS)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# The placement stage writes the list of new cells beside its database
$(ECO_NEW_CELLS): $(ECO_PLACED)
	@test -f $@ || { echo "$(ECO_LEVEL): $(ECO_PLACED) was written without $@"; exit 1; }

$(ECO_DIR)/eco/inputs: $(ECO_PLACED) $(ECO_NEW_CELLS) FORCE
	$(call eco_hash_inputs,$(ECO_PLACED) $(ECO_NEW_CELLS) eco/route.tcl eco/repair.tcl eco/electrical.tcl flow/extract.tcl $(ECO_SETUP) $(ECO_CONSTRAINTS))

# Route the spliced nets, then repair on a fresh extraction before each pass:
# func setup, hold and limits, then the electrical pass, a second func pass
# and capture on its extraction, and shift hold at the fast corner last.
# The second func pass leaves its changes to the capture pass to route.
$(ECO_REPAIR).odb: $(ECO_DIR)/eco/inputs
	ECO_INPUT=$(ECO_PLACED) ECO_NEW_CELLS=$(ECO_NEW_CELLS) ECO_OUTPUT=$(ECO_REPAIR).route.odb \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.route.log eco/route.tcl
	EXTRACT_STAGE=route EXTRACT_ODB=$(ECO_REPAIR).route.odb EXTRACT_SPEF=$(ECO_REPAIR).route.spef \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/extract.route.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=func ECO_INPUT=$(ECO_REPAIR).route.odb ECO_SPEF=$(ECO_REPAIR).route.spef \
	    ECO_OUTPUT=$(ECO_REPAIR).func.odb ECO_ROUTE=1 \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.func.log eco/repair.tcl
	EXTRACT_STAGE=func EXTRACT_ODB=$(ECO_REPAIR).func.odb EXTRACT_SPEF=$(ECO_REPAIR).func.spef \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/extract.func.log flow/extract.tcl
	ELECTRICAL_INPUT=$(ECO_REPAIR).func.odb ELECTRICAL_SPEF=$(ECO_REPAIR).func.spef \
	    ELECTRICAL_OUTPUT=$(ECO_REPAIR).electrical.odb \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.electrical.log eco/electrical.tcl
	EXTRACT_STAGE=electrical EXTRACT_ODB=$(ECO_REPAIR).electrical.odb EXTRACT_SPEF=$(ECO_REPAIR).electrical.spef \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/extract.electrical.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=second ECO_INPUT=$(ECO_REPAIR).electrical.odb ECO_SPEF=$(ECO_REPAIR).electrical.spef \
	    ECO_OUTPUT=$(ECO_REPAIR).second.odb ECO_ROUTE=0 \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.second.log eco/repair.tcl
	ECO_PASS=capture ECO_LABEL=capture ECO_INPUT=$(ECO_REPAIR).second.odb ECO_SPEF=$(ECO_REPAIR).electrical.spef \
	    ECO_OUTPUT=$(ECO_REPAIR).capture.odb ECO_ROUTE=1 \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.capture.log eco/repair.tcl
	EXTRACT_STAGE=capture EXTRACT_ODB=$(ECO_REPAIR).capture.odb EXTRACT_SPEF=$(ECO_REPAIR).capture.spef \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/extract.capture.log flow/extract.tcl
	ECO_PASS=shift ECO_LABEL=shift ECO_INPUT=$(ECO_REPAIR).capture.odb ECO_SPEF=$(ECO_REPAIR).capture.spef \
	    ECO_OUTPUT=$@ ECO_ROUTE=1 \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.shift.log eco/repair.tcl

# A diode beside each macro pin that the ECO left without one
$(ECO_DIR)/diodes/inputs: $(ECO_REPAIR).odb FORCE
	$(call eco_hash_inputs,$(ECO_REPAIR).odb flow/diodes.tcl flow/macro_diodes.tcl $(ECO_SETUP))

$(ECO_DIODES).odb: $(ECO_DIR)/diodes/inputs
	DIODES_INPUT=$(ECO_REPAIR).odb DIODES_OUTPUT=$@ DIODES_LABEL=$(ECO_LEVEL).diodes \
	    $(ECO_OPENROAD) -log $(ECO_LOGS)/diodes.log flow/diodes.tcl

$(ECO_DIR)/final/inputs: $(ECO_DIODES).odb FORCE
	$(call eco_hash_inputs,$(ECO_DIODES).odb $(ECO_DIR)/eco/release_cells.txt eco/finish.tcl $(ECO_SETUP))

# Antenna rounds, fill, netlist, DEF and parasitics
$(ECO_FINAL).odb: $(ECO_DIR)/final/inputs
	FINISH_INPUT=$(ECO_DIODES).odb $(ECO_OPENROAD) -log $(ECO_LOGS)/final.log eco/finish.tcl

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL).max.spef $(ECO_FINAL).min.spef: $(ECO_FINAL).odb ;

$(ECO_DIR)/timing/inputs: $(ECO_FINAL).odb FORCE
	$(call eco_hash_inputs,$(ECO_FINAL).odb $(ECO_FINAL).max.spef $(ECO_FINAL).min.spef flow/timing.tcl flow/lib.tcl flow/$(ECO_BLOCK)/setup.tcl $(ECO_CONSTRAINTS))

# Time every mode one corner at a time, because a session with both
# corners mixes their latencies on the generated shift clocks
$(ECO_TIMING): $(ECO_DIR)/timing/inputs
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner $(ECO_OPENROAD) -log $(ECO_LOGS)/timing.$$mode.$$corner.log flow/timing.tcl || exit 1; \
	    done; \
	done
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        printf '%-8s %-5s ' $$mode $$corner; \
	        grep -E '^(setup|hold)_' $(ECO_DIR)/reports/final.$$mode.$$corner.summary.txt | tr '\n' ' '; \
	        echo; \
	    done; \
	done > $@.new
	mv $@.new $@
	cat $@

# Stream out exactly as the release does, with the technology file's LEFs
# named relative to the DEF's folder
ECO_KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_MACROS := $(shell sed -n '/^set macros {/,/}/p' flow/$(ECO_BLOCK)/setup.tcl | grep -o 'RM_[A-Za-z0-9_]*')

$(ECO_FINAL).gds: $(ECO_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_KIT_DIR)/sg13g2.lyt \
	    --output $(ECO_DIR)/final/klayout.lyt --reference-dir $(ECO_DIR)/final \
	    --lef-files $(ECO_KIT_DIR)/lef/sg13g2_tech.lef $(ECO_KIT_DIR)/lef/sg13g2_stdcell.lef $(ECO_MACROS:%=$(ECO_SRAM_DIR)/lef/%.lef) \
	    --map-files $(ECO_KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(ECO_BLOCK) -rd in_def=$(ECO_FINAL).def \
	    -rd in_files="$(ECO_KIT_DIR)/gds/sg13g2_stdcell.gds $(ECO_MACROS:%=$(ECO_SRAM_DIR)/gds/%.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
