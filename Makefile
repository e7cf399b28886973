# Cremona-TCE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place_global place views ci-slice test-ci-slice FORCE

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -python -no_splash
KLAYOUT ?= klayout
export FLOW_HOME THREADS
export TMPDIR := /tmp

# Levels and their sources
LEVELS := tce_slice
tce_slice_rtl := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
-include flow/tce_top/top.mk

all: $(addprefix place-,$(LEVELS))

# Stage targets per level and per stage
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place_global-%: $(BUILD)/%/place_global.odb ;
place-%: $(BUILD)/%/place.odb $(BUILD)/%/place.png ;
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place_global: $(addprefix place_global-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
clean-%:
	rm -rf $(BUILD)/$*

# Content stamps
# A stamp holds the hash of the files that a stage reads and is rewritten only when that changes, so a stage
# reruns after an edit and not after a touch. A missing file fails the hash, and so the build.
# A level's hardened blocks enter by the content of their views.
level_settings = flow/common/settings.tcl $(sort $(wildcard flow/$(1)/*)) $(sort $(wildcard constraints/$(1)_*.sdc)) \
  $($(1)_block_views)
openroad_common = flow/common/openroad.tcl flow/common/test_mode.tcl $(call level_settings,$(1))

define stamp
@mkdir -p $(@D)
@{ echo "$(1)"; cat $(1); $(2) } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis reads only these level settings, so they enter its stamp by value and a layout setting leaves the
# netlist alone.
synth_settings := top clock_period macro_masters block_libs
setting_values = echo 'source flow/common/settings.tcl; foreach name {$(2)} {puts "$$name [set $$name]"}' | \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) tclsh;

$(BUILD)/%/synth.hash: FORCE
	$(call stamp,flow/common/synth.tcl flow/common/settings.tcl $($*_rtl) $($*_block_views),\
	  $(call setting_values,$*,$(synth_settings)))

$(BUILD)/%/floorplan.hash: FORCE
	$(call stamp,flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/common/pins.tcl \
	  flow/common/check_layout.tcl $(call openroad_common,$*))

$(BUILD)/%/place_global.hash: FORCE
	$(call stamp,flow/common/place_global.tcl flow/common/scan_stitch.tcl $(call openroad_common,$*))

$(BUILD)/%/place.hash: FORCE
	$(call stamp,flow/common/place.tcl flow/common/check_layout.tcl $(call openroad_common,$*))

$(BUILD)/%/image.hash: FORCE
	$(call stamp,flow/common/image.py)

$(BUILD)/%/views.hash: FORCE
	$(call stamp,flow/common/abstract.tcl flow/common/timing_model.tcl flow/common/view_limits.tcl $(call openroad_common,$*))

# One stage of a level, with its log and run time
define stage
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "$(1) $(2): $(BUILD)/$(1)/logs/$(2).log"
@start=$$(date +%s); \
if LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(or $($(1)_threads),$(THREADS)) RTL_FILES="$($(1)_rtl)" $(3) \
  > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
  echo "$(1) $(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/times.log; \
else \
  tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed"; exit 1; \
fi
endef

# Stages
$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call stage,$*,synth,$(YOSYS) -c flow/common/synth.tcl)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(BUILD)/%/floorplan.hash
	$(call stage,$*,floorplan,$(OPENROAD) flow/common/floorplan.tcl)

$(BUILD)/%/place_global.odb: $(BUILD)/%/floorplan.odb $(BUILD)/%/place_global.hash
	$(call stage,$*,place_global,$(OPENROAD) flow/common/place_global.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/place_global.odb $(BUILD)/%/place.hash
	$(call stage,$*,place,$(OPENROAD) flow/common/place.tcl)

$(BUILD)/%/place.png: $(BUILD)/%/place.odb $(BUILD)/%/image.hash
	$(call stage,$*,image,$(KLAYOUT) -zz -rd def=$(BUILD)/$*/place.def -rd image=$@ \
	  -rd blocks="$(filter %.lef,$($*_block_views))" -r flow/common/image.py)

# Views of a hardened level
# The abstract and a Liberty view for each corner are written from the signed-off database (after the ECO), whose views carry
# the clock tree's insertion delay. VIEW_SOURCE=place writes estimates with ideal clocks from the placed
# database instead, for a top that starts before the level is routed. Each corner has a session of its own,
# because with several corners loaded every view would take the slow clock-to-output.
HARDENED := tce_slice
view_corners := slow typical fast
VIEW_SOURCE ?= eco
export VIEW_SOURCE

define level_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(VIEW_SOURCE).odb $(BUILD)/$(1)/views.hash
	$$(call stage,$(1),abstract,$$(OPENROAD) flow/common/abstract.tcl)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb $(BUILD)/$(1)/views.hash
	$$(call stage,$(1),timing_model_$$*,VIEW=$$* $$(OPENROAD) flow/common/timing_model.tcl)

views-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,$(view_corners),$(BUILD)/$(1)/$(1)_$(corner).lib) ;
endef
$(foreach level,$(HARDENED),$(eval $(call level_views,$(level))))
views: $(addprefix views-,$(HARDENED))
.PHONY: $(addprefix views-,$(HARDENED))

# A check on a level, with its progress shown and logged
define check
@mkdir -p $(BUILD)/$(1)/logs
@echo "$(1) $(2): $(BUILD)/$(1)/logs/$(2).log"
@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log | \
  sed -e '/^\[INFO/d' -e '/^OpenROAD /d' -e '/^Features /d' -e '/^This program /d' -e '/^Components /d' -e '/ORD-0039/d'
endef

# Landing checks on the slice, through global placement
CI_LEVEL := tce_slice
ci-slice: place_global-$(CI_LEVEL)
	$(call check,$(CI_LEVEL),ci_check,$(OPENROAD) flow/common/ci_check.tcl)
	$(call check,$(CI_LEVEL),check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/$(CI_LEVEL)/place_global.odb)

# A landing check run on a bad input, which must fail with the given message
define expect_failure
@echo "$(CI_LEVEL) $(1): must fail with '$(3)'"
@if LEVEL=$(CI_LEVEL) BUILD_DIR=$(BUILD)/$(CI_LEVEL) $(2) > $(BUILD)/$(CI_LEVEL)/logs/$(1).log 2>&1; then \
  echo "  passed, so the check is blind"; exit 1; \
elif grep -q "$(3)" $(BUILD)/$(CI_LEVEL)/logs/$(1).log; then \
  echo "  failed as it must: $$(grep -m 1 "$(3)" $(BUILD)/$(CI_LEVEL)/logs/$(1).log)"; \
else \
  tail -n 20 $(BUILD)/$(CI_LEVEL)/logs/$(1).log; echo "  failed for another reason"; exit 1; \
fi
endef

test-ci-slice: place_global-$(CI_LEVEL)
	$(call expect_failure,test_unconstrained,CHECK_MODE=func CHECK_SDC=tests/cases/tce_slice_unconstrained.sdc \
	  $(OPENROAD) flow/common/ci_check.tcl,unconstrained endpoints)
	$(call expect_failure,test_unmatched,CHECK_MODE=func CHECK_SDC=tests/cases/tce_slice_unmatched.sdc \
	  $(OPENROAD) flow/common/ci_check.tcl,not found)
	$(call expect_failure,test_macro_off_grid,CHECK_EDIT=tests/cases/tce_slice_macro_off_grid.tcl \
	  $(OPENROAD) flow/common/ci_check.tcl,off the placement grid)
	$(call expect_failure,test_open_supply,CHECK_EDIT=tests/cases/tce_slice_open_supply.tcl \
	  $(OPENROAD) flow/common/ci_check.tcl,is not on a POWER net)
	$(call expect_failure,test_start_utilization,CHECK_SETTINGS=tests/cases/tce_slice_start_utilization.tcl \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/$(CI_LEVEL)/place_global.odb,over 47.0%)
-include flow/common/backend.mk
-include flow/common/eco.mk
-include flow/common/signoff.mk
-include ci.mk
-include flow/common/final.mk
-include flow/common/handoff.mk
