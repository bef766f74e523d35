# ECO 1 repair, routing and views

ECO1_BLOCK := greylock_dbe
ECO1_DIR := build/greylock_dbe_eco1
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_PLACED := $(ECO1_DIR)/place/$(ECO1_BLOCK).odb
ECO1_NEW_CELLS := $(ECO1_DIR)/place/new_cells.txt
ECO1_REPAIR := $(ECO1_DIR)/eco/$(ECO1_BLOCK)
ECO1_FINAL := $(ECO1_DIR)/final/$(ECO1_BLOCK)
ECO1_TIMING := $(ECO1_DIR)/timing/summary.txt
ECO1_SETUP := flow/lib.tcl flow/cell_places.tcl flow/$(ECO1_BLOCK)/setup.tcl eco/repair_lib.tcl
ECO1_CONSTRAINTS := $(wildcard constraints/*.sdc)
ECO1_OPENROAD := BLOCK=$(ECO1_BLOCK) BUILD_DIR=$(ECO1_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
ECO1_TOOLS = $(shell openroad -version)

.PHONY: eco1-repair eco1-final eco1-timing FORCE

eco1-repair: $(ECO1_REPAIR).odb
eco1-final: $(ECO1_FINAL).gds $(ECO1_TIMING)
eco1-timing: $(ECO1_TIMING)

# A stage runs again when the hash of its inputs changes, as in the
# release flow
define eco1_hash_inputs
	@mkdir -p $(@D) $(ECO1_LOGS)
	@{ sha256sum $(1); echo "$(ECO1_TOOLS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# The placement stage writes the list of new cells beside its database
$(ECO1_NEW_CELLS): $(ECO1_PLACED)
	@test -f $@ || { echo "eco1: $(ECO1_PLACED) was written without $@"; exit 1; }

$(ECO1_DIR)/eco/inputs: $(ECO1_PLACED) $(ECO1_NEW_CELLS) FORCE
	$(call eco1_hash_inputs,$(ECO1_PLACED) $(ECO1_NEW_CELLS) eco/route.tcl eco/repair.tcl eco/electrical.tcl flow/extract.tcl $(ECO1_SETUP) $(ECO1_CONSTRAINTS))

# Route the spliced nets, then repair on a fresh extraction before each pass:
# func setup, hold and limits, then the electrical pass, a second func pass
# and capture on its extraction, and shift hold at the fast corner last.
# The second func pass leaves its changes to the capture pass to route.
$(ECO1_REPAIR).odb: $(ECO1_DIR)/eco/inputs
	ECO_INPUT=$(ECO1_PLACED) ECO_NEW_CELLS=$(ECO1_NEW_CELLS) ECO_OUTPUT=$(ECO1_REPAIR).route.odb \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.route.log eco/route.tcl
	EXTRACT_STAGE=route EXTRACT_ODB=$(ECO1_REPAIR).route.odb EXTRACT_SPEF=$(ECO1_REPAIR).route.spef \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/extract.route.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=func ECO_INPUT=$(ECO1_REPAIR).route.odb ECO_SPEF=$(ECO1_REPAIR).route.spef \
	    ECO_OUTPUT=$(ECO1_REPAIR).func.odb ECO_ROUTE=1 \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.func.log eco/repair.tcl
	EXTRACT_STAGE=func EXTRACT_ODB=$(ECO1_REPAIR).func.odb EXTRACT_SPEF=$(ECO1_REPAIR).func.spef \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/extract.func.log flow/extract.tcl
	ELECTRICAL_INPUT=$(ECO1_REPAIR).func.odb ELECTRICAL_SPEF=$(ECO1_REPAIR).func.spef \
	    ELECTRICAL_OUTPUT=$(ECO1_REPAIR).electrical.odb \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.electrical.log eco/electrical.tcl
	EXTRACT_STAGE=electrical EXTRACT_ODB=$(ECO1_REPAIR).electrical.odb EXTRACT_SPEF=$(ECO1_REPAIR).electrical.spef \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/extract.electrical.log flow/extract.tcl
	ECO_PASS=func ECO_LABEL=second ECO_INPUT=$(ECO1_REPAIR).electrical.odb ECO_SPEF=$(ECO1_REPAIR).electrical.spef \
	    ECO_OUTPUT=$(ECO1_REPAIR).second.odb ECO_ROUTE=0 \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.second.log eco/repair.tcl
	ECO_PASS=capture ECO_LABEL=capture ECO_INPUT=$(ECO1_REPAIR).second.odb ECO_SPEF=$(ECO1_REPAIR).electrical.spef \
	    ECO_OUTPUT=$(ECO1_REPAIR).capture.odb ECO_ROUTE=1 \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.capture.log eco/repair.tcl
	EXTRACT_STAGE=capture EXTRACT_ODB=$(ECO1_REPAIR).capture.odb EXTRACT_SPEF=$(ECO1_REPAIR).capture.spef \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/extract.capture.log flow/extract.tcl
	ECO_PASS=shift ECO_LABEL=shift ECO_INPUT=$(ECO1_REPAIR).capture.odb ECO_SPEF=$(ECO1_REPAIR).capture.spef \
	    ECO_OUTPUT=$@ ECO_ROUTE=1 \
	    $(ECO1_OPENROAD) -log $(ECO1_LOGS)/eco.shift.log eco/repair.tcl

$(ECO1_DIR)/final/inputs: $(ECO1_REPAIR).odb FORCE
	$(call eco1_hash_inputs,$(ECO1_REPAIR).odb $(ECO1_DIR)/eco/release_cells.txt eco/finish.tcl $(ECO1_SETUP))

# Antenna rounds, fill, netlist, DEF and parasitics
$(ECO1_FINAL).odb: $(ECO1_DIR)/final/inputs
	$(ECO1_OPENROAD) -log $(ECO1_LOGS)/final.log eco/finish.tcl

$(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL).spef $(ECO1_FINAL).max.spef $(ECO1_FINAL).min.spef: $(ECO1_FINAL).odb ;

$(ECO1_DIR)/timing/inputs: $(ECO1_FINAL).odb FORCE
	$(call eco1_hash_inputs,$(ECO1_FINAL).odb $(ECO1_FINAL).max.spef $(ECO1_FINAL).min.spef flow/timing.tcl flow/lib.tcl flow/$(ECO1_BLOCK)/setup.tcl $(ECO1_CONSTRAINTS))

# Time every mode one corner at a time, because a session with both
# corners mixes their latencies on the generated shift clocks
$(ECO1_TIMING): $(ECO1_DIR)/timing/inputs
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner $(ECO1_OPENROAD) -log $(ECO1_LOGS)/timing.$$mode.$$corner.log flow/timing.tcl || exit 1; \
	    done; \
	done
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        printf '%-8s %-5s ' $$mode $$corner; \
	        grep -E '^(setup|hold)_' $(ECO1_DIR)/reports/final.$$mode.$$corner.summary.txt | tr '\n' ' '; \
	        echo; \
	    done; \
	done > $@.new
	mv $@.new $@
	cat $@

# Stream out exactly as the release does, with the technology file's LEFs
# named relative to the DEF's folder
ECO1_KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO1_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO1_MACROS := $(shell sed -n '/^set macros {/,/}/p' flow/$(ECO1_BLOCK)/setup.tcl | grep -o 'RM_[A-Za-z0-9_]*')

$(ECO1_FINAL).gds: $(ECO1_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO1_KIT_DIR)/sg13g2.lyt \
	    --output $(ECO1_DIR)/final/klayout.lyt --reference-dir $(ECO1_DIR)/final \
	    --lef-files $(ECO1_KIT_DIR)/lef/sg13g2_tech.lef $(ECO1_KIT_DIR)/lef/sg13g2_stdcell.lef $(ECO1_MACROS:%=$(ECO1_SRAM_DIR)/lef/%.lef) \
	    --map-files $(ECO1_KIT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(ECO1_BLOCK) -rd in_def=$(ECO1_FINAL).def \
	    -rd in_files="$(ECO1_KIT_DIR)/gds/sg13g2_stdcell.gds $(ECO1_MACROS:%=$(ECO1_SRAM_DIR)/gds/%.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }
