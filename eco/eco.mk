# RELEASE 1.1: FIRM-WIDE KILL AS A FUNCTIONAL ECO ON THE ROUTED RELEASE 1.0 DATABASE
# The released RTL, testbench, model and case generator stay as they are. Each change of this release is a
# patch under eco/, applied to a copy under build/eco/src, and the ECO stage takes the routed 1.0 database
# (build/flow/eco.odb) to a patched layout under build/eco/flow.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN_JSON := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_SOURCES := $(ECO_BASE_FILES) tb/exposure_bank_tb.sv model/exposure_model.py model/generate_cases.py

.PHONY: eco-src eco-synth eco-sources

# PATCHED SOURCES
# eco-sources is the patched copy with its cases, as the ECO's sign-off reads them (eco/cases.mk).
eco-src: $(ECO_SRC)/done
eco-sources: eco-src eco-cases

$(ECO_DIR)/stamps/src.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/done: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# PATCHED SYNTHESIS
# The project's synthesis script and settings, on the patched RTL: the netlist that the ECO layout is proved
# equal to, and the source of the patch's cells.
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/stamps/synth.sha: $(ECO_SRC)/done FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) $(SDC) flow/kit.mk $(TOOL_FILES)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/stamps/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) SYNTH_FILES="$(ECO_RTL_FILES)" \
		$(run_synth) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|area|worst slack)" $(ECO_SYNTH_DIR)/synth.log

# ECO LAYOUT
# The routed 1.0 database is the start. The patch stage adds the new cells, legalizes them among locked cells,
# stitches the new flop into a core chain, repairs, routes the changed nets and fills again.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/final.def
ECO_START := $(FLOW_DIR)/eco.odb
ECO_GDS := $(ECO_FLOW_DIR)/$(TOP).gds

.PHONY: eco-layout eco-gds

eco-layout: $(ECO_FLOW_DIR)/eco.odb
eco-gds: $(ECO_GDS)

$(ECO_FLOW_DIR)/start.odb: $(ECO_START)
	@mkdir -p $(ECO_FLOW_DIR)
	cp $< $@

# eco_stage: NAME, SCRIPT. Runs one stage of the ECO in the layout tool, with its log under logs/.
eco_stage = mkdir -p $(ECO_FLOW_DIR)/logs; \
	FLOW_DIR=$(ECO_FLOW_DIR) FLOW_CORNERS="$(CORNERS_eco)" $(call run_pnr,$(2)) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 || \
	{ grep -E "FAIL|ERROR|Error" $(ECO_FLOW_DIR)/logs/$(1).log | head -20; exit 1; }; \
	grep -E "^(patch|patch_before|route_changed|scan|checks|utilization):" $(ECO_FLOW_DIR)/logs/$(1).log || true

$(ECO_FLOW_DIR)/stamps/patch_placed.sha: $(ECO_FLOW_DIR)/start.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_FLOW_DIR)/start.odb eco/kill_all.tcl eco/settings.tcl flow/scan.tcl \
		$(FLOW_COMMON) "=$(CORNERS_eco)"

$(ECO_FLOW_DIR)/patch_placed.odb: $(ECO_FLOW_DIR)/stamps/patch_placed.sha
	@$(call eco_stage,patch_placed,eco/kill_all.tcl)

$(ECO_FLOW_DIR)/route_changed.def: $(ECO_FLOW_DIR)/patch_placed.odb eco/route_changed.tcl eco/settings.tcl
	@$(call eco_stage,route_changed,eco/route_changed.tcl)

$(ECO_FLOW_DIR)/patch_routed.def: $(ECO_FLOW_DIR)/route_changed.def scripts/splice_nets.py
	$(PYTHON) scripts/splice_nets.py --placed $(ECO_FLOW_DIR)/patch_placed.def --routed $< \
		--nets $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_FLOW_DIR)/released_nets.txt --out $@

$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/patch_routed.def eco/finish.tcl
	@$(call eco_stage,patch,eco/finish.tcl)

# With FLOW_DIR at the ECO layout, the flow's own GDS rule builds this file.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_GDS): $(ECO_FLOW_DIR)/eco.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO_FINAL_DEF) --tech $(KIT_LAYOUT_TECH) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) --empty $(SRAM_MASTERS) \
		--top $(TOP) --out $@
endif

# ECO SIGN-OFF AND OWN CHECKS
# The ECO layout is named as the flow names its last stage, so the 1.0 targets run on it with FLOW_DIR pointed
# at it. -o keeps make from building stages there with the 1.0 flow. The floorplan check compares the ECO
# layout with the 1.0 floorplan.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CHECKS_DIR := build/checks/eco
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FLOW_DIR)/eco.odb -o $(ECO_FLOW_DIR)/global_place.odb \
	FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) FLOORPLAN_DEF=$(FLOW_DIR)/floorplan.def \
	SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=build/signoff/$(TOP)_eco DESIGN_JSON=$(ECO_DESIGN_JSON) \
	CHECKS_DIR=$(ECO_CHECKS_DIR) EARLY_DEF=$(ECO_FINAL_DEF) \
	CHECK_DEF=$(ECO_FINAL_DEF) VIEWS_CHECK_DIR=$(ECO_CHECKS_DIR)/views ECO_START=$(ECO_START)
ECO_CHECKS := trunk-share slvt-share check-floorplan scan-shift eco-four-state grade-rules views-check views-check-fails

.PHONY: eco-build eco-views eco-four-state eco-signoff eco-function-checks

eco-build: eco-sources eco-synth eco-layout eco-gds
	$(ECO_MAKE) views

eco-views: eco-build

# The four-state simulation of the patched RTL and of the ECO layout's netlist, whose patch was written by hand.
eco-four-state:
	$(need_simulator)
	$(PYTHON) scripts/four_state.py --design $(ECO_DESIGN_JSON) --simulator '$(run_sim)' --gate-simulator '$(run_gate_sim)' \
		--netlist $(ECO_FLOW_DIR)/eco.v --out $(ECO_CHECKS_DIR)/four_state

eco-signoff: eco-build
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_CHECKS); do \
		$(ECO_MAKE) $$check || { echo "$$check failed on the ECO layout"; status=1; }; \
	done; \
	exit $$status

# CI runs the function checks of the ECO configuration on the patched copy.
eco-function-checks: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci-eco-function

# DRC WINDOWS OF THE CHANGE
# The sign-off deck runs on a draw of the die's windows that favours those with many wires. Other seeds draw
# other windows, each run alone on the same GDS into a folder of its own. eco-drc-windows states which draws
# reached each window with a new cell or rerouted wiring, and which window none reached. It gates nothing.
# Seed 28 is the first after 8 whose draw holds window (8, 14), which only a stretch of one rerouted wire over
# an SRAM touches.
ECO_DRC_SEEDS := 1 2 3 4 5 6 7 8 28
ECO_DRC_DRAWS := sign-off $(ECO_DRC_SEEDS)
drc_draw_folder = build/signoff/$(TOP)_eco$(if $(filter sign-off,$(1)),,_drc_$(1))
drc_windows = $(PYTHON_EXE) scripts/drc_windows.py --def $(ECO_FINAL_DEF) --gds $(ECO_GDS) \
	--cells $(ECO_FLOW_DIR)/new_cells.txt --nets $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_FLOW_DIR)/released_nets.txt \
	--lef $(KIT_CELL_LEFS) $(foreach draw,$(1),--draw $(draw) $(call drc_draw_folder,$(draw)))

.PHONY: eco-drc-seeds eco-drc-windows eco-drc-windows-fails

eco-drc-windows:
	@$(call drc_windows,$(ECO_DRC_DRAWS))

# The seeds' draws stay out of make signoff. Two run at a time at 3 jobs each, so the other cores stay free
# for layout jobs.
ECO_DRC_SEED_TARGETS := $(addprefix eco-drc-seed-,$(ECO_DRC_SEEDS))
.PHONY: $(ECO_DRC_SEED_TARGETS)

eco-drc-seeds:
	@$(MAKE) --no-print-directory -j 2 $(ECO_DRC_SEED_TARGETS)

$(ECO_DRC_SEED_TARGETS): eco-drc-seed-%:
	@mkdir -p $(ECO_CHECKS_DIR)
	signoff run $(ECO_SIGNOFF_CONFIG) --only drc --seed $* -j 3 --out $(call drc_draw_folder,$*) \
		> $(ECO_CHECKS_DIR)/drc_seed_$*.log 2>&1 || { tail -5 $(ECO_CHECKS_DIR)/drc_seed_$*.log; exit 1; }
	@tail -1 $(ECO_CHECKS_DIR)/drc_seed_$*.log

# A draw whose report was cut short must stop the statement.
ECO_DRC_BAD := $(ECO_CHECKS_DIR)/drc_bad
eco-drc-windows-fails:
	@rm -rf $(ECO_DRC_BAD) && mkdir -p $(ECO_DRC_BAD)/truncated
	@ln -s $(abspath $(call drc_draw_folder,sign-off))/drc $(ECO_DRC_BAD)/truncated/drc
	@head -c 4000 $(call drc_draw_folder,sign-off)/report.json > $(ECO_DRC_BAD)/truncated/report.json
	@$(call refuse,drc_windows.py with a truncated report,$(call drc_windows,sign-off) --draw bad $(ECO_DRC_BAD)/truncated,$(ECO_DRC_BAD)/truncated.log,DRC WINDOWS FAIL: cannot read the DRC result of draw bad)
