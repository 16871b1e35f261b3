# THE 876.56 MHZ GRADE
# Release 1.1's function from the ECO's patched sources, built from synthesis on in a folder of its own.
GRADE_DIR := build/28g
DESIGN_JSON := grades/28g/design.json
SIGNOFF_CONFIG := signoff/$(TOP)_28g.toml
SYNTH_DIR := $(GRADE_DIR)/synth
FLOW_DIR := $(GRADE_DIR)/flow
VIEWS_DIR := $(GRADE_DIR)/views
CHECKS_DIR := build/checks/28g
SIGNOFF_OUT := build/signoff/$(TOP)_28g
SYNTH_PREREQ := build/eco/src/done
FOUR_STATE_NETLIST = $(FLOW_DIR)/eco.v
LAYOUT_PNG := runs/layout_28g.png

export CORE_PERIOD_PS := 1140.8
export FLOW_GRADE_SETTINGS := grades/28g/settings.tcl

# The stamps of synthesis and each stage follow the grade's settings and period.
GRADE_FILES := $(FLOW_GRADE_SETTINGS)
GRADE_WORDS := =CORE_PERIOD_PS=$(CORE_PERIOD_PS)

# The pins are copied from the 805.66 MHz floorplan, which its own make builds. FLOW_DIR is exported, so the
# inner make is told where that floorplan lives.
PIN_REFERENCE := build/flow/floorplan.def
GRADE_FLOORPLAN_INPUTS := $(PIN_REFERENCE)

$(PIN_REFERENCE): FORCE
	@$(MAKE) --no-print-directory GRADE= FLOW_DIR=build/flow floorplan
