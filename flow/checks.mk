# CHECKS ACROSS LEVELS
# Each check reads the latest database of every level that it needs (final,
# then clock tree, then placement) and fails when one is missing. None of
# them rebuilds a level.
CHECKS_DIR := $(BUILD)/checks
CHECK_LEVELS := seg_bank fusion havelock_bpu
level_db = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/5_cts.odb) $(BUILD)/$(1)/4_place.odb)
level_env = LEVEL=$(1) TOP=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc

.PHONY: ir-havelock_bpu checks-bad

# IR DROP
# Each partition's power goes into the top as one figure per instance.
IR_DIR := $(CHECKS_DIR)/ir
IR_POWER := $(IR_DIR)/seg_bank.power $(IR_DIR)/fusion.power
ir_drop = $(call level_env,havelock_bpu) DB=$(call level_db,havelock_bpu) POWER="$(IR_POWER)" \
  FEEDS=$(1) OUT_DIR=$(2) $(OPENROAD) scripts/ir_drop.tcl

$(IR_DIR)/%.power: FORCE
	@mkdir -p $(@D)
	$(call level_env,$*) DB=$(call level_db,$*) OUT=$@ $(OPENROAD) scripts/ir_power.tcl > $(@D)/$*.power.log 2>&1 \
	  || { tail -5 $(@D)/$*.power.log; exit 1; }
	@tail -1 $(@D)/$*.power.log

ir-havelock_bpu: $(IR_POWER)
	PICTURE=$(IR_DIR)/drop.png QT_QPA_PLATFORM=offscreen $(call ir_drop,signoff/havelock_bpu.power.toml,$(IR_DIR)) \
	  > $(IR_DIR)/drop.log 2>&1 || { grep -v "^\[" $(IR_DIR)/drop.log | tail -12; exit 1; }
	@grep "^ir \|^PASS \|^FAIL " $(IR_DIR)/drop.log

# BAD INPUTS
# Every check must fail on its bad input in tests/cases/checks, with the
# line that names the fault.
checks-bad: $(IR_POWER)
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(call ir_drop,tests/cases/checks/ir_feeds_bad.toml,$(CHECKS_DIR)/bad/ir) \
	    > $(CHECKS_DIR)/bad/ir.log 2>&1; then echo "ir_drop passed its bad input"; exit 1; fi
	@grep "^FAIL  VDD  worst" $(CHECKS_DIR)/bad/ir.log
