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
ci_faults = $(SIGNOFF) signoff/havelock_bpu.toml --only faults --out $(CI_DIR)/faults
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

# Three chains run side by side, each job on four threads at most: the RTL
# checks and the netlist checks, the partition flow with the checks of its
# result, and the project's own checks with their bad inputs.
.PHONY: ci ci-rtl ci-layout ci-own
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/results
	@$(MAKE) --no-print-directory -j3 ci-rtl ci-layout ci-own
	@passed=$$(grep -c "^PASS" $(CI_DIR)/results || true); failed=$$(grep -c "^FAIL" $(CI_DIR)/results || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-rtl:
	$(call ci_step,function,$(ci_function))
	$(call ci_step,faults,$(ci_faults))
	$(call ci_step,mutants,$(ci_mutants))
	$(call ci_step,early_fusion,$(ci_early_fusion))
	$(call ci_step,early_havelock_bpu,$(ci_early_top))

ci-layout:
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_step,early_seg_bank,$(ci_early_seg_bank))
	$(call ci_step,floorplan_seg_bank,$(ci_floorplan))
	$(call ci_step,floorplan_bad_input,$(ci_floorplan_bad))

ci-own:
	$(call ci_step,coverage,$(MAKE) --no-print-directory coverage)
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck)
	$(call ci_step,xcheck_bad_input,$(MAKE) --no-print-directory xcheck-bad-input)
	$(call ci_step,scan_cases,$(MAKE) --no-print-directory scan-cases)
	$(call ci_step,levels_bad_input,$(MAKE) --no-print-directory checks-bad-levels)
