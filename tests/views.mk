VIEWS_CHECK_DIR ?= $(VIEWS_DIR)_check
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
SIGNOFF_OUT ?= build/signoff/$(TOP)
PYTHON_EXE ?= python3

# The timing model may read at most this many ps better than the routed block, well inside its 5 ps hold margin.
MODEL_TOLERANCE := 2

VIEW_CHECKS := views-lef views-liberty views-netlist views-gds views-sdc

.PHONY: views-check views-check-fails $(VIEW_CHECKS) $(addsuffix -fails,$(VIEW_CHECKS))

# refuse: NAME, COMMAND, LOG, REASON. The check must fail on the bad input, and for the reason given.
refuse = if $(2) > $(3) 2>&1; then echo "$(1): passed"; exit 1; \
	elif ! grep -qE '$(4)' $(3); then echo "$(1): refused for another reason"; grep -E "FAIL|ERROR" $(3) | head -5; exit 1; \
	else grep -m1 -E '$(4)' $(3); echo "$(1): refused, as it should be"; fi

# changed: GOOD, BAD. A bad copy that its edit left as it was would test nothing.
changed = if cmp -s $(1) $(2); then echo "$(2) is the same as $(1)"; exit 1; fi

# ALL VIEWS
# Each check runs even when an earlier one failed, and the target fails if any did.
views-check views-check-fails:
	@failed=""; \
	for check in $(if $(findstring fails,$@),$(addsuffix -fails,$(VIEW_CHECKS)),$(VIEW_CHECKS)); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

# ABSTRACT
check_lef = $(PYTHON) scripts/check_lef.py --abstract $(1) --def $(FINAL_DEF) --macro-lefs $(KIT_MACRO_LEFS) --top $(TOP)

views-lef:
	$(call check_lef,$(VIEWS_DIR)/$(TOP).lef)

# Copies of the abstract with clk moved 10 um north, without reg_ack, and without the keep-out's M6 obstruction.
views-lef-fails:
	@mkdir -p $(VIEWS_BAD_DIR)
	@awk -f tests/views/lef_pin_moved.awk $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/pin_moved.lef
	@$(call changed,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_BAD_DIR)/pin_moved.lef)
	@$(call refuse,check_lef.py with clk moved,$(call check_lef,$(VIEWS_BAD_DIR)/pin_moved.lef),$(VIEWS_BAD_DIR)/pin_moved.log,^FAIL  clk: M6 .* in the abstract)
	@sed -f tests/views/lef_pin_missing.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/pin_missing.lef
	@$(call changed,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_BAD_DIR)/pin_missing.lef)
	@$(call refuse,check_lef.py without reg_ack,$(call check_lef,$(VIEWS_BAD_DIR)/pin_missing.lef),$(VIEWS_BAD_DIR)/pin_missing.log,^FAIL  reg_ack: missing from the abstract)
	@awk -f tests/views/lef_keepout_open.awk $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/keepout_open.lef
	@$(call changed,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_BAD_DIR)/keepout_open.lef)
	@$(call refuse,check_lef.py with the keep-out open on M6,$(call check_lef,$(VIEWS_BAD_DIR)/keepout_open.lef),$(VIEWS_BAD_DIR)/keepout_open.log,^FAIL  keep-out .* on M6: .* not obstructed)

# TIMING MODELS AT A PARENT
# parent_timing: CORNER, LIBERTY, WORK. The routed block and a parent that holds its model are timed alike.
# The block is constrained by its own file, because the check sets every port delay again from the mean clock
# arrival that the sign-off procedures measure, which the reference-pin delays of the standalone files would refuse.
kit_libs_slow = $(KIT_SLOW_LIBS)
kit_libs_fast = $(KIT_FAST_LIBS)
parent_timing = $(PYTHON) scripts/parent_timing.py --corner $(1) --top $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v \
	--spef $(VIEWS_DIR)/$(TOP)_$(1).spef --sdc $(SDC) --liberty $(2) --libs $(kit_libs_$(1)) \
	--limits signoff/$(TOP).limits.toml --tolerance $(MODEL_TOLERANCE) --work $(3)

views-liberty:
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call parent_timing,$(corner),$(VIEWS_DIR)/$(TOP)_$(corner).lib,$(VIEWS_CHECK_DIR)/parent_$(corner)) || status=1;) \
	exit $$status

# Copies of the slow model without the hold arc of event_valid, and with verdict_valid 400 ps later.
views-liberty-fails:
	@mkdir -p $(VIEWS_BAD_DIR)
	@awk -f tests/views/liberty_hold_arc_removed.awk $(VIEWS_DIR)/$(TOP)_slow.lib > $(VIEWS_BAD_DIR)/hold_arc_removed.lib
	@$(call changed,$(VIEWS_DIR)/$(TOP)_slow.lib,$(VIEWS_BAD_DIR)/hold_arc_removed.lib)
	@$(call refuse,parent_timing.py without a hold arc,$(call parent_timing,slow,$(VIEWS_BAD_DIR)/hold_arc_removed.lib,$(VIEWS_BAD_DIR)/parent_hold),$(VIEWS_BAD_DIR)/parent_hold.log,^FAIL  event_valid: no hold check at the parent)
	@awk -f tests/views/liberty_output_slowed.awk $(VIEWS_DIR)/$(TOP)_slow.lib > $(VIEWS_BAD_DIR)/output_slowed.lib
	@$(call changed,$(VIEWS_DIR)/$(TOP)_slow.lib,$(VIEWS_BAD_DIR)/output_slowed.lib)
	@$(call refuse,parent_timing.py with a late verdict_valid,$(call parent_timing,slow,$(VIEWS_BAD_DIR)/output_slowed.lib,$(VIEWS_BAD_DIR)/parent_late),$(VIEWS_BAD_DIR)/parent_late.log,^FAIL  verdict_valid: setup slack .* the budget is missed)

# NETLIST AND GDS
# Both are compared with what the whole sign-off run read, so they are checked after it.
check_netlist = $(PYTHON) scripts/check_views_netlist.py --netlist $(1) --config $(SIGNOFF_CONFIG) --signoff-dir $(SIGNOFF_OUT)
check_gds = $(PYTHON_EXE) scripts/check_views_gds.py --gds $(1) --top $(TOP) --config $(SIGNOFF_CONFIG) --signoff-dir $(SIGNOFF_OUT) \
	--black-boxes $(SRAM_MASTERS)

views-netlist:
	$(call check_netlist,$(VIEWS_DIR)/$(TOP).v)

views-gds:
	$(call check_gds,$(VIEWS_DIR)/$(TOP).gds)

# A netlist with one cell swapped to another threshold flavour, a GDS with a second top cell, and one with a
# shape 10 um past the die.
views-netlist-fails:
	@mkdir -p $(VIEWS_BAD_DIR)
	@sed -f tests/views/netlist_cell_swapped.sed $(VIEWS_DIR)/$(TOP).v > $(VIEWS_BAD_DIR)/cell_swapped.v
	@$(call changed,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_BAD_DIR)/cell_swapped.v)
	@$(call refuse,check_views_netlist.py with a swapped cell,$(call check_netlist,$(VIEWS_BAD_DIR)/cell_swapped.v),$(VIEWS_BAD_DIR)/cell_swapped.log,^FAIL  .* differs from .* the netlist that sign-off simulated)

views-gds-fails:
	@mkdir -p $(VIEWS_BAD_DIR)
	@$(PYTHON_EXE) tests/views/gds_second_top.py $(VIEWS_DIR)/$(TOP).gds $(VIEWS_BAD_DIR)/second_top.gds
	@$(call refuse,check_views_gds.py with a second top cell,$(call check_gds,$(VIEWS_BAD_DIR)/second_top.gds),$(VIEWS_BAD_DIR)/second_top.log,^FAIL  the GDS has the top cells .* not $(TOP) alone)
	@$(PYTHON_EXE) tests/views/gds_outline_wide.py $(VIEWS_DIR)/$(TOP).gds $(VIEWS_BAD_DIR)/outline_wide.gds
	@$(call refuse,check_views_gds.py with a wide outline,$(call check_gds,$(VIEWS_BAD_DIR)/outline_wide.gds),$(VIEWS_BAD_DIR)/outline_wide.log,^FAIL  the outline of $(TOP) is .* not the routed die)
	@rm -f $(VIEWS_BAD_DIR)/second_top.gds $(VIEWS_BAD_DIR)/outline_wide.gds

# CONSTRAINTS
# check_sdc: FILES, WORK, OPTIONS. Each standalone file is read back, held to the grade rules and the limits, and
# timed on the routed block against the block's own constraints.
check_sdc = $(PYTHON) scripts/check_views_sdc.py --sdc $(1) --source $(SDC) \
	--spef $(foreach corner,$(SDC_CORNERS),$(corner)=$(call view_spef,$(corner))) --netlist $(VIEWS_DIR)/$(TOP).v \
	--config $(SIGNOFF_CONFIG) --design $(DESIGN_JSON) --slow-libs $(KIT_SLOW_LIBS) --typical-libs $(KIT_TYPICAL_LIBS) \
	--fast-libs $(KIT_FAST_LIBS) --jobs $(VIEWS_JOBS) --work $(2) $(3)

views-sdc:
	@$(call check_sdc,$(STANDALONE_SDC),$(VIEWS_CHECK_DIR)/sdc)

# Copies of the functional constraints at the slow corner without the SRAMs' late derate, with the event input
# budget at 600 ps instead of 500, and as the timer writes them back, and the block's own file, which sources the
# sign-off procedures, in their place.
SDC_SAMPLE := $(VIEWS_DIR)/$(TOP)_func_slow.sdc
sdc_bad = $(VIEWS_BAD_DIR)/$(1)/$(TOP)_func_slow.sdc

views-sdc-fails:
	@mkdir -p $(foreach case,sram_derate_dropped budget_changed written own_constraints,$(VIEWS_BAD_DIR)/$(case))
	@sed -f tests/views/sdc_sram_derate_dropped.sed $(SDC_SAMPLE) > $(call sdc_bad,sram_derate_dropped)
	@$(call changed,$(SDC_SAMPLE),$(call sdc_bad,sram_derate_dropped))
	@$(call refuse,check_views_sdc.py without the SRAM derate,$(call check_sdc,$(call sdc_bad,sram_derate_dropped),$(VIEWS_BAD_DIR)/sdc_derate,--only func/slow),$(VIEWS_BAD_DIR)/sdc_derate.log,^FAIL  func/slow: macro late 1.110 is below 1.16)
	@sed -f tests/views/sdc_budget_changed.sed $(SDC_SAMPLE) > $(call sdc_bad,budget_changed)
	@$(call changed,$(SDC_SAMPLE),$(call sdc_bad,budget_changed))
	@$(call refuse,check_views_sdc.py with a changed budget,$(call check_sdc,$(call sdc_bad,budget_changed),$(VIEWS_BAD_DIR)/sdc_budget,--only func/slow),$(VIEWS_BAD_DIR)/sdc_budget.log,^FAIL  func/slow: event_valid input max delay 600 ps on clk from .* the source constraints give 500 ps)
	@rm -f $(call sdc_bad,written)
	@SDC_LIBS="$(KIT_SLOW_LIBS)" SDC_NETLIST=$(VIEWS_DIR)/$(TOP).v SDC_TOP=$(TOP) SDC_MODE=func SDC_ROLE=slow \
		SDC_FILE=$(SDC_SAMPLE) SDC_OUT=$(call sdc_bad,written) \
		sta -no_splash -exit scripts/check_views_sdc.tcl > $(VIEWS_BAD_DIR)/written_sdc.log 2>&1
	@test -s $(call sdc_bad,written) || { echo "the timer wrote no constraints, see $(VIEWS_BAD_DIR)/written_sdc.log"; exit 1; }
	@$(call refuse,check_views_sdc.py on written constraints,$(call check_sdc,$(call sdc_bad,written),$(VIEWS_BAD_DIR)/sdc_written,--only func/slow),$(VIEWS_BAD_DIR)/sdc_written.log,^FAIL  .*written/$(TOP)_func_slow.sdc:[0-9]+: set_max_delay has no reason)
	@cp $(SDC) $(call sdc_bad,own_constraints)
	@$(call refuse,check_views_sdc.py on the block's own constraints,$(call check_sdc,$(call sdc_bad,own_constraints),$(VIEWS_BAD_DIR)/sdc_own,--only func/slow),$(VIEWS_BAD_DIR)/sdc_own.log,^FAIL  .*own_constraints/$(TOP)_func_slow.sdc:[0-9]+: sources .* so the file does not stand alone)
