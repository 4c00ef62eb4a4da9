# CHECKS ACROSS LEVELS
# Each check reads the latest database of every level that it needs (final,
# then clock tree, then placement) and fails when one is missing. None of
# them rebuilds a level.
CHECKS_DIR := $(BUILD)/checks
CHECK_LEVELS := seg_bank fusion havelock_bpu
CHECK_STAGES ?= 6_final 5_cts
level_db = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(1)/$(stage).odb)) $(BUILD)/$(1)/4_place.odb)
level_env = LEVEL=$(1) TOP=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc DB=$(call level_db,$(1))

.PHONY: check-levels check-budgets flat-timing ir-havelock_bpu checks-bad

# LEVELS
# One session a level measures it, and the judgement reads all three.
LEVELS_DIR := $(CHECKS_DIR)/levels
LEVEL_FIGURES := $(foreach level,$(CHECK_LEVELS),$(LEVELS_DIR)/$(level).txt)

$(LEVELS_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@$(call level_env,$*) FIGURES=$@ $(OPENROAD) scripts/check_levels_measure.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -v "^\[" $(@D)/$*.log | tail -5; exit 1; }
	@tail -1 $(@D)/$*.log

check-levels: $(LEVEL_FIGURES)
	tclsh scripts/check_levels.tcl $(LEVELS_DIR)

# FLAT TIMING
# Netlists and parasitics go to a scratch folder, extracted from a routed
# database and estimated from a placed one.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_VIEWS := $(foreach level,$(CHECK_LEVELS),$(FLAT_DIR)/$(level).spef)
flat_timing = FLAT_DIR=$(1) OUT_DIR=$(2) sta -no_init -no_splash -exit scripts/flat_timing.tcl

$(FLAT_DIR)/%.spef: FORCE
	@mkdir -p $(@D)
	@$(call level_env,$*) FLAT_DIR=$(@D) $(OPENROAD) scripts/flat_views.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -v "^\[" $(@D)/$*.log | tail -5; exit 1; }
	@tail -1 $(@D)/$*.log

flat-timing: $(FLAT_VIEWS)
	@$(call flat_timing,$(FLAT_DIR),$(FLAT_DIR)/reports) > $(FLAT_DIR)/timing.log 2>&1 \
	  || { grep "^flat \|^PASS \|^FAIL \|rror" $(FLAT_DIR)/timing.log; exit 1; }
	@grep "^flat \|^PASS \|^FAIL " $(FLAT_DIR)/timing.log

# BUDGETS
# The partitions' port delays come from the levels check, and the top's
# parasitics from the flat views.
BUDGETS_DIR := $(CHECKS_DIR)/budgets
check_budgets = $(call level_env,havelock_bpu) FIGURES_DIR=$(1) SPEF=$(FLAT_DIR)/havelock_bpu.spef \
  PATHS=$(2) $(OPENROAD) scripts/check_budgets.tcl

check-budgets: $(LEVEL_FIGURES) $(FLAT_DIR)/havelock_bpu.spef
	@mkdir -p $(BUDGETS_DIR)
	@$(call check_budgets,$(LEVELS_DIR),$(BUDGETS_DIR)/budgets.paths) > $(BUDGETS_DIR)/budgets.log 2>&1 \
	  || { grep "^budgets \|^FAIL \|rror" $(BUDGETS_DIR)/budgets.log; exit 1; }
	@grep "^budgets \|^PASS \|^FAIL " $(BUDGETS_DIR)/budgets.log

# IR DROP
# Each partition's power goes into the top as one figure per instance.
IR_DIR := $(CHECKS_DIR)/ir
IR_POWER := $(IR_DIR)/seg_bank.power $(IR_DIR)/fusion.power
ir_drop = $(call level_env,havelock_bpu) POWER="$(IR_POWER)" FEEDS=$(1) OUT_DIR=$(2) $(OPENROAD) scripts/ir_drop.tcl

$(IR_DIR)/%.power: FORCE
	@mkdir -p $(@D)
	@$(call level_env,$*) OUT=$@ $(OPENROAD) scripts/ir_power.tcl > $(@D)/$*.power.log 2>&1 \
	  || { grep -v "^\[" $(@D)/$*.power.log | tail -5; exit 1; }
	@tail -1 $(@D)/$*.power.log

ir-havelock_bpu: $(IR_POWER)
	@PICTURE=$(IR_DIR)/drop.png QT_QPA_PLATFORM=offscreen $(call ir_drop,signoff/havelock_bpu.power.toml,$(IR_DIR)) \
	  > $(IR_DIR)/drop.log 2>&1 || { grep "^ir \|^PASS \|^FAIL \|rror" $(IR_DIR)/drop.log; exit 1; }
	@grep "^ir \|^PASS \|^FAIL " $(IR_DIR)/drop.log

# BAD INPUTS
# Every check must fail on its bad input in tests/cases/checks, with the
# line that names the fault. The levels case is a set of figures alone. In
# the others one bad file stands in for a good one.
BAD_DIR := $(CHECKS_DIR)/bad
expect_failure = mkdir -p $(BAD_DIR); if $(1) > $(BAD_DIR)/$(2).log 2>&1; then echo "$(2): passed its bad input"; exit 1; fi; \
  grep "$(3)" $(BAD_DIR)/$(2).log || { echo "$(2): failed without '$(3)'"; exit 1; }

.PHONY: checks-bad-levels checks-bad-budgets checks-bad-flat checks-bad-ir
checks-bad: checks-bad-levels checks-bad-budgets checks-bad-flat checks-bad-ir
	@echo "checks-bad: every check failed on its bad input"

checks-bad-levels:
	@$(call expect_failure,tclsh scripts/check_levels.tcl tests/cases/checks/levels_bad /dev/null,levels,^FAIL  die          skew_SS)

checks-bad-budgets: $(LEVEL_FIGURES) $(FLAT_DIR)/havelock_bpu.spef
	@rm -rf $(BAD_DIR)/levels && mkdir -p $(BAD_DIR)/levels
	@cp $(LEVELS_DIR)/*.txt $(LEVELS_DIR)/*.sdc $(BAD_DIR)/levels/
	@cp tests/cases/checks/budgets_bad_seg_bank.sdc $(BAD_DIR)/levels/seg_bank.sdc
	@$(call expect_failure,$(call check_budgets,$(BAD_DIR)/levels,$(BAD_DIR)/budgets.paths),budgets,^FAIL  u_seg_bank0/lookup_hist has no budget)

checks-bad-flat: $(FLAT_VIEWS)
	@rm -rf $(BAD_DIR)/flat && mkdir -p $(BAD_DIR)/flat
	@ln -s $(abspath $(FLAT_DIR))/*.v $(abspath $(FLAT_DIR))/*.spef $(abspath $(FLAT_DIR))/*.clock $(BAD_DIR)/flat/
	@ln -sf $(abspath tests/cases/checks/flat_bad_top.spef) $(BAD_DIR)/flat/havelock_bpu.spef
	@$(call expect_failure,$(call flat_timing,$(BAD_DIR)/flat,$(BAD_DIR)/flat/reports),flat,^FAIL  parasitics)

checks-bad-ir: $(IR_POWER)
	@$(call expect_failure,$(call ir_drop,tests/cases/checks/ir_feeds_bad.toml,$(BAD_DIR)/ir),ir,^FAIL  VDD)
