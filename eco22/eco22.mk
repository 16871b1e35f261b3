# RELEASE 2.2 LAYOUT: A METAL-ONLY FIX ON THE ROUTED RELEASE 2.1 BASE
# The fix starts from a copy of the base's final database (build/28s) and writes into build/eco22/flow.

# PATCHED SYNTHESIS
# The patched RTL synthesized as the grade's is, at its period: the netlist that the fixed layout is proved equal to.
ECO22_RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO22_DESIGN_JSON))
ECO22_SYNTH_DIR := $(ECO22_DIR)/synth
ECO22_NETLIST := $(ECO22_SYNTH_DIR)/$(TOP).v
ECO22_PERIOD_PS := 1140.8

.PHONY: eco22-synth

eco22-synth: $(ECO22_NETLIST)

$(ECO22_SYNTH_DIR)/stamps/synth.sha: $(ECO22_SRC)/done FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO22_DESIGN_JSON) $(ECO22_RTL_FILES) $(SDC) flow/kit.mk $(TOOL_FILES) \
		=CORE_PERIOD_PS=$(ECO22_PERIOD_PS)

$(ECO22_NETLIST): $(ECO22_SYNTH_DIR)/stamps/synth.sha
	@mkdir -p $(ECO22_SYNTH_DIR)
	CORE_PERIOD_PS=$(ECO22_PERIOD_PS) SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO22_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) \
		SYNTH_FILES="$(ECO22_RTL_FILES)" $(run_synth) > $(ECO22_SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(ECO22_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|area|worst slack)" $(ECO22_SYNTH_DIR)/synth.log

# FIX
# eco22/fix.tcl connects the plan's spares and cuts the plan's pins, the router routes the changed nets with every
# other wire held, and eco/finish.tcl checks the spliced layout and writes the final database, keeping the fill.
ECO22_BASE_DIR := build/28s/flow
ECO22_FLOW_DIR := $(ECO22_DIR)/flow
ECO22_FINAL_DEF := $(ECO22_FLOW_DIR)/final.def
ECO22_GDS := $(ECO22_FLOW_DIR)/$(TOP).gds
ECO22_ENV := FLOW_DIR=$(ECO22_FLOW_DIR) FLOW_CORNERS="$(CORNERS_eco)" CORE_PERIOD_PS=$(ECO22_PERIOD_PS) \
	FLOW_GRADE_SETTINGS=grades/28s/settings.tcl ECO_PLACED=fix_placed ECO_ROUTED=fix_routed ECO_KEEP_FILL=1 \
	ECO_SETTINGS="eco/settings.tcl eco22/settings.tcl"

.PHONY: eco22-layout eco22-gds

eco22-layout: $(ECO22_FLOW_DIR)/eco.odb
eco22-gds: $(ECO22_GDS)

# The base is built by its own make, which leaves it alone when it is current.
ifneq ($(FLOW_DIR),$(ECO22_BASE_DIR))
$(ECO22_BASE_DIR)/eco.odb: FORCE
	@$(MAKE) --no-print-directory GRADE=28s eco

$(ECO22_BASE_DIR)/$(TOP).gds: FORCE
	@$(MAKE) --no-print-directory GRADE=28s gds
endif

$(ECO22_FLOW_DIR)/start.odb: $(ECO22_BASE_DIR)/eco.odb
	@mkdir -p $(ECO22_FLOW_DIR)
	cp $< $@
	cp $(ECO22_BASE_DIR)/spares.csv $(ECO22_FLOW_DIR)/spares.csv

# eco22_stage: NAME, SCRIPT
eco22_stage = mkdir -p $(ECO22_FLOW_DIR)/logs; \
	$(ECO22_ENV) $(call run_pnr,$(2)) > $(ECO22_FLOW_DIR)/logs/$(1).log 2>&1 || \
	{ grep -E "FAIL|ERROR|Error" $(ECO22_FLOW_DIR)/logs/$(1).log | head -20; exit 1; }; \
	grep -E "^(fix|fix_before|route_changed|patch|checks):" $(ECO22_FLOW_DIR)/logs/$(1).log || true

$(ECO22_FLOW_DIR)/stamps/fix_placed.sha: $(ECO22_FLOW_DIR)/start.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO22_FLOW_DIR)/start.odb eco22/fix.tcl eco22/settings.tcl $(FLOW_COMMON) \
		grades/28g/settings.tcl grades/28s/settings.tcl "=$(CORNERS_eco)"

$(ECO22_FLOW_DIR)/fix_placed.odb: $(ECO22_FLOW_DIR)/stamps/fix_placed.sha
	@$(call eco22_stage,fix_placed,eco22/fix.tcl)

$(ECO22_FLOW_DIR)/route_changed.def: $(ECO22_FLOW_DIR)/fix_placed.odb eco/route_changed.tcl eco/settings.tcl eco22/settings.tcl
	@$(call eco22_stage,route_changed,eco/route_changed.tcl)

$(ECO22_FLOW_DIR)/fix_routed.def: $(ECO22_FLOW_DIR)/route_changed.def scripts/splice_nets.py
	$(PYTHON) scripts/splice_nets.py --placed $(ECO22_FLOW_DIR)/fix_placed.def --routed $< \
		--nets $(ECO22_FLOW_DIR)/changed_nets.txt $(ECO22_FLOW_DIR)/released_nets.txt --out $@

$(ECO22_FLOW_DIR)/eco.odb: $(ECO22_FLOW_DIR)/fix_routed.def eco/finish.tcl
	@$(call eco22_stage,finish,eco/finish.tcl)

ifneq ($(FLOW_DIR),$(ECO22_FLOW_DIR))
$(ECO22_GDS): $(ECO22_FLOW_DIR)/eco.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO22_FINAL_DEF) --tech $(KIT_LAYOUT_TECH) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) --empty $(SRAM_MASTERS) \
		--top $(TOP) --out $@
endif

# PATHS OF THE FIX
# The worst setup and hold path through each net of the fix at each corner, held to the ECO margins.
ECO22_PATHS := $(ECO22_FLOW_DIR)/reports/fix_paths.csv

.PHONY: eco22-paths

eco22-paths: $(ECO22_PATHS)

$(ECO22_PATHS): $(ECO22_FLOW_DIR)/eco.odb eco22/paths.tcl
	@$(call eco22_stage,fix_paths,eco22/paths.tcl)

# SIGN-OFF AND OWN CHECKS
# The release 2.1 targets run on the fixed layout with FLOW_DIR pointed at it and -o on its final database, so
# that make builds no stage there with the base's flow. The floorplan check compares it with the base's floorplan.
ECO22_VIEWS_DIR := $(ECO22_DIR)/views
ECO22_CHECKS_DIR := build/checks/eco22
ECO22_MASKS := $(ECO22_VIEWS_DIR)/$(TOP)_masks.csv
ECO22_MAKE = $(MAKE) --no-print-directory GRADE=28s -o $(ECO22_FLOW_DIR)/eco.odb -o $(ECO22_FLOW_DIR)/global_place.odb \
	FLOW_DIR=$(ECO22_FLOW_DIR) VIEWS_DIR=$(ECO22_VIEWS_DIR) FLOORPLAN_DEF=$(ECO22_BASE_DIR)/floorplan.def \
	SIGNOFF_CONFIG=$(ECO22_SIGNOFF_CONFIG) SIGNOFF_OUT=build/signoff/$(TOP)_28s_eco DESIGN_JSON=$(ECO22_DESIGN_JSON) \
	CHECKS_DIR=$(ECO22_CHECKS_DIR) EARLY_DEF=$(ECO22_FINAL_DEF) CHECK_DEF=$(ECO22_FINAL_DEF) \
	VIEWS_CHECK_DIR=$(ECO22_CHECKS_DIR)/views FOUR_STATE_NETLIST=$(ECO22_FLOW_DIR)/eco.v \
	VIEWS_EXTRA="$(ECO22_VIEWS_DIR)/$(TOP)_spares.csv $(ECO22_MASKS)"
ECO22_CHECKS := trunk-share slvt-share check-floorplan scan-shift four-state grade-rules views-check views-check-fails
ECO22_SPARE_MAP := eco22/spares.csv
ECO22_MASK_RECORD := eco22/masks.csv

.PHONY: eco22-build eco22-views eco22-signoff eco22-records eco22-spare-reach eco22-mask-list eco22-picture

eco22-build: eco22-sources eco22-synth eco22-layout eco22-gds
	$(MAKE) --no-print-directory eco22-mask-list
	$(ECO22_MAKE) views

eco22-views: eco22-build

# The fix's own checks on its layout: the new paths at their margins, the masks against the plan, and the reach
# of the free spares, which is a figure for the next fix and no bar.
eco22-signoff: eco22-build
	status=0; \
	signoff run $(ECO22_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO22_CHECKS); do \
		$(ECO22_MAKE) $$check || { echo "$$check failed on the fixed layout"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco22-paths || { echo "the paths of the fix missed their margins"; status=1; }; \
	$(MAKE) --no-print-directory eco22-spare-reach || { echo "the reach of the free spares could not be read"; status=1; }; \
	exit $$status

# The spare map and the mask list are committed, and sign-off holds each equal to the one that the build wrote.
eco22-records: $(ECO22_FLOW_DIR)/eco.odb eco22-mask-list
	cp $(ECO22_FLOW_DIR)/final.spares.csv $(ECO22_SPARE_MAP)
	cp $(ECO22_MASKS) $(ECO22_MASK_RECORD)

# It reads the spare map of the hand-off views, so that a map that does not fit the final DEF is refused.
eco22-spare-reach: $(ECO22_FLOW_DIR)/eco.odb
	@$(ECO22_MAKE) spare-reach SPARE_MAP_USED=$(ECO22_VIEWS_DIR)/$(TOP)_spares.csv SPARE_REACH_FLAGS=--figures

# The fix's corner of the die, with the wires of the changed nets, the used spares and the base cells on those
# nets, for the run record.
eco22-picture: $(ECO22_FLOW_DIR)/eco.odb
	$(PYTHON) scripts/fix_picture.py $(ECO22_FINAL_DEF) --map $(ECO22_SPARE_MAP) --nets $(ECO22_FLOW_DIR)/changed_nets.txt \
		--lef $(KIT_CELL_LEFS) --area 44 110 104 140 --out runs/fix_eco22.svg

# MASKS
# Every layer whose shapes differ from the base's goes on the list for the fab, and only the plan's may.
ECO22_MASK_LAYERS := M2,M3,M4,M5,M6,V1,V2,V3,V4,V5

eco22-mask-list: $(ECO22_GDS) $(ECO22_BASE_DIR)/$(TOP).gds
	@mkdir -p $(ECO22_VIEWS_DIR)
	@$(MAKE) --no-print-directory mask-list MASK_BASE_GDS=$(ECO22_BASE_DIR)/$(TOP).gds MASK_FIXED_GDS=$(ECO22_GDS) \
		MASK_ALLOWED=$(ECO22_MASK_LAYERS) MASK_LIST=$(ECO22_MASKS)

# DRC WINDOWS OF THE FIX
# As for release 1.1: the sign-off draw and eight seeds on the same GDS, each in a folder of its own, and which
# of them reached each window that holds a used spare or a rerouted wire.
ECO22_DRC_SEEDS := 1 2 3 4 5 6 7 8
ECO22_DRC_DRAWS := sign-off $(ECO22_DRC_SEEDS)
eco22_drc_folder = build/signoff/$(TOP)_28s_eco$(if $(filter sign-off,$(1)),,_drc_$(1))
ECO22_DRC_SEED_TARGETS := $(addprefix eco22-drc-seed-,$(ECO22_DRC_SEEDS))

.PHONY: eco22-drc-seeds eco22-drc-windows $(ECO22_DRC_SEED_TARGETS)

eco22-drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py --def $(ECO22_FINAL_DEF) --gds $(ECO22_GDS) \
		--cells $(ECO22_FLOW_DIR)/used_spares.txt --nets $(ECO22_FLOW_DIR)/changed_nets.txt \
		$(ECO22_FLOW_DIR)/released_nets.txt --lef $(KIT_CELL_LEFS) \
		$(foreach draw,$(ECO22_DRC_DRAWS),--draw $(draw) $(call eco22_drc_folder,$(draw)))

eco22-drc-seeds:
	@$(MAKE) --no-print-directory -j 2 $(ECO22_DRC_SEED_TARGETS)

$(ECO22_DRC_SEED_TARGETS): eco22-drc-seed-%:
	@mkdir -p $(ECO22_CHECKS_DIR)
	signoff run $(ECO22_SIGNOFF_CONFIG) --only drc --seed $* -j 3 --out $(call eco22_drc_folder,$*) \
		> $(ECO22_CHECKS_DIR)/drc_seed_$*.log 2>&1 || { tail -5 $(ECO22_CHECKS_DIR)/drc_seed_$*.log; exit 1; }
	@tail -1 $(ECO22_CHECKS_DIR)/drc_seed_$*.log
