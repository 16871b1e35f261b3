TOP := exposure_bank

# GRADES
# Without GRADE, make builds the 805.66 MHz grade of releases 1.0 and 1.1. GRADE=28g builds the 876.56 MHz
# grade in build/28g, with its settings on top of the common ones.
GRADE ?=
GRADE_FILES :=
GRADE_WORDS :=
SYNTH_PREREQ :=
GRADE_FLOORPLAN_INPUTS :=
GRADE_CHECKS :=
VIEWS_EXTRA :=
ifneq ($(GRADE),)
include grades/$(GRADE)/grade.mk
else
unexport CORE_PERIOD_PS FLOW_GRADE_SETTINGS
endif

DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SDC := constraints/$(TOP).sdc
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
# Results repeat exactly only at one thread count.
THREADS ?= 8

include flow/kit.mk
include tools/tools.mk

PYTHON ?= python3
RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

FLOW_COMMON := flow/lib.tcl flow/settings.tcl flow/spares.tcl scripts/spare_plan.py flow/kit.mk $(SDC) $(PNR_HOOKS) $(GRADE_FILES)

export FLOW_DIR
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC)

.PHONY: all synth floorplan global-place place cts route eco ci-flow equivalence early check-floorplan \
	check-floorplan-fails picture layout-picture gds views trunk-share trunk-share-fails slvt-share slvt-share-fails \
	signoff clean-flow FORCE
.SECONDARY:

all: place

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/stamps/synth.sha: $(SYNTH_PREREQ) FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC) flow/kit.mk $(TOOL_FILES) $(GRADE_FILES) $(GRADE_WORDS)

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

STAGE_INPUTS_floorplan := $(NETLIST) flow/floorplan.tcl flow/power_grid.tcl flow/scan.tcl $(GRADE_FLOORPLAN_INPUTS)
STAGE_INPUTS_global_place := $(FLOW_DIR)/floorplan.odb flow/global_place.tcl flow/scan.tcl
STAGE_INPUTS_place := $(FLOW_DIR)/global_place.odb flow/place.tcl
STAGE_INPUTS_cts := $(FLOW_DIR)/place.odb flow/cts.tcl
STAGE_INPUTS_route := $(FLOW_DIR)/cts.odb flow/route.tcl
STAGE_INPUTS_eco := $(FLOW_DIR)/route.odb flow/eco.tcl

.SECONDEXPANSION:
$(STAMPS)/%.sha: $$(STAGE_INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAGE_INPUTS_$*) $(FLOW_COMMON) $(GRADE_WORDS) "=$(CORNERS_$*)"

# The clock tree and later stages time hold at every corner that sign-off times.
CORNERS_floorplan := slow
CORNERS_global_place := slow
CORNERS_place := slow
CORNERS_cts := slow typical fast
CORNERS_route := slow typical fast
CORNERS_eco := slow typical fast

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
	$(run_equivalence) --design $(DESIGN_JSON) --netlist $(FLOW_DIR)/global_place.v --stages $(SYNTH_DIR)/stages \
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

# ROUTED LAYOUT
FINAL_DEF := $(FLOW_DIR)/final.def
GDS := $(FLOW_DIR)/$(TOP).gds

gds: $(GDS)

$(GDS): $(FLOW_DIR)/eco.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(KIT_LAYOUT_TECH) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) --empty $(SRAM_MASTERS) \
		--top $(TOP) --out $@

# HAND-OFF VIEWS
# The timing models come from a copy of the constraints without the input driver, which the model would
# otherwise count into every arc. Each corner has a session of its own. The netlist is written from the final
# DEF as sign-off writes the one that it simulates.
VIEWS_DIR ?= build/views
VIEW_CORNERS := slow fast
VIEWS_SDC := $(VIEWS_DIR)/$(TOP).views.sdc
VIEWS_JOBS ?= 4

.PHONY: standalone-sdc standalone-sdc-files

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner).done) $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v \
		standalone-sdc $(VIEWS_EXTRA)
	@rm -f $(VIEWS_DIR)/$(TOP).sdc
	@commit="$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	cd $(VIEWS_DIR) && { echo "commit $$commit"; \
		sha256sum $(TOP).gds $(TOP).lef $(TOP).v $(notdir $(STANDALONE_SDC)) \
		$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) $(notdir $(VIEWS_EXTRA)); } > manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

$(VIEWS_SDC): $(SDC)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(SDC) > $@

$(VIEWS_DIR)/%.done: $(FLOW_DIR)/eco.odb $(VIEWS_SDC) flow/views.tcl $(FLOW_COMMON)
	FLOW_CORNERS=$* FLOW_SDC_MODE=func FLOW_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
		$(call run_pnr,flow/views.tcl) > $(VIEWS_DIR)/$*.log 2>&1 || { grep -E "FAIL|ERROR|Error" $(VIEWS_DIR)/$*.log | head -20; exit 1; }
	@touch $@

$(VIEWS_DIR)/$(TOP).gds: $(GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/eco.odb scripts/views_netlist.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DEF=$(FINAL_DEF) VIEWS_NETLIST=$@ VIEWS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
		openroad -exit -no_splash scripts/views_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -5 $(VIEWS_DIR)/netlist.log; exit 1; }

# STANDALONE CONSTRAINTS
# The constraints are handed off as one file for each mode and corner, with every value resolved and each port
# budget counted from the register that the sign-off command's mean-arrival procedures pick in the routed block,
# so that a parent can read them without the sign-off installation. The kit has a single set of RC rules, so the
# typical corner is timed with the slow parasitics.
SDC_MODES := func shift
SDC_CORNERS := slow typical fast
STANDALONE_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_LIBS_slow = $(KIT_SLOW_LIBS)
VIEW_LIBS_typical = $(KIT_TYPICAL_LIBS)
VIEW_LIBS_fast = $(KIT_FAST_LIBS)
parasitics_corner = $(if $(filter typical,$(1)),slow,$(1))
view_spef = $(VIEWS_DIR)/$(TOP)_$(call parasitics_corner,$(1)).spef
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# The sessions are single-threaded and run VIEWS_JOBS at a time. The netlist and parasitics are built by then,
# so the inner make is told to leave the layout database alone.
standalone-sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner).done) $(VIEWS_DIR)/$(TOP).v
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) -o $(FLOW_DIR)/eco.odb standalone-sdc-files

standalone-sdc-files: $(STANDALONE_SDC)
	@:

$(VIEWS_DIR)/$(TOP)_%.sdc: $(SDC) scripts/standalone_sdc.tcl $(VIEWS_DIR)/$(TOP).v $$(call view_spef,$$(call corner_of,$$*))
	SDC_LIBS="$(VIEW_LIBS_$(call corner_of,$*))" SDC_NETLIST=$(VIEWS_DIR)/$(TOP).v SDC_TOP=$(TOP) \
		SDC_SPEF=$(call view_spef,$(call corner_of,$*)) SDC_MODE=$(call mode_of,$*) SDC_ROLE=$(call corner_of,$*) \
		SDC_FILE=$(SDC) SDC_OUT=$@ sta -no_splash -exit scripts/standalone_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
		|| { grep -E "ERROR|Error" $(VIEWS_DIR)/sdc_$*.log | head -5; rm -f $@; exit 1; }

# OWN TARGETS ON THE ROUTED LAYOUT
TRUNK_LAYERS := M6 M7
TRUNK_TARGET := 90
SLVT_LIMIT := 28
trunk_share = TRUNK_DEF=$(1) TRUNK_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" TRUNK_CLOCKS="$(2)" \
	TRUNK_LAYERS="$(TRUNK_LAYERS)" TRUNK_TARGET=$(TRUNK_TARGET) openroad -exit -no_splash scripts/trunk_share.tcl
slvt_share = $(PYTHON) scripts/slvt_share.py $(1) --limit $(SLVT_LIMIT) --macros $(SRAM_MASTERS)

trunk-share: $(FLOW_DIR)/eco.odb
	@mkdir -p $(LOGS)
	@$(call trunk_share,$(FINAL_DEF),clk reg_clk) > $(LOGS)/trunk_share.log 2>&1; status=$$?; \
		grep -E "^trunk|TRUNK|Error" $(LOGS)/trunk_share.log; exit $$status

slvt-share: $(FLOW_DIR)/eco.odb
	@$(call slvt_share,$(FINAL_DEF))

# A hand-written trunk on M4 and M5, and a placement with two SLVT cells in three, must be refused.
trunk-share-fails:
	@mkdir -p $(LOGS)
	@if $(call trunk_share,tests/cases/bad_trunk.def,clk) > $(LOGS)/trunk_share_bad.log 2>&1; then \
		echo "trunk_share.tcl passed a trunk on M4 and M5"; exit 1; \
	elif ! grep -q "TRUNK SHARE FAIL: a clock trunk has less than" $(LOGS)/trunk_share_bad.log; then \
		echo "trunk_share.tcl refused the bad trunk for another reason"; tail -5 $(LOGS)/trunk_share_bad.log; exit 1; \
	else \
		grep -E "^trunk|TRUNK" $(LOGS)/trunk_share_bad.log; \
		echo "trunk_share.tcl refused the trunk on M4 and M5, as it should"; \
	fi

slvt-share-fails:
	@mkdir -p $(LOGS)
	@if $(call slvt_share,tests/cases/slvt_heavy.def) > $(LOGS)/slvt_share_bad.log 2>&1; then \
		echo "slvt_share.py passed a placement with two SLVT cells in three"; exit 1; \
	elif ! grep -q "SLVT SHARE FAIL: 66.7% of the cells are SLVT" $(LOGS)/slvt_share_bad.log; then \
		echo "slvt_share.py refused the bad placement for another reason"; tail -5 $(LOGS)/slvt_share_bad.log; exit 1; \
	else \
		cat $(LOGS)/slvt_share_bad.log; \
		echo "slvt_share.py refused the placement with two SLVT cells in three, as it should"; \
	fi

# PICTURES
PICTURE_STAGE ?= place
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW_DIR)/$(PICTURE_STAGE).png \
		PICTURE_LAYERS="M4" PICTURE_WIDTH=1200 openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The routed layout for the README and runs/, drawn from the final DEF.
LAYOUT_PNG ?= runs/layout.png
layout-picture: $(FLOW_DIR)/eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(LAYOUT_PNG) \
		PICTURE_LAYERS="M3 M4 M5 M6 M7" PICTURE_WIDTH=800 openroad -exit -no_splash flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1

# SIGN-OFF
# Release 1.0 from a clean checkout to GDS and the views, its sign-off and the project's own checks, then the
# release 1.1 ECO on the routed 1.0 database with its own (eco/eco.mk), then each faster grade from synthesis
# with its own, then the release 2.2 metal fix on the base's routed database (eco22/eco22.mk). Each step runs even when an earlier one failed, and the target fails if any did.
# SIGNOFF_FLAGS=--release applies the release bars to all, unless GRADE_SIGNOFF_FLAGS says otherwise for the
# faster grades, or SIGNOFF_FLAGS_<grade> (defined, even empty) for one of them.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADES := 28g 28s
grade_flags = $(if $(filter undefined,$(origin SIGNOFF_FLAGS_$(1))),$(GRADE_SIGNOFF_FLAGS),$(SIGNOFF_FLAGS_$(1)))
OWN_CHECKS := trunk-share slvt-share check-floorplan scan-shift four-state grade-rules views-check views-check-fails \
	$(GRADE_CHECKS)

.PHONY: layout-signoff
signoff:
	status=0; \
	$(MAKE) layout-signoff || status=1; \
	$(MAKE) eco-signoff || { echo "the ECO's sign-off failed"; status=1; }; \
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) SIGNOFF_FLAGS="$(call grade_flags,$(grade))" layout-signoff || \
		{ echo "the sign-off of grade $(grade) failed"; status=1; };) \
	$(MAKE) eco22-signoff SIGNOFF_FLAGS="$(call grade_flags,eco22)" || { echo "the sign-off of the 2.2 fix failed"; status=1; }; \
	exit $$status

# One grade's layout and views, its sign-off and own checks.
layout-signoff: $(SYNTH_PREREQ)
	$(if $(GRADE),$(MAKE) eco-sources)
	$(MAKE) eco
	$(MAKE) gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.spef $(GDS) $(STAMPS) $(LOGS) $(FLOW_DIR)/reports \
		$(VIEWS_DIR)

include tests/checks.mk
include tests/ci.mk
include tests/views.mk
include tests/spares.mk
include eco/eco.mk
include eco/cases.mk
include eco22/sources.mk
include eco22/eco22.mk
include tests/masks.mk
include tests/saturation.mk
