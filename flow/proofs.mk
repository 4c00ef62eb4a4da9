# SCAN PORTS IN THE FUNC MODE
# The func SDCs make the scan ports false paths. This proves on the final
# netlists that with scan_en at 0 no logic reads scan_in and, at the top, a
# partition's scan_out reaches only the top's scan_out ports. The cases
# first show that the proof passes a clean chain and fails a leaking one.
PROOF_DIR := $(BUILD)/checks/scan_proof
PROOF_CASES := tests/cases/scan
scan_proof = PROOF_NETLIST=$(1) PROOF_TOP=$(2) PROOF_BLOCKS="$(3)" PROOF_WORK=$(PROOF_DIR)/$(4) \
  $(YOSYS) scripts/scan_func_proof.tcl > $(PROOF_DIR)/$(4).log 2>&1

.PHONY: scan-proof scan-proof-cases
scan-proof-cases:
	@mkdir -p $(PROOF_DIR)
	$(call scan_proof,$(PROOF_CASES)/func_good.v,scan_func,,case_good) || { tail -5 $(PROOF_DIR)/case_good.log; exit 1; }
	if $(call scan_proof,$(PROOF_CASES)/func_bad.v,scan_func,,case_bad); then \
	  echo "scan-proof: the leaking chain passed"; exit 1; fi
	$(call scan_proof,$(PROOF_CASES)/func_top_good.v,scan_top,$(PROOF_CASES)/func_block.lib,case_top_good) \
	  || { tail -5 $(PROOF_DIR)/case_top_good.log; exit 1; }
	if $(call scan_proof,$(PROOF_CASES)/func_top_bad.v,scan_top,$(PROOF_CASES)/func_block.lib,case_top_bad); then \
	  echo "scan-proof: the top that reads a partition's scan_out passed"; exit 1; fi

scan-proof: scan-proof-cases
	$(call scan_proof,$(BUILD)/seg_bank/6_final.v,seg_bank,,seg_bank) || { tail -5 $(PROOF_DIR)/seg_bank.log; exit 1; }
	$(call scan_proof,$(BUILD)/fusion/6_final.v,fusion,,fusion) || { tail -5 $(PROOF_DIR)/fusion.log; exit 1; }
	$(call scan_proof,$(BUILD)/havelock_bpu/6_final.v,havelock_bpu,$(BUILD)/seg_bank/seg_bank_TT.lib $(BUILD)/fusion/fusion_TT.lib,havelock_bpu) \
	  || { tail -5 $(PROOF_DIR)/havelock_bpu.log; exit 1; }
	@grep -h "scan_func_proof: PASS" $(PROOF_DIR)/seg_bank.log $(PROOF_DIR)/fusion.log $(PROOF_DIR)/havelock_bpu.log
