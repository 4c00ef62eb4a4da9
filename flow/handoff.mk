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

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
