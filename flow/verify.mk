# FOUR-STATE RESET RUN
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck xcheck-bad-input coverage

xcheck:
	scripts/xcheck.sh --test walk --out $(XCHECK_DIR)/rtl

# The stand-in never resets pred_slot, so the run must fail, and on that
# output from the first checked cycle.
xcheck-bad-input:
	@mkdir -p $(XCHECK_DIR)
	@if scripts/xcheck.sh --test walk --out $(XCHECK_DIR)/bad_input tests/cases/xcheck/havelock_bpu.sv \
	    > $(XCHECK_DIR)/bad_input.out 2>&1; then \
	  cat $(XCHECK_DIR)/bad_input.out; echo "xcheck: the bad input passed"; exit 1; fi
	@grep "^UNKNOWN cycle 3 pred_slot xxx$$" $(XCHECK_DIR)/bad_input.out
	@grep "^xcheck: walk FAILED$$" $(XCHECK_DIR)/bad_input.out

# COVERAGE
# Line and branch coverage of the bench runs is a check of the sign-off
# command, so the target runs that check alone.
coverage:
	signoff run -j 4 signoff/havelock_bpu.toml --only coverage --out $(BUILD)/coverage
