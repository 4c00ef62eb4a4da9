# MACRO CROSSINGS
# Nets that cross each macro on a level's global route, against the free
# tracks of their layer over it. A database without guides fails.
.PHONY: $(addprefix crossings-,$(LEVELS))
$(addprefix crossings-,$(LEVELS)): crossings-%:
	@mkdir -p $(BUILD)/$*/reports
	@LEVEL=$* DB=$(BUILD)/$*/6_1_grt.odb $(OPENROAD) scripts/macro_crossings.tcl 2>&1 \
	  | grep "^crossings " | tee $(BUILD)/$*/reports/crossings.txt
