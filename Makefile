TOP := exposure_bank
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SDC := constraints/$(TOP).sdc
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
THREADS ?= 4

include flow/kit.mk
include tools/tools.mk

PYTHON ?= python3
RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

FLOW_COMMON := flow/lib.tcl flow/settings.tcl flow/kit.mk $(SDC) $(PNR_HOOKS)

export FLOW_DIR
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC)

.PHONY: all synth floorplan global-place place cts route eco ci-flow equivalence early check-floorplan \
	check-floorplan-fails picture clean-flow FORCE
.SECONDARY:

all: place

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/stamps/synth.sha: FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC) flow/kit.mk $(TOOL_FILES)

$(NETLIST): $(SYNTH_DIR)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) SYNTH_FILES="$(RTL_FILES)" \
		$(run_synth) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|area|worst slack)" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own, with a DEF and a netlist.
floorplan: $(FLOW_DIR)/floorplan.odb
global-place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb

STAGE_INPUTS_floorplan := $(NETLIST) flow/floorplan.tcl flow/power_grid.tcl flow/scan.tcl
STAGE_INPUTS_global_place := $(FLOW_DIR)/floorplan.odb flow/global_place.tcl flow/scan.tcl
STAGE_INPUTS_place := $(FLOW_DIR)/global_place.odb flow/place.tcl
STAGE_INPUTS_cts := $(FLOW_DIR)/place.odb flow/cts.tcl
STAGE_INPUTS_route := $(FLOW_DIR)/cts.odb flow/route.tcl
STAGE_INPUTS_eco := $(FLOW_DIR)/route.odb flow/eco.tcl

.SECONDEXPANSION:
$(STAMPS)/%.sha: $$(STAGE_INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAGE_INPUTS_$*) $(FLOW_COMMON) =$(THREADS) "=$(CORNERS_$*)"

# The clock tree and later stages time the fast corner too, for hold.
CORNERS_floorplan := slow
CORNERS_global_place := slow
CORNERS_place := slow
CORNERS_cts := slow fast
CORNERS_route := slow fast
CORNERS_eco := slow fast

$(FLOW_DIR)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(LOGS)
	FLOW_CORNERS="$(CORNERS_$*)" $(call run_pnr,flow/$*.tcl) > $(LOGS)/$*.log 2>&1 || { grep -E "FAIL|ERROR|Error" $(LOGS)/$*.log | head -20; exit 1; }
	@grep -E "^($*:|checks:|utilization:|scan: [0-9]+ flops)" $(LOGS)/$*.log || true

# CI
# Synthesis through global placement, with its checks of constraints, macros and supplies, then the floorplan
# and scan targets, the netlist against the RTL, and the early sign-off check.
ci-flow: global-place
	$(MAKE) check-floorplan equivalence early

equivalence: $(FLOW_DIR)/global_place.odb
	$(run_eqcheck) --design $(DESIGN_JSON) --netlist $(FLOW_DIR)/global_place.v --stages $(SYNTH_DIR)/stages \
		--work $(FLOW_DIR)/equivalence --threads $(THREADS)

EARLY_DEF ?= $(FLOW_DIR)/global_place.def
early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

# FLOORPLAN AND SCAN CHECKS
CHECK_DEF ?= $(FLOW_DIR)/global_place.def
FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
check-floorplan: $(FLOW_DIR)/global_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOORPLAN_DEF) --placed $(CHECK_DEF) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# The hand-written bad floorplan must be refused.
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan tests/cases/bad_floorplan.def \
		--placed tests/cases/bad_floorplan.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS); then \
		echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan.py refused the bad floorplan, as it should"; \
	fi

# PICTURES
PICTURE_STAGE ?= place
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_DIR)/$(PICTURE_STAGE).png \
		PICTURE_LAYERS="M4" openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(STAMPS) $(LOGS) $(FLOW_DIR)/reports
