# TOP LEVEL
# The top keeps rules of its own for now: the shared synthesis rule sizes
# cells from the kit LEFs alone, and the top netlist holds the partitions
# as black boxes.
all: place-havelock_bpu

havelock_bpu_RTL := $(sort $(wildcard rtl/*.sv))
havelock_bpu_ENV := LEVEL=havelock_bpu TOP=havelock_bpu LEVEL_DIR=$(BUILD)/havelock_bpu SDC_FILE=constraints/havelock_bpu.sdc

# SYNTHESIS
$(BUILD)/havelock_bpu/stamps/synth.sha: $(havelock_bpu_RTL) FORCE
	$(call stamp,$(havelock_bpu_RTL) flow/havelock_bpu/synth.tcl flow/common/kit.tcl flow/havelock_bpu/settings.tcl flow/havelock_bpu/level.mk)

$(BUILD)/havelock_bpu/1_synth.v: $(BUILD)/havelock_bpu/stamps/synth.sha
	@mkdir -p $(BUILD)/havelock_bpu/logs $(BUILD)/havelock_bpu/reports
	$(havelock_bpu_ENV) RTL_FILES="$(havelock_bpu_RTL)" $(YOSYS) flow/havelock_bpu/synth.tcl > $(BUILD)/havelock_bpu/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/havelock_bpu/logs/1_synth.log; exit 1; }

# FLOORPLAN, POWER GRID, PLACEMENT
# The partitions enter as the views of their routed databases, built by their
# own rules. Sign-off also reads a typical view of each.
havelock_bpu_VIEWS := $(foreach block,seg_bank fusion,$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_SS.lib $(BUILD)/$(block)/$(block)_TT.lib $(BUILD)/$(block)/$(block)_FF.lib \
  $(BUILD)/$(block)/$(block)_SS.clock $(BUILD)/$(block)/$(block)_FF.clock)
# The constraint check also reads the partitions' placed databases, where it
# finds the tie cells behind their scan outputs.
havelock_bpu_BLOCK_DBS := $(foreach block,seg_bank fusion,$(BUILD)/$(block)/4_place.odb)
# The routing and detail settings feed only their own stages.
havelock_bpu_COMMON := flow/common/kit.tcl flow/common/load.tcl flow/scripts/checks.tcl \
  $(filter-out flow/havelock_bpu/routing.tcl flow/havelock_bpu/detail.tcl,$(wildcard flow/havelock_bpu/*.tcl)) \
  $(havelock_bpu_VIEWS) $(havelock_bpu_BLOCK_DBS)
havelock_bpu_ROUTING := flow/havelock_bpu/routing.tcl
havelock_bpu_DETAIL := flow/havelock_bpu/detail.tcl
havelock_bpu_LOG = $(BUILD)/havelock_bpu/logs/$(basename $(@F)).log

$(BUILD)/havelock_bpu/stamps/floorplan.sha: $(BUILD)/havelock_bpu/1_synth.v $(havelock_bpu_VIEWS) FORCE
	$(call stamp,$< flow/common/floorplan.tcl constraints/havelock_bpu.sdc $(havelock_bpu_COMMON))

$(BUILD)/havelock_bpu/2_floorplan.odb: $(BUILD)/havelock_bpu/stamps/floorplan.sha
	$(havelock_bpu_ENV) $(OPENROAD) flow/common/floorplan.tcl > $(havelock_bpu_LOG) 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(havelock_bpu_LOG) | tail -20; exit 1; }

$(BUILD)/havelock_bpu/stamps/pdn.sha: $(BUILD)/havelock_bpu/2_floorplan.odb FORCE
	$(call stamp,$< $(havelock_bpu_COMMON))

$(BUILD)/havelock_bpu/3_pdn.odb: $(BUILD)/havelock_bpu/stamps/pdn.sha
	$(havelock_bpu_ENV) $(OPENROAD) flow/havelock_bpu/pdn.tcl > $(havelock_bpu_LOG) 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(havelock_bpu_LOG) | tail -20; exit 1; }

$(BUILD)/havelock_bpu/stamps/place.sha: $(BUILD)/havelock_bpu/3_pdn.odb FORCE
	$(call stamp,$< constraints/havelock_bpu.sdc flow/scripts/reports.tcl flow/common/ports.tcl $(havelock_bpu_COMMON))

$(BUILD)/havelock_bpu/4_place.odb: $(BUILD)/havelock_bpu/stamps/place.sha
	$(havelock_bpu_ENV) $(OPENROAD) flow/havelock_bpu/place.tcl > $(havelock_bpu_LOG) 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(havelock_bpu_LOG) | tail -20; exit 1; }
	$(havelock_bpu_ENV) PICTURE_DB=4_place.odb PICTURE=$(BUILD)/havelock_bpu/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/picture.tcl > $(BUILD)/havelock_bpu/logs/4_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/havelock_bpu/logs/4_picture.log; exit 1; }
	@cat $(BUILD)/havelock_bpu/reports/place.txt

.PHONY: synth-havelock_bpu floorplan-havelock_bpu pdn-havelock_bpu place-havelock_bpu check-floorplan
synth-havelock_bpu: $(BUILD)/havelock_bpu/1_synth.v
floorplan-havelock_bpu: $(BUILD)/havelock_bpu/2_floorplan.odb
pdn-havelock_bpu: $(BUILD)/havelock_bpu/3_pdn.odb
place-havelock_bpu: $(BUILD)/havelock_bpu/4_place.odb

# FEED POINTS
# The plan's bump rule applied to the power grid, written as the IR-drop
# sources of the top's sign-off configuration.
.PHONY: feeds-havelock_bpu
feeds-havelock_bpu: $(BUILD)/havelock_bpu/3_pdn.odb
	$(havelock_bpu_ENV) FEEDS=signoff/havelock_bpu.power.toml $(OPENROAD) flow/havelock_bpu/feeds.tcl \
	  > $(BUILD)/havelock_bpu/logs/feeds.log 2>&1 || { tail -20 $(BUILD)/havelock_bpu/logs/feeds.log; exit 1; }
	@grep "^feeds:" $(BUILD)/havelock_bpu/logs/feeds.log
