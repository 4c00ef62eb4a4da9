# CHECKS ACROSS LEVELS
# Each check reads the latest database of every level that it needs (final,
# then clock tree, then placement) and fails when one is missing. None of
# them rebuilds a level.
CHECKS_DIR := $(BUILD)/checks
CHECK_LEVELS := seg_bank fusion havelock_bpu
level_db = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/5_cts.odb) $(BUILD)/$(1)/4_place.odb)
level_env = LEVEL=$(1) TOP=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc

.PHONY: ir-havelock_bpu flat-views flat-timing checks-bad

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

# FLAT TIMING
# Netlists and parasitics go to a scratch folder, extracted from a routed
# database and estimated from a placed one.
FLAT_DIR := $(CHECKS_DIR)/flat
flat_timing = FLAT_DIR=$(1) OUT_DIR=$(2) sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-views:
	@mkdir -p $(FLAT_DIR)
	@$(foreach level,$(CHECK_LEVELS),$(call level_env,$(level)) DB=$(call level_db,$(level)) FLAT_DIR=$(FLAT_DIR) \
	  $(OPENROAD) scripts/flat_views.tcl > $(FLAT_DIR)/$(level).log 2>&1 || { tail -5 $(FLAT_DIR)/$(level).log; exit 1; }; \
	  tail -1 $(FLAT_DIR)/$(level).log;)

flat-timing: flat-views
	$(call flat_timing,$(FLAT_DIR),$(FLAT_DIR)/reports) > $(FLAT_DIR)/timing.log 2>&1 \
	  || { grep "^flat \|^PASS \|^FAIL \|rror" $(FLAT_DIR)/timing.log; exit 1; }
	@grep "^flat \|^PASS \|^FAIL " $(FLAT_DIR)/timing.log

# BAD INPUTS
# Every check must fail on its bad input in tests/cases/checks, with the
# line that names the fault.
checks-bad: $(IR_POWER) flat-views
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(call ir_drop,tests/cases/checks/ir_feeds_bad.toml,$(CHECKS_DIR)/bad/ir) \
	    > $(CHECKS_DIR)/bad/ir.log 2>&1; then echo "ir_drop passed its bad input"; exit 1; fi
	@grep "^FAIL  VDD  worst" $(CHECKS_DIR)/bad/ir.log
	@rm -rf $(CHECKS_DIR)/bad/flat && mkdir -p $(CHECKS_DIR)/bad/flat
	@for file in $(FLAT_DIR)/*.v $(FLAT_DIR)/*.spef $(FLAT_DIR)/*.clock; do ln -s $$(realpath $$file) $(CHECKS_DIR)/bad/flat/; done
	@ln -sf $$(realpath tests/cases/checks/flat_bad_top.spef) $(CHECKS_DIR)/bad/flat/havelock_bpu.spef
	@if $(call flat_timing,$(CHECKS_DIR)/bad/flat,$(CHECKS_DIR)/bad/flat/reports) > $(CHECKS_DIR)/bad/flat.log 2>&1; \
	  then echo "flat_timing passed its bad input"; exit 1; fi
	@grep "^FAIL  parasitics" $(CHECKS_DIR)/bad/flat.log
