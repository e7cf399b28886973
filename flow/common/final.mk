# Final revision: the patched sources and the slice built into the base's outline

.PHONY: final-sources
FINAL_SRC := $(BUILD)/final/src
final_inputs := eco/final.patch $(sort $(wildcard rtl/*/*.sv) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard scripts/*.py scripts/*.sh scripts/*.tcl))

# Copy the frozen sources and apply the patch
# The stamp follows the patch and the base sources by content, so the copy is redone only when either changes.
$(BUILD)/final/sources.hash: FORCE
	$(call stamp,$(final_inputs))

$(FINAL_SRC)/applied: $(BUILD)/final/sources.hash
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl model tb scripts $(FINAL_SRC)/
	patch -d $(FINAL_SRC) -p1 --no-backup-if-mismatch < eco/final.patch
	touch $@

final-sources: $(FINAL_SRC)/applied

# Final slice level
# It reads the base level's settings, constraints and floorplan scripts, so they enter its stamps as a
# block's views do.
LEVELS += tce_slice_final
HARDENED += tce_slice_final
tce_slice_final_rtl := $(addprefix $(FINAL_SRC)/,$(tce_slice_rtl))
tce_slice_final_block_views := $(sort $(wildcard flow/tce_slice/*)) $(sort $(wildcard constraints/tce_slice_*.sdc)) \
  flow/eco/tce_slice.tcl
$(tce_slice_final_rtl): $(FINAL_SRC)/applied ;
$(BUILD)/tce_slice_final/synth.hash: $(FINAL_SRC)/applied

# Views of the final slice, named as the base's, since the module is tce_slice in both revisions
.PHONY: views-tce_slice_final
$(BUILD)/tce_slice_final/tce_slice.lef: $(BUILD)/tce_slice_final/$(VIEW_SOURCE).odb $(BUILD)/tce_slice_final/views.hash
	$(call stage,tce_slice_final,abstract,$(OPENROAD) flow/common/abstract.tcl)

$(BUILD)/tce_slice_final/tce_slice_%.lib: $(BUILD)/tce_slice_final/$(VIEW_SOURCE).odb $(BUILD)/tce_slice_final/views.hash
	$(call stage,tce_slice_final,timing_model_$*,VIEW=$* $(OPENROAD) flow/common/timing_model.tcl)

views-tce_slice_final: $(BUILD)/tce_slice_final/tce_slice.lef \
  $(foreach corner,$(view_corners),$(BUILD)/tce_slice_final/tce_slice_$(corner).lib) ;

# Design descriptions of the final revision for sign-off
$(FINAL_SRC)/applied: eco/design.py design.json designs/tce_slice.json
final-sources: $(BUILD)/final/design.json $(BUILD)/final/tce_slice.json
$(BUILD)/final/design.json: $(FINAL_SRC)/applied eco/design.py design.json
	python3 eco/design.py design.json $@ $(FINAL_SRC)
$(BUILD)/final/tce_slice.json: $(FINAL_SRC)/applied eco/design.py designs/tce_slice.json
	python3 eco/design.py designs/tce_slice.json $@ $(FINAL_SRC)

# Final top: the base's layout with the final slices
# The top is reused only while the final slice's abstract is the base's, byte for byte. Its database is read
# from the base's DEF with the final slice's abstract, and its GDS is streamed again from that DEF with the final
# slice's layout merged in.
.PHONY: final-tce_top
final_cell_gds := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/tce_top_final/final.gds: $(BUILD)/tce_top/final.gds $(BUILD)/tce_slice_final/eco.gds flow/common/final_top.tcl \
  $(BUILD)/tce_slice_final/tce_slice.lef $(BUILD)/tce_slice/tce_slice.lef
	@mkdir -p $(@D)
	@if ! cmp -s $(BUILD)/tce_slice/tce_slice.lef $(BUILD)/tce_slice_final/tce_slice.lef; then \
	  diff $(BUILD)/tce_slice/tce_slice.lef $(BUILD)/tce_slice_final/tce_slice.lef | head -n 20; \
	  echo "the final slice's abstract differs from the base's, so the top can't be reused"; exit 1; \
	fi
	LEVEL=tce_top BUILD_DIR=$(@D) THREADS=$(THREADS) FINAL_SLICE_LEF=$(BUILD)/tce_slice_final/tce_slice.lef \
	  BASE_DEF=$(BUILD)/tce_top/final.def $(OPENROAD) flow/common/final_top.tcl > $(@D)/database.log 2>&1 || \
	  { tail -n 20 $(@D)/database.log; exit 1; }
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=tce_top -rd in_def=$(BUILD)/tce_top/final.def \
	  -rd in_files="$(final_cell_gds) $(BUILD)/tce_slice_final/eco.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/tce_top/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/tce_top_final/stream.log 2>&1 || { tail -n 20 $(BUILD)/tce_top_final/stream.log; exit 1; }
	@echo "Saved $@"

$(BUILD)/tce_top_final/final.odb: $(BUILD)/tce_top_final/final.gds ;

final-tce_top: $(BUILD)/tce_top_final/final.gds final-sources
