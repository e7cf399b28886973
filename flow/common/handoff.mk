# Hand-off of both revisions

.PHONY: handoff check-revision-identity test-check-revision-identity

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := base final
HANDOFF_LEVELS := tce_slice tce_top
handoff_views := slow typical fast
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF
handoff_corners := SS TT FF
handoff_modes := func shift

# Sources of each revision
# Every file can be set on the command line, for example final_tce_top_signoff=build/signoff_final/tce_top.
# The final top reuses the base's netlist, as its sign-off does. Its database is the base's layout read with the
# final slice's abstract, and its GDS is streamed again with the final slices merged in.
final_tce_top_netlist ?= $(BUILD)/tce_top/final.v
handoff_suffix_base :=
handoff_suffix_final := _final
handoff_layout_tce_slice := eco
handoff_layout_tce_top := final
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(revision)_$(level)_build ?= $(BUILD)/$(level)$(handoff_suffix_$(revision)))\
  $(eval $(revision)_$(level)_signoff ?= $(BUILD)/signoff/$(level)$(handoff_suffix_$(revision)))\
  $(eval $(revision)_$(level)_gds ?= $($(revision)_$(level)_build)/$(handoff_layout_$(level)).gds)\
  $(eval $(revision)_$(level)_netlist ?= $($(revision)_$(level)_build)/$(handoff_layout_$(level)).v)\
  $(eval $(revision)_$(level)_database ?= $($(revision)_$(level)_build)/$(handoff_layout_$(level)).odb)))

# Files copied into a level's hand-off, each as source:name
# The slice's abstract and Liberty views come from its own flow, and the top's are written below.
handoff_copies = \
  $($(1)_$(2)_gds):$(2).gds \
  $($(1)_$(2)_netlist):$(2).v \
  $(foreach corner,$(handoff_corners),$($(1)_$(2)_signoff)/parasitics/$(corner).spef:$(2)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),constraints/$(2)_$(mode).sdc:$(2)_$(mode).sdc) \
  flow/$(2)/pins.csv:$(2)_pins.csv \
  $(if $(filter tce_slice,$(2)),$($(1)_$(2)_build)/$(2).lef:$(2).lef \
    $(foreach view,$(handoff_views),$($(1)_$(2)_build)/$(2)_$(view).lib:$(2)_$(view).lib))

# Every file of a level's hand-off
handoff_names = $(2).gds $(2).lef $(foreach view,$(handoff_views),$(2)_$(view).lib) $(2).v \
  $(foreach corner,$(handoff_corners),$(2)_$(corner).spef) $(foreach mode,$(handoff_modes),$(2)_$(mode).sdc) \
  $(2)_pins.csv

# Inputs of a revision: the files copied and the top's database, from which its views are written
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),\
  $(foreach pair,$(call handoff_copies,$(1),$(level)),$(firstword $(subst :, ,$(pair))))) \
  $($(1)_tce_top_database)

# Check every input of a revision before anything of it is written
define handoff_check_inputs
@echo "handoff $(1): checking $(words $(call handoff_inputs,$(1))) inputs"
@missing=0; \
for file in $(call handoff_inputs,$(1)); do \
  if [ ! -s $$file ]; then echo "handoff $(1): missing or empty $$file"; missing=$$((missing + 1)); fi; \
done; \
if [ $$missing -gt 0 ]; then echo "handoff $(1): FAIL, $$missing inputs missing"; exit 1; fi
endef

# Copy a level's files, each only when its content has changed
define handoff_copy
@echo "handoff $(1) $(2): $(HANDOFF)/$(1)/$(2)"
@mkdir -p $(HANDOFF)/$(1)/$(2)
@for pair in $(call handoff_copies,$(1),$(2)); do \
  source=$${pair%%:*}; target=$(HANDOFF)/$(1)/$(2)/$${pair#*:}; \
  if ! cmp -s $$source $$target; then \
    cp $$source $$target.new; mv $$target.new $$target; echo "  $$target from $$source"; \
  fi; \
done
endef

# Top views
# The stamp holds the hash of everything that their sessions read, the slice views handed off with the
# revision among them, so the views are written again only when that changes.
handoff_top_reads = flow/common/top_abstract.tcl flow/common/top_timing_model.tcl flow/common/view_limits.tcl \
  flow/common/blocks.tcl flow/common/backend.tcl flow/common/openroad.tcl flow/common/test_mode.tcl flow/common/settings.tcl \
  $(sort $(wildcard flow/tce_top/*)) $(sort $(wildcard constraints/tce_top_*.sdc)) $($(1)_tce_top_database) \
  $(foreach corner,$(handoff_corners),$($(1)_tce_top_signoff)/parasitics/$(corner).spef) \
  $(foreach view,$(handoff_views),$(HANDOFF)/$(1)/tce_slice/tce_slice_$(view).lib)

# Sign-off parasitics of the top at the corner of a view
handoff_top_spef = $($(1)_tce_top_signoff)/parasitics/$(handoff_corner_$(2)).spef

# One session on the top's views, logged in the revision's work folder
define handoff_session
@mkdir -p $(@D) $(HANDOFF)/$(1)/work
@echo "handoff $(1) tce_top $(2): $(HANDOFF)/$(1)/work/$(2).log"
@start=$$(date +%s); \
if LEVEL=tce_top BUILD_DIR=$(patsubst %/,%,$(dir $($(1)_tce_top_database))) VIEW_DB=$($(1)_tce_top_database) \
  SLICE_DIR=$(HANDOFF)/$(1)/tce_slice WORK_DIR=$(HANDOFF)/$(1)/work VIEW_FILE=$@ $(3) > $(HANDOFF)/$(1)/work/$(2).log 2>&1; then \
  echo "handoff $(1) tce_top $(2) $$(( $$(date +%s) - start )) s"; \
else \
  tail -n 30 $(HANDOFF)/$(1)/work/$(2).log; echo "handoff $(1) tce_top $(2) failed"; exit 1; \
fi
endef

# List each file of a revision with its sha256, in the form that sha256sum -c reads
define handoff_manifest
@cd $(HANDOFF)/$(1) && sha256sum $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(level)/,$(call handoff_names,$(1),$(level)))) > manifest.txt.new
@mv $(HANDOFF)/$(1)/manifest.txt.new $(HANDOFF)/$(1)/manifest.txt
@echo "handoff $(1): $$(wc -l < $(HANDOFF)/$(1)/manifest.txt) files in $(HANDOFF)/$(1)/manifest.txt"
endef

define handoff_revision
.PHONY: handoff-$(1) handoff-$(1)-inputs handoff-$(1)-tce_slice handoff-$(1)-tce_top

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt ;

handoff-$(1)-inputs:
	$$(call handoff_check_inputs,$(1))

handoff-$(1)-tce_slice: handoff-$(1)-inputs
	$$(call handoff_copy,$(1),tce_slice)

$(HANDOFF)/$(1)/work/tce_top_views.hash: handoff-$(1)-tce_slice FORCE
	$$(call stamp,$$(call handoff_top_reads,$(1)))

$(HANDOFF)/$(1)/tce_top/tce_top.lef: $(HANDOFF)/$(1)/work/tce_top_views.hash
	$$(call handoff_session,$(1),abstract,$$(OPENROAD) flow/common/top_abstract.tcl)

$(HANDOFF)/$(1)/tce_top/tce_top_%.lib: $(HANDOFF)/$(1)/work/tce_top_views.hash
	$$(call handoff_session,$(1),timing_model_$$*,VIEW=$$* TOP_SPEF=$$(call handoff_top_spef,$(1),$$*) \
	  $$(OPENROAD) flow/common/top_timing_model.tcl)

handoff-$(1)-tce_top: handoff-$(1)-inputs $(HANDOFF)/$(1)/tce_top/tce_top.lef \
  $(foreach view,$(handoff_views),$(HANDOFF)/$(1)/tce_top/tce_top_$(view).lib)
	$$(call handoff_copy,$(1),tce_top)

$(HANDOFF)/$(1)/manifest.txt: handoff-$(1)-tce_slice handoff-$(1)-tce_top
	$$(call handoff_manifest,$(1))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Outlines and pin lists of both revisions, from their hand-offs
IDENTITY := python3 scripts/check_revision_identity.py
# Both revisions also equal the outlines and pins that SoC integration received in release 1.0
RELEASE_LIST := releases/1.0_outlines_and_pins.json
check-revision-identity: handoff
	$(IDENTITY) --release $(RELEASE_LIST) $(HANDOFF)/base $(HANDOFF)/final

# The base slice's hand-off with one pin moved, which the check must reject against the base and against
# the release alike
MOVED_PIN := $(BUILD)/checks/tce_slice_moved_pin
test-check-revision-identity: handoff-base-tce_slice
	@mkdir -p $(MOVED_PIN)/tce_slice
	sed -f tests/cases/tce_slice_moved_pin.sed $(HANDOFF)/base/tce_slice/tce_slice.lef > $(MOVED_PIN)/tce_slice/tce_slice.lef
	@if cmp -s $(HANDOFF)/base/tce_slice/tce_slice.lef $(MOVED_PIN)/tce_slice/tce_slice.lef; then \
	  echo "tce_slice_moved_pin.sed matched nothing"; exit 1; \
	fi
	cp $(HANDOFF)/base/tce_slice/tce_slice_pins.csv $(MOVED_PIN)/tce_slice/
	$(call must_fail,tce_slice_moved_pin,$(IDENTITY) --level tce_slice $(HANDOFF)/base \
	  $(MOVED_PIN),FAIL tce_slice pin pair_act\[3\] moved)
	$(call must_fail,tce_slice_moved_pin_release,$(IDENTITY) --level tce_slice --release $(RELEASE_LIST) \
	  $(MOVED_PIN) $(MOVED_PIN),FAIL tce_slice pin pair_act\[3\] moved: release)
