# Hand-off views of the routed block

VIEWS_FINAL ?= $(BUILD_DIR)/final
VIEWS_OUT ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(VIEWS_OUT).work
VIEWS_SCAN_CHAINS ?= $(VIEWS_FINAL)/../scan/chains.txt
VIEWS_MODES := func shift capture
VIEWS_CORNERS := slow fast

VIEWS_DIR := scripts/views
VIEWS_ENV = BLOCK=$(BLOCK) BUILD_DIR=$(VIEWS_WORK) VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_OUT=$(VIEWS_OUT) \
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_SCAN_CHAINS=$(VIEWS_SCAN_CHAINS)
VIEWS_OPENROAD = $(VIEWS_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
VIEWS_STA = $(VIEWS_ENV) sta -no_init -no_splash -exit
VIEWS_LOG = $(VIEWS_WORK)/logs

# Run a step with its log, and show the log's end when it fails
define views_run
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOG)
	@echo "views: $(1)"
	@$(2) > $(VIEWS_LOG)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOG)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOG)/$(1).log"; exit 1; }
endef

VIEWS_ODB := $(VIEWS_FINAL)/$(BLOCK).odb
VIEWS_CASES := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode).%))
VIEWS_SDCS := $(VIEWS_CASES:%=$(VIEWS_OUT)/$(BLOCK).%.sdc)
VIEWS_LIBS := $(VIEWS_CASES:%=$(VIEWS_OUT)/$(BLOCK).%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_OUT)/$(BLOCK).%.spef)
VIEWS_BLOCK := $(VIEWS_WORK)/block_views.done
VIEWS_CHECKS := $(VIEWS_WORK)/check.gds.done $(VIEWS_WORK)/check.lef.done \
	$(VIEWS_WORK)/check.yosys.logic.done $(VIEWS_WORK)/check.yosys.physical.done \
	$(VIEWS_CASES:%=$(VIEWS_WORK)/check.sta.%.done)
VIEWS_ARCS := $(VIEWS_CASES:%=$(VIEWS_WORK)/arcs.%.txt)

.PHONY: views views-selftest

# Every view, read back
# Constraints written one file per mode by an earlier hand-off are removed,
# because they hold the slow corner's reference pins at both corners.
views: $(VIEWS_SDCS) $(VIEWS_OUT)/chains.txt $(VIEWS_CHECKS)
	@rm -f $(VIEWS_MODES:%=$(VIEWS_OUT)/$(BLOCK).%.sdc)
	@echo "views: every view read back; in $(VIEWS_OUT)"

# The final stage writes both wire corners' SPEF with its database
$(VIEWS_FINAL)/$(BLOCK).max.spef $(VIEWS_FINAL)/$(BLOCK).min.spef: $(VIEWS_ODB)
	@test -f $@ || { echo "views: $@ is missing"; exit 1; }

# Stream, as the flow writes it with fill
$(VIEWS_OUT)/$(BLOCK).gds: $(VIEWS_FINAL)/$(BLOCK).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the slow and fast corners
$(VIEWS_OUT)/$(BLOCK).slow.spef: $(VIEWS_FINAL)/$(BLOCK).max.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(BLOCK).fast.spef: $(VIEWS_FINAL)/$(BLOCK).min.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode and corner, with the corner's own reference pins
$(VIEWS_OUT)/$(BLOCK).%.slow.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_FINAL)/$(BLOCK).max.spef $(VIEWS_DIR)/constraints.tcl \
		$(SETUP_FILES)
	$(call views_run,constraints.$*.slow,MODE=$* CORNER=slow $(VIEWS_OPENROAD) $(VIEWS_DIR)/constraints.tcl)

$(VIEWS_OUT)/$(BLOCK).%.fast.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_FINAL)/$(BLOCK).min.spef $(VIEWS_DIR)/constraints.tcl \
		$(SETUP_FILES)
	$(call views_run,constraints.$*.fast,MODE=$* CORNER=fast $(VIEWS_OPENROAD) $(VIEWS_DIR)/constraints.tcl)

# Abstract, netlists, pin order and traced chains
$(VIEWS_BLOCK): $(VIEWS_ODB) $(VIEWS_DIR)/block_views.tcl $(SETUP_FILES)
	$(call views_run,block_views,$(VIEWS_OPENROAD) $(VIEWS_DIR)/block_views.tcl)
	@touch $@

# One timing model per mode and corner, each in a session of its own
$(VIEWS_LIBS): $(VIEWS_OUT)/$(BLOCK).%.lib: $(VIEWS_OUT)/$(BLOCK).%.sdc $(VIEWS_ODB) $(VIEWS_DIR)/model.tcl $(SETUP_FILES)
	$(call views_run,model.$*,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(VIEWS_OPENROAD) $(VIEWS_DIR)/model.tcl)

# Arcs of the block, then of its model, compared
$(VIEWS_WORK)/arcs.%.block.txt: $(VIEWS_OUT)/$(BLOCK).%.sdc $(VIEWS_SPEFS) $(VIEWS_ODB) $(VIEWS_DIR)/flat_arcs.tcl $(VIEWS_DIR)/arcs.tcl \
		$(SETUP_FILES)
	$(call views_run,block_arcs.$*,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) $(VIEWS_OPENROAD) $(VIEWS_DIR)/flat_arcs.tcl)

$(VIEWS_ARCS): $(VIEWS_WORK)/arcs.%.txt: $(VIEWS_OUT)/$(BLOCK).%.lib $(VIEWS_WORK)/arcs.%.block.txt $(VIEWS_BLOCK) $(VIEWS_DIR)/check_model.tcl
	$(call views_run,check_model.$*,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) MODEL=$< $(VIEWS_STA) $(VIEWS_DIR)/check_model.tcl)

# Chain file, clock table and arc table
$(VIEWS_OUT)/chains.txt: $(VIEWS_ARCS) $(VIEWS_BLOCK) $(VIEWS_OUT)/$(BLOCK).shift.slow.sdc $(VIEWS_DIR)/finish.tcl
	$(call views_run,finish,$(VIEWS_ENV) tclsh $(VIEWS_DIR)/finish.tcl)

# Read each view back with the tool that takes it
$(VIEWS_WORK)/check.gds.done: $(VIEWS_OUT)/$(BLOCK).gds $(VIEWS_BLOCK) $(VIEWS_DIR)/check_gds.py
	$(call views_run,check_gds,QT_QPA_PLATFORM=offscreen klayout -b -r $(VIEWS_DIR)/check_gds.py -rd gds=$< -rd lef=$(VIEWS_OUT)/$(BLOCK).lef)
	@touch $@

$(VIEWS_WORK)/check.lef.done: $(VIEWS_BLOCK) $(VIEWS_DIR)/check_lef.tcl
	$(call views_run,check_lef,LEF=$(VIEWS_OUT)/$(BLOCK).lef NETLIST=$(VIEWS_OUT)/$(BLOCK).v $(VIEWS_OPENROAD) $(VIEWS_DIR)/check_lef.tcl)
	@touch $@

$(VIEWS_WORK)/check.yosys.logic.done: $(VIEWS_BLOCK) $(VIEWS_DIR)/check_netlist.ys.tcl
	$(call views_run,check_yosys.logic,NETLIST=$(VIEWS_OUT)/$(BLOCK).v REPORT=$(VIEWS_WORK)/yosys.logic.txt yosys -q -c $(VIEWS_DIR)/check_netlist.ys.tcl)
	@touch $@

$(VIEWS_WORK)/check.yosys.physical.done: $(VIEWS_BLOCK) $(VIEWS_DIR)/check_netlist.ys.tcl
	$(call views_run,check_yosys.physical,NETLIST=$(VIEWS_OUT)/$(BLOCK).physical.v STUBS=$(VIEWS_WORK)/cell_stubs.v \
	    REPORT=$(VIEWS_WORK)/yosys.physical.txt yosys -q -c $(VIEWS_DIR)/check_netlist.ys.tcl)
	@touch $@

$(VIEWS_WORK)/check.sta.%.done: $(VIEWS_OUT)/$(BLOCK).%.sdc $(VIEWS_SPEFS) $(VIEWS_BLOCK) $(VIEWS_DIR)/check_netlist.tcl
	$(call views_run,check_sta.$*,MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) NETLIST=$(VIEWS_OUT)/$(BLOCK).v \
	    SDC=$(VIEWS_OUT)/$(BLOCK).$*.sdc SPEF=$(VIEWS_OUT)/$(BLOCK)$(suffix $*).spef $(VIEWS_STA) $(VIEWS_DIR)/check_netlist.tcl)
	@touch $@

# Each read-back must fail on a damaged copy of its view
views-selftest: views
	$(VIEWS_ENV) $(VIEWS_DIR)/selftest.sh
