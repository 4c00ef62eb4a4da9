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
# The partitions enter as their placed views, built by their own rules. Sign-off
# also reads a typical view of each.
havelock_bpu_VIEWS := $(foreach block,seg_bank fusion,$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_SS.lib $(BUILD)/$(block)/$(block)_TT.lib $(BUILD)/$(block)/$(block)_FF.lib)
# The constraint check also reads the partitions' placed databases, where it
# finds the tie cells behind their scan outputs.
havelock_bpu_BLOCK_DBS := $(foreach block,seg_bank fusion,$(BUILD)/$(block)/4_place.odb)
havelock_bpu_COMMON := flow/common/kit.tcl flow/common/load.tcl flow/scripts/checks.tcl $(wildcard flow/havelock_bpu/*.tcl) $(havelock_bpu_VIEWS) $(havelock_bpu_BLOCK_DBS)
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
	$(call stamp,$< flow/common/place.tcl constraints/havelock_bpu.sdc flow/scripts/reports.tcl $(havelock_bpu_COMMON))

$(BUILD)/havelock_bpu/4_place.odb: $(BUILD)/havelock_bpu/stamps/place.sha
	$(havelock_bpu_ENV) $(OPENROAD) flow/common/place.tcl > $(havelock_bpu_LOG) 2>&1 \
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

# FLOORPLAN CHECK
# Every level that has been placed; a level without its placed database fails.
check-floorplan:
	@failed=0; for level in seg_bank fusion havelock_bpu; do \
	  LEVEL=$$level DB=$(BUILD)/$$level/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v "^\[" || failed=1; \
	done; exit $$failed

# CI
# Every step runs even when an earlier one fails, and the last line counts
# them. A step whose input is missing fails like any other.
CI_DIR := $(BUILD)/ci
SIGNOFF := signoff run -j 4

define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $(1) $${seconds}s" | tee -a $(CI_DIR)/results; \
	if [ $$result = FAIL ]; then tail -25 $(CI_DIR)/$(1).log; fi
endef

ci_function = $(SIGNOFF) signoff/havelock_bpu.toml --only lock,design,bench --out $(CI_DIR)/function
ci_mutants = $(SIGNOFF) signoff/havelock_bpu.toml --only mutants --out $(CI_DIR)/mutants
ci_early_seg_bank = $(SIGNOFF) signoff/seg_bank.toml --early $(BUILD)/seg_bank/4_place.odb --out $(CI_DIR)/early_seg_bank
ci_early_fusion = $(MAKE) --no-print-directory synth-fusion \
  && $(SIGNOFF) signoff/fusion.toml --early $(BUILD)/fusion/1_synth.v --out $(CI_DIR)/early_fusion
ci_early_top = $(MAKE) --no-print-directory synth-havelock_bpu \
  && $(SIGNOFF) signoff/havelock_bpu.toml --early $(BUILD)/havelock_bpu/1_synth.v --out $(CI_DIR)/early_havelock_bpu
ci_floorplan = LEVEL=seg_bank DB=$(BUILD)/seg_bank/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail every item of the bad floorplan, and nothing else.
ci_floorplan_bad = if LEVEL=seg_bank DB=tests/cases/floorplan/seg_bank_bad.def \
    SETTINGS=tests/cases/floorplan/settings_bad.tcl PENDING=/dev/null \
    $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_bad.out 2>&1; then exit 1; fi; \
  grep -v "^\[" $(CI_DIR)/floorplan_bad.out; \
  for item in utilization keepouts pins orientation chains layers; do grep -q "^FAIL  $$item " $(CI_DIR)/floorplan_bad.out || exit 1; done; \
  grep -q "^floorplan seg_bank: 0 items passed, 0 open, 6 failed$$" $(CI_DIR)/floorplan_bad.out

# Two chains run side by side, each job on four threads: the RTL checks and
# the netlist checks, and the partition flow with the checks of its result.
.PHONY: ci ci-rtl ci-layout
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/results
	@$(MAKE) --no-print-directory -j2 ci-rtl ci-layout
	@passed=$$(grep -c "^PASS" $(CI_DIR)/results || true); failed=$$(grep -c "^FAIL" $(CI_DIR)/results || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-rtl:
	$(call ci_step,function,$(ci_function))
	$(call ci_step,mutants,$(ci_mutants))
	$(call ci_step,early_fusion,$(ci_early_fusion))
	$(call ci_step,early_havelock_bpu,$(ci_early_top))

ci-layout:
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_step,early_seg_bank,$(ci_early_seg_bank))
	$(call ci_step,floorplan_seg_bank,$(ci_floorplan))
	$(call ci_step,floorplan_bad_input,$(ci_floorplan_bad))
