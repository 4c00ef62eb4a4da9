# Levels come from flow/LEVEL/level.mk. A level.mk sets:
#
#   LEVELS += NAME            the level; its module, SDC and build folder share the name
#   NAME_RTL := FILES         synthesis sources
#   NAME_DEPS := FILES        other inputs of every stage, such as a block's views; its LEFs
#                             also size the block's cells in the synthesis report (optional)
#   NAME_GOAL := TARGETS      what 'make' builds for the level (default: views-NAME)
#
# and may replace a stage script with NAME_SYNTH_TCL, NAME_FLOORPLAN_TCL,
# NAME_PDN_TCL, NAME_PLACE_TCL, NAME_VIEWS_TCL or NAME_CTS_TCL (defaults in
# flow/common).
# The stage scripts read flow/NAME/settings.tcl, flow/NAME/floorplan.tcl and
# flow/NAME/pins.tcl. Global routing also reads flow/NAME/routing.tcl, and
# detailed routing flow/NAME/detail.tcl, which no earlier stage depends on,
# so a routing change keeps the placement.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
ECO_ROUTE_TRIES ?= 8
YOSYS := yosys -c
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all ci-flow FORCE
all:
FORCE:

LEVELS :=
include $(sort $(wildcard flow/*/level.mk))

# A stamp holds the sha256 of a stage's inputs, names included, and is
# rewritten only when that changes. Stages depend on stamps, so a touched
# but unchanged file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

define level_rules
$(1)_TOP ?= $(1)
$(1)_SDC ?= constraints/$(1).sdc
$(1)_GOAL ?= views-$(1)
$(1)_SYNTH_TCL ?= flow/common/synth.tcl
$(1)_FLOORPLAN_TCL ?= flow/common/floorplan.tcl
$(1)_PDN_TCL ?= flow/common/pdn.tcl
$(1)_PLACE_TCL ?= flow/common/place.tcl
$(1)_VIEWS_TCL ?= flow/common/views.tcl

$(1)_ENV = LEVEL=$(1) TOP=$$($(1)_TOP) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC)
$(1)_ROUTING = $$(wildcard flow/$(1)/routing.tcl)
$(1)_DETAIL = $$(wildcard flow/$(1)/detail.tcl)
$(1)_COMMON = flow/common/kit.tcl flow/common/load.tcl flow/common/layer_rc.tcl flow/scripts/checks.tcl \
  $$(filter-out $$($(1)_ROUTING) $$($(1)_DETAIL),$$(wildcard flow/$(1)/*.tcl)) $$($(1)_DEPS)

all: $$($(1)_GOAL)

# SYNTHESIS
$(BUILD)/$(1)/stamps/synth.sha: $$($(1)_RTL) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SYNTH_TCL) flow/common/kit.tcl flow/scripts/cell_report.py flow/$(1)/settings.tcl flow/$(1)/level.mk)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $(YOSYS) $$($(1)_SYNTH_TCL) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	python3 flow/scripts/cell_report.py $$@ --top $$($(1)_TOP) --output $(BUILD)/$(1)/reports/synth_cells.txt \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram*.lef $$(filter %.lef,$$($(1)_DEPS))

# FLOORPLAN
$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stamp,$$< $$($(1)_FLOORPLAN_TCL) $$($(1)_SDC) $$($(1)_COMMON))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_FLOORPLAN_TCL) > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/2_floorplan.log | tail -20; exit 1; }

# POWER GRID
$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_PDN_TCL) $$($(1)_COMMON))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_PDN_TCL) > $(BUILD)/$(1)/logs/3_pdn.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/3_pdn.log | tail -20; exit 1; }

# PLACEMENT
$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$< $$($(1)_PLACE_TCL) flow/common/scan.tcl flow/common/ports.tcl $$($(1)_SDC) flow/scripts/reports.tcl $$($(1)_COMMON))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_PLACE_TCL) > $(BUILD)/$(1)/logs/4_place.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/4_place.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/place.txt

$(BUILD)/$(1)/stamps/picture.sha: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< flow/scripts/picture.tcl flow/$(1)/settings.tcl)

$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/stamps/picture.sha
	$$($(1)_ENV) PICTURE_DB=4_place.odb PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/4_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/4_picture.log; exit 1; }

# VIEWS
# The views come from the routed and extracted block, so that the top sees
# its real clock pin load and the clock-to-output of its own tree.
$(BUILD)/$(1)/stamps/views.sha: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef FORCE
	$$(call stamp,$$< $(BUILD)/$(1)/6_final.spef $$($(1)_VIEWS_TCL) $$($(1)_SDC) $$($(1)_COMMON))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/stamps/views.sha
	$$($(1)_ENV) VIEW_CORNER=LEF $(OPENROAD) $$($(1)_VIEWS_TCL) > $(BUILD)/$(1)/logs/5_views_lef.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_views_lef.log; exit 1; }

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views.sha
	$$($(1)_ENV) VIEW_CORNER=$$* $(OPENROAD) $$($(1)_VIEWS_TCL) > $(BUILD)/$(1)/logs/5_views_$$*.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/5_views_$$*.log | tail -20; exit 1; }

# The mean register insertion of each corner is written with its model.
$(BUILD)/$(1)/$(1)_%.clock: $(BUILD)/$(1)/$(1)_%.lib ;

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) views-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/reports/place.png
views-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_FF.lib
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# BACK END
# Clock tree, global route, detailed route, and fill with the final
# outputs, for every level including the top. Each stage reads the database
# of the one before and writes its own.
define backend_rules
$(1)_CTS_TCL ?= flow/common/cts.tcl
# The ECO stage runs on every level unless NAME_ECO is 0 (make NAME_ECO=0
# final-NAME), and the final stage then reads the detailed route.
$(1)_ECO ?= 1
$(1)_FINAL_IN = $$(if $$(filter 1,$$($(1)_ECO)),6_3_eco.odb,6_2_route.odb)
$(1)_BACKEND = flow/common/backend.tcl flow/scripts/reports.tcl constraints/$(1).sdc $$($(1)_COMMON)

$(BUILD)/$(1)/stamps/cts.sha: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$< $$($(1)_CTS_TCL) flow/common/scan.tcl $$($(1)_BACKEND))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	$$($(1)_ENV) $(OPENROAD) $$($(1)_CTS_TCL) > $(BUILD)/$(1)/logs/5_cts.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/5_cts.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/cts.txt $(BUILD)/$(1)/reports/cts_clock.txt

$(BUILD)/$(1)/stamps/grt.sha: $(BUILD)/$(1)/5_cts.odb FORCE
	$$(call stamp,$$< flow/common/grt.tcl $$($(1)_ROUTING) $$($(1)_BACKEND))

$(BUILD)/$(1)/6_1_grt.odb: $(BUILD)/$(1)/stamps/grt.sha
	$$($(1)_ENV) $(OPENROAD) flow/common/grt.tcl > $(BUILD)/$(1)/logs/6_1_grt.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/6_1_grt.log | tail -20; exit 1; }
	@grep -hE "^Total +[0-9]" $(BUILD)/$(1)/logs/6_1_grt.log | tail -1
	@cat $(BUILD)/$(1)/reports/grt.txt

$(BUILD)/$(1)/stamps/route.sha: $(BUILD)/$(1)/6_1_grt.odb FORCE
	$$(call stamp,$$< flow/common/route.tcl $$($(1)_DETAIL) $$($(1)_BACKEND))

# Detailed routing starts only from a global route without overflow. The
# global-route stage deletes its congestion report first, and the router
# writes one only where it left overflow.
$(BUILD)/$(1)/6_2_route.odb: $(BUILD)/$(1)/stamps/route.sha
	@if [ -s $(BUILD)/$(1)/reports/congestion.rpt ]; then \
	  echo "route-$(1): global route left overflow, see $(BUILD)/$(1)/reports/congestion.rpt"; exit 1; fi
	$$($(1)_ENV) $(OPENROAD) flow/common/route.tcl > $(BUILD)/$(1)/logs/6_2_route.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/6_2_route.log | tail -20; exit 1; }
	@grep -h "DRT-0199\|violations" $(BUILD)/$(1)/logs/6_2_route.log | tail -2

# ECO
# Port buffers, slew, setup and hold repair on the extracted routed wires.
# Only the nets whose pins the repair changed or moved are routed again,
# and every other net keeps its wires (flow/common/eco.tcl, then
# flow/common/eco_route.tcl). Where the detailed router stops with DRT-1231
# on a kept net, the pin is listed in eco/no_access.txt and the route runs
# again, at most ECO_ROUTE_TRIES times.
$(BUILD)/$(1)/stamps/eco.sha: $(BUILD)/$(1)/6_2_route.odb FORCE
	$$(call stamp,$$< flow/common/eco.tcl flow/common/eco_route.tcl $$($(1)_ROUTING) $$($(1)_DETAIL) $$($(1)_BACKEND))

$(BUILD)/$(1)/6_3_eco.odb: $(BUILD)/$(1)/stamps/eco.sha
	rm -f $(BUILD)/$(1)/eco/no_access.txt
	$$($(1)_ENV) $(OPENROAD) flow/common/eco.tcl > $(BUILD)/$(1)/logs/6_3_eco.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/6_3_eco.log | tail -20; exit 1; }
	@for try in $$$$(seq $(ECO_ROUTE_TRIES)); do \
	  if $$($(1)_ENV) $(OPENROAD) flow/common/eco_route.tcl > $(BUILD)/$(1)/logs/6_3_eco_route.log 2>&1; then break; fi; \
	  pin=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(BUILD)/$(1)/logs/6_3_eco_route.log); \
	  if [ -z "$$$$pin" ] || [ $$$$try -eq $(ECO_ROUTE_TRIES) ]; then \
	    grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/6_3_eco_route.log | tail -20; exit 1; fi; \
	  echo "eco-$(1): DRT-1231 on $$$$pin, routing again"; \
	  echo "$$$$pin" >> $(BUILD)/$(1)/eco/no_access.txt; \
	done
	@grep -h "^eco:" $(BUILD)/$(1)/logs/6_3_eco.log $(BUILD)/$(1)/logs/6_3_eco_route.log | grep -v "beside the access point of"
	@grep -h "DRT-0199" $(BUILD)/$(1)/logs/6_3_eco_route.log | tail -1

$(BUILD)/$(1)/stamps/final.sha: $(BUILD)/$(1)/$$($(1)_FINAL_IN) FORCE
	$$(call stamp,$$< flow/common/final.tcl $$($(1)_BACKEND))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/final.sha
	$$($(1)_ENV) FINAL_IN=$$($(1)_FINAL_IN) $(OPENROAD) flow/common/final.tcl > $(BUILD)/$(1)/logs/6_final.log 2>&1 \
	  || { grep -v "STA-1212\|STA-1111" $(BUILD)/$(1)/logs/6_final.log | tail -20; exit 1; }
	@cat $(BUILD)/$(1)/reports/final.txt $(BUILD)/$(1)/reports/final_clock.txt

$(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb ;

$(BUILD)/$(1)/reports/final.png: $(BUILD)/$(1)/6_final.odb flow/scripts/picture.tcl
	$$($(1)_ENV) PICTURE_DB=6_final.odb PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_picture.log; exit 1; }

# The stream list names the LEFs and layouts of the cells and macros that
# the final stage read.
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.odb flow/scripts/stream.py
	$(KLAYOUT_PYTHON) flow/scripts/stream.py --def $(BUILD)/$(1)/6_final.def --top $(1) \
	  --list $(BUILD)/$(1)/stream.txt --out $$@ > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }

# SCAN SHIFT
$(BUILD)/$(1)/reports/scan_shift.txt: $(BUILD)/$(1)/6_final.odb $$($(1)_SHIFT_NETLISTS) scripts/scan_shift.py
	python3 scripts/scan_shift.py $(BUILD)/$(1)/6_final.v $$($(1)_SHIFT_NETLISTS) --top $(1) \
	  --models $(SHIFT_MODELS) --work $(BUILD)/$(1)/scan_shift $$($(1)_SHIFT_ARGS) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) scan-$(1)
cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/6_1_grt.odb
route-$(1): $(BUILD)/$(1)/6_2_route.odb
eco-$(1): $(BUILD)/$(1)/6_3_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/reports/final.png
gds-$(1): $(BUILD)/$(1)/$(1).gds
scan-$(1): $(BUILD)/$(1)/reports/scan_shift.txt
endef

KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
SHIFT_MODELS := $(wildcard macros/*.sv)
# The top shifts through the partitions' final netlists. Its longest chain
# is one of fusion's, so it needs no cycles for an even share of all flops.
havelock_bpu_SHIFT_NETLISTS := $(BUILD)/seg_bank/6_final.v $(BUILD)/fusion/6_final.v
havelock_bpu_SHIFT_ARGS := --cycles 2800
$(foreach level,seg_bank fusion havelock_bpu,$(eval $(call backend_rules,$(level))))

# Checks and CI across levels
include $(sort $(wildcard flow/*.mk))

# CI
# The main partition through placement. Every stage stops on an SDC name
# that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
ci-flow: place-seg_bank

# SCAN SHIFT CASES
# The shift check must pass the good pair of chains and fail the pair with
# a broken link.
.PHONY: scan-cases
scan-cases:
	python3 scripts/scan_shift.py tests/cases/scan/good.v --top scan_pair --work $(BUILD)/scan_cases/good
	if python3 scripts/scan_shift.py tests/cases/scan/bad.v --top scan_pair --work $(BUILD)/scan_cases/bad; then \
	  echo "scan-cases: the broken chain passed"; exit 1; fi

# SIGN-OFF
# Every level to GDS with its views and its scan shift, the sign-off command
# on each level in a folder of its own, and then the project's own checks.
# The two partitions build side by side; their sign-off runs go alongside
# the top's build, and the top's run reads their reports, so it comes after
# them, alongside the project's own checks, which read only the built levels.
# A failed step does not stop the next, and each step's verdict is a line of
# build/signoff_results.txt. Only SIGNOFF PASS at every level, with every
# build step and own check passed, signs the design off.
SIGNOFF_RESULTS := $(BUILD)/signoff_results.txt
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := xcheck scan-cases scan-proof check-levels flat-timing check-budgets ir-havelock_bpu checks-bad
signoff_build = if $(MAKE) --no-print-directory final-$(1) scan-$(1) > $(BUILD)/build_$(1).log 2>&1; \
  then echo "PASS build $(1)"; else echo "FAIL build $(1)"; fi | tee -a $(SIGNOFF_RESULTS)
signoff_run = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(BUILD)/signoff_$(1) \
  > $(BUILD)/signoff_$(1).log 2>&1 || true; echo "$$(tail -1 $(BUILD)/signoff_$(1).log) $(1)" | tee -a $(SIGNOFF_RESULTS)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) && : > $(SIGNOFF_RESULTS)
	@{ $(call signoff_build,seg_bank); } & { $(call signoff_build,fusion); } & wait
	@{ $(call signoff_run,seg_bank); } & { $(call signoff_run,fusion); } & { $(call signoff_build,havelock_bpu); } & wait
	@{ $(call signoff_run,havelock_bpu); } & \
	{ for check in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own_$$check.log 2>&1; \
	  then echo "PASS own $$check"; else echo "FAIL own $$check"; fi | tee -a $(SIGNOFF_RESULTS); \
	done; } & wait
	@! grep -qv "^PASS build\|^PASS own\|^SIGNOFF PASS" $(SIGNOFF_RESULTS)
