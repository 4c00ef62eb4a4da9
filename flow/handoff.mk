# HAND-OFF
# Views of every level in build/handoff/LEVEL, from the flow's final outputs
# alone, so that after 'make' no stage runs again. The partitions' LEF and
# Liberty are the ones that the top was built on. The top's own are written
# here, one OpenROAD session a view.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := seg_bank fusion havelock_bpu
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_RAMS := $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_LEF)/$(ram).lef)
HANDOFF_FINAL := $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/6_final.odb)
handoff_env = LEVEL=$(1) TOP=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc HANDOFF_DIR=$(HANDOFF)/$(1)
handoff_log = $(HANDOFF)/logs/$(subst /,_,$(patsubst $(HANDOFF)/%,%,$@)).log
handoff_run = mkdir -p $(@D) $(HANDOFF)/logs; $(1) > $(handoff_log) 2>&1 \
  || { grep -v "STA-1212\|STA-1111\|STA-1140" $(handoff_log) | tail -20; exit 1; }

# Size of each level's GDS and the cells placed below its top.
havelock_bpu_HANDOFF_GDS := --size 376.758 183.06 --expect seg_bank=4 fusion=1 fakeram=20
seg_bank_HANDOFF_GDS := --size 130.464 86.4 --expect fakeram_256x128=4
fusion_HANDOFF_GDS := --size 99.792 138.24 --expect fakeram_256x64=2 fakeram7_64x256=2

define handoff_rules
# NETLIST AND PARASITICS
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# GDS
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/$(1).gds flow/scripts/handoff_gds.py
	@$$(call handoff_run,$(KLAYOUT_PYTHON) flow/scripts/handoff_gds.py --gds $$< --top $(1) --lef $(HANDOFF_RAMS) --out $$@)

# CONSTRAINTS BY MODE
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef constraints/$(1).sdc flow/scripts/handoff_views.tcl
	@$$(call handoff_run,$$(call handoff_env,$(1)) VIEW=$$* SIGNOFF_MODE=$$* $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl)

# PIN MAP
$(HANDOFF)/$(1)/$(1)_pins.csv: $(BUILD)/$(1)/6_final.odb $(HANDOFF)/$(1)/$(1)_func.sdc flow/scripts/pin_map.tcl
	@$$(call handoff_run,LEVEL=$(1) DB=$$< CONSTRAINTS=$(HANDOFF)/$(1)/$(1)_func.sdc PIN_MAP=$$@ \
	  $(HANDOFF_OPENROAD) flow/scripts/pin_map.tcl)
	@tail -1 $$(handoff_log)

# GDS READ-BACK
$(HANDOFF)/readback/$(1)_gds.txt: $(HANDOFF)/$(1)/$(1).gds flow/scripts/handoff_read_gds.py
	@$$(call handoff_run,$(KLAYOUT_PYTHON) flow/scripts/handoff_read_gds.py $$< --top $(1) $$($(1)_HANDOFF_GDS))
	@grep "^readback" $$(handoff_log) | tee $$@

# SDC READ-BACK
$(HANDOFF)/readback/$(1)_%_sdc.txt: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
    $(HANDOFF_TIMING_VIEWS) flow/scripts/handoff_read_timing.tcl
	@$$(call handoff_run,VIEWS=$(HANDOFF) LEVEL=$(1) MODE=$$* $(HANDOFF_STA) flow/scripts/handoff_read_timing.tcl)
	@grep "^readback" $$(handoff_log) | tee $$@
endef

# PARTITION ABSTRACTS AND TIMING MODELS
HANDOFF_BLOCK_VIEWS := $(foreach block,seg_bank fusion,$(HANDOFF)/$(block)/$(block).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(block)/$(block)_$(corner).lib))

$(HANDOFF_BLOCK_VIEWS): $(HANDOFF)/%: $(BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# TOP ABSTRACT AND TIMING MODELS
# The top's SDC sets a driving cell on every input, which write_timing_model
# would build into the arcs, so the models read a copy without that line.
HANDOFF_TOP_VIEW := $(BUILD)/havelock_bpu/6_final.odb $(BUILD)/havelock_bpu/6_final.spef flow/scripts/handoff_views.tcl
HANDOFF_MODEL_SDC := $(HANDOFF)/work/havelock_bpu_model.sdc

$(HANDOFF_MODEL_SDC): constraints/havelock_bpu.sdc
	@mkdir -p $(@D)
	test $$(grep -c "^set_driving_cell " $<) -eq 1
	grep -v "^set_driving_cell " $< > $@

$(HANDOFF)/havelock_bpu/havelock_bpu.lef: $(HANDOFF_TOP_VIEW)
	@$(call handoff_run,$(call handoff_env,havelock_bpu) VIEW=LEF $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl)

$(HANDOFF)/havelock_bpu/havelock_bpu_%.lib: $(HANDOFF_TOP_VIEW) $(HANDOFF_MODEL_SDC) \
    $(foreach block,seg_bank fusion,$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_%.lib)
	@$(call handoff_run,$(call handoff_env,havelock_bpu) VIEW=$* MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl)

HANDOFF_TIMING_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

HANDOFF_VIEWS := $(HANDOFF_TIMING_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(foreach view,gds v spef,$(HANDOFF)/$(level)/$(level).$(view)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc) $(HANDOFF)/$(level)/$(level)_pins.csv)

# VIEW READ-BACK
# Each view is read once by the tool that consumes it: the LEFs and Liberty
# by OpenROAD with the top's netlist linked on them, every netlist by Yosys
# as one hierarchy, each GDS by KLayout and the SDC of every level and mode
# by OpenSTA with its netlist, parasitics and Liberty.
$(HANDOFF)/readback/views.txt: $(HANDOFF_TIMING_VIEWS) $(HANDOFF)/havelock_bpu/havelock_bpu.v flow/scripts/handoff_read_views.tcl
	@$(call handoff_run,VIEWS=$(HANDOFF) $(HANDOFF_OPENROAD) flow/scripts/handoff_read_views.tcl)
	@grep "^readback" $(handoff_log) | tee $@

$(HANDOFF)/readback/netlist.txt: $(HANDOFF_TIMING_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v) \
    flow/scripts/handoff_read_netlist.tcl
	@$(call handoff_run,VIEWS=$(HANDOFF) WORK_DIR=$(HANDOFF)/work $(YOSYS) flow/scripts/handoff_read_netlist.tcl)
	@grep "^readback" $(handoff_log) | tee $@

HANDOFF_READBACK := $(HANDOFF)/readback/views.txt $(HANDOFF)/readback/netlist.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/readback/$(level)_gds.txt \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/readback/$(level)_$(mode)_sdc.txt))

# BUDGETS
# The budget check's own results, with the far end of every group. The
# check fails while a group misses its budget, so only a missing result
# stops the table.
$(HANDOFF)/budgets.csv: $(HANDOFF_FINAL) $(HANDOFF)/havelock_bpu/havelock_bpu.v $(HANDOFF)/havelock_bpu/havelock_bpu_func.sdc \
    $(foreach block,seg_bank fusion,$(HANDOFF)/$(block)/$(block)_SS.lib) flow/scripts/budget_table.tcl
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(BUDGETS_DIR)/budgets.log
	$(MAKE) --no-print-directory check-budgets OPENROAD="$(HANDOFF_OPENROAD)" > $(HANDOFF)/logs/check_budgets.log 2>&1 || true
	@$(call handoff_run,VIEWS=$(HANDOFF) BUDGET_LOG=$(BUDGETS_DIR)/budgets.log BUDGET_TABLE=$@ $(HANDOFF_STA) flow/scripts/budget_table.tcl)
	@tail -1 $(handoff_log)

# PICTURE
$(HANDOFF)/havelock_bpu.png: $(HANDOFF)/havelock_bpu/havelock_bpu.gds flow/scripts/handoff_picture.py
	@$(call handoff_run,QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/scripts/handoff_picture.py $< --top havelock_bpu --out $@)

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF)/budgets.csv $(HANDOFF)/havelock_bpu.png
	@cat $(HANDOFF_READBACK) > $(HANDOFF)/readback.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), $(words $(HANDOFF_READBACK)) read back"

# BROKEN VIEW
# A copy of the views with the top's SS Liberty cut in half must fail the
# read-back, on that file.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-bad: $(HANDOFF_TIMING_VIEWS) $(HANDOFF)/havelock_bpu/havelock_bpu.v
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BAD)/$(level))
	@for view in $(patsubst $(HANDOFF)/%,%,$^); do cp $(HANDOFF)/$$view $(HANDOFF_BAD)/$$view; done
	@lib=$(HANDOFF_BAD)/havelock_bpu/havelock_bpu_SS.lib; head -c $$(( $$(stat -c %s $$lib) / 2 )) $$lib > $$lib.cut && mv $$lib.cut $$lib
	@if VIEWS=$(HANDOFF_BAD) $(HANDOFF_OPENROAD) flow/scripts/handoff_read_views.tcl > $(HANDOFF_BAD)/readback.log 2>&1; then \
	  echo "handoff-bad: the cut Liberty read back"; exit 1; fi
	@grep "havelock_bpu_SS.lib line [0-9]*, syntax error" $(HANDOFF_BAD)/readback.log \
	  || { echo "handoff-bad: the read-back failed without naming the cut Liberty"; exit 1; }
	@echo "handoff-bad: the read-back failed on the cut Liberty"
