# Levels come from flow/LEVEL/level.mk. A level.mk sets:
#
#   LEVELS += NAME            the level; its module, SDC and build folder share the name
#   NAME_RTL := FILES         synthesis sources
#   NAME_DEPS := FILES        other inputs of every stage, such as a block's views; its LEFs
#                             also size the block's cells in the synthesis report (optional)
#   NAME_GOAL := TARGETS      what 'make' builds for the level (default: views-NAME)
#
# and may replace a stage script with NAME_SYNTH_TCL, NAME_FLOORPLAN_TCL,
# NAME_PDN_TCL, NAME_PLACE_TCL or NAME_VIEWS_TCL (defaults in flow/common).
# The stage scripts read flow/NAME/settings.tcl, flow/NAME/floorplan.tcl and
# flow/NAME/pins.tcl.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys -c
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all ci-flow FORCE
all:
FORCE:

LEVELS :=
include $(sort $(wildcard flow/*/level.mk))

# A stamp holds the sha256 of a stage's inputs, names included, and is
# rewritten only when that changes. Stages depend on stamps, so a touched
# but unchanged file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

define level_rules
$(1)_TOP ?= $(1)
$(1)_SDC ?= constraints/$(1).sdc
$(1)_GOAL ?= views-$(1)
$(1)_SYNTH_TCL ?= flow/common/synth.tcl
$(1)_FLOORPLAN_TCL ?= flow/common/floorplan.tcl
$(1)_PDN_TCL ?= flow/common/pdn.tcl
$(1)_PLACE_TCL ?= flow/common/place.tcl
$(1)_VIEWS_TCL ?= flow/common/views.tcl

$(1)_ENV = LEVEL=$(1) TOP=$$($(1)_TOP) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC)
$(1)_COMMON = flow/common/kit.tcl flow/common/load.tcl flow/scripts/checks.tcl $$(wildcard flow/$(1)/*.tcl) $$($(1)_DEPS)

all: $$($(1)_GOAL)

# SYNTHESIS
$(BUILD)/$(1)/stamps/synth.sha: $$($(1)_RTL) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SYNTH_TCL) flow/common/kit.tcl flow/scripts/cell_report.py flow/$(1)/settings.tcl flow/$(1)/level.mk)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $(YOSYS) $$($(1)_SYNTH_TCL) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	python3 flow/scripts/cell_report.py $$@ --top $$($(1)_TOP) --output $(BUILD)/$(1)/reports/synth_cells.txt \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram*.lef $$(filter %.lef,$$($(1)_DEPS))

# FLOORPLAN
$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stamp,$$< $$($(1)_FLOORPLAN_TCL) $$($(1)_SDC) $$($(1)_COMMON))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_FLOORPLAN_TCL) > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/2_floorplan.log | tail -20; exit 1; }

# POWER GRID
$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_PDN_TCL) $$($(1)_COMMON))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_PDN_TCL) > $(BUILD)/$(1)/logs/3_pdn.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/3_pdn.log | tail -20; exit 1; }

# PLACEMENT
$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$< $$($(1)_PLACE_TCL) flow/common/scan.tcl $$($(1)_SDC) flow/scripts/reports.tcl $$($(1)_COMMON))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_PLACE_TCL) > $(BUILD)/$(1)/logs/4_place.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/4_place.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/place.txt

$(BUILD)/$(1)/stamps/picture.sha: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< flow/scripts/picture.tcl flow/$(1)/settings.tcl)

$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/stamps/picture.sha
	$$($(1)_ENV) PICTURE_DB=4_place.odb PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/4_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/4_picture.log; exit 1; }

# VIEWS
$(BUILD)/$(1)/stamps/views.sha: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< $$($(1)_VIEWS_TCL) $$($(1)_SDC) $$($(1)_COMMON))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/stamps/views.sha
	$$($(1)_ENV) VIEW_CORNER=LEF $(OPENROAD) $$($(1)_VIEWS_TCL) > $(BUILD)/$(1)/logs/5_views_lef.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_views_lef.log; exit 1; }

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views.sha
	$$($(1)_ENV) VIEW_CORNER=$$* $(OPENROAD) $$($(1)_VIEWS_TCL) > $(BUILD)/$(1)/logs/5_views_$$*.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/5_views_$$*.log | tail -20; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) views-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/reports/place.png
views-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_FF.lib
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Checks and CI across levels
include $(sort $(wildcard flow/*.mk))

# CI
# The main partition through placement. Every stage stops on an SDC name
# that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
ci-flow: place-seg_bank

# SCAN SHIFT CASES
# The shift check must pass the good pair of chains and fail the pair with
# a broken link.
.PHONY: scan-cases
scan-cases:
	python3 scripts/scan_shift.py tests/cases/scan/good.v --top scan_pair --work $(BUILD)/scan_cases/good
	if python3 scripts/scan_shift.py tests/cases/scan/bad.v --top scan_pair --work $(BUILD)/scan_cases/bad; then \
	  echo "scan-cases: the broken chain passed"; exit 1; fi
