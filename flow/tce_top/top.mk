# Top level in the implementation flow

.PHONY: check-pins-tce_top test-check-pins-tce_top bumps-tce_top

LEVELS += tce_top
tce_top_threads := 8

# The slice wrappers of the SRAMs stay out, because the top reads the slice as a block
tce_top_rtl := rtl/common/tce_clock_gate.sv rtl/common/tce_reset_sync.sv rtl/common/tce_sync.sv \
  rtl/common/tce_sram_tile.sv rtl/common/tce_sram_output.sv \
  $(sort $(wildcard rtl/core/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Slice views
# Synthesis takes the slice from its Liberty as a black box, and the floorplan from its abstract. The views
# enter the stamps by content, so views written again unchanged leave the top alone.
tce_top_block_views := $(BUILD)/tce_slice/tce_slice.lef \
  $(foreach corner,slow typical fast,$(BUILD)/tce_slice/tce_slice_$(corner).lib)
tce_top_block_gds := $(BUILD)/tce_slice/eco.gds
$(foreach stage,synth floorplan place_global place cts cts_shift global_route route repair final,$(BUILD)/tce_top/$(stage).hash): \
  $(tce_top_block_views)

# Back end with the slices
# These stages read each slice view into its own corner, keep the slices on the clock tree and merge the
# slices' layout into the GDS.
tce_top_backend = flow/common/blocks.tcl $(call backend_common,tce_top)

$(BUILD)/tce_top/cts.hash: FORCE
	$(call stamp,flow/common/cts_blocks.tcl $(tce_top_backend))

$(BUILD)/tce_top/cts_shift.hash: FORCE
	$(call stamp,flow/common/shift_hold.tcl $(tce_top_backend))

$(BUILD)/tce_top/global_route.hash: FORCE
	$(call stamp,flow/common/stage_blocks.tcl flow/common/global_route.tcl $(tce_top_backend))

$(BUILD)/tce_top/route.hash: FORCE
	$(call stamp,flow/common/stage_blocks.tcl flow/common/detail_route.tcl $(tce_top_backend))

$(BUILD)/tce_top/repair.hash: FORCE
	$(call stamp,flow/common/route_repair.tcl $(tce_top_backend))

$(BUILD)/tce_top/final.hash: $(tce_top_block_gds) FORCE
	$(call stamp,flow/common/stage_blocks.tcl flow/common/finish.tcl $(FLOW_HOME)/util/def2stream.py \
	  $(tce_top_block_gds) $(tce_top_backend))

$(BUILD)/tce_top/cts.odb: $(BUILD)/tce_top/place.odb $(BUILD)/tce_top/cts.hash
	$(call stage,tce_top,cts,$(OPENROAD) flow/common/cts_blocks.tcl)

$(BUILD)/tce_top/cts_shift.odb: $(BUILD)/tce_top/cts.odb $(BUILD)/tce_top/cts_shift.hash
	$(call stage,tce_top,cts_shift,FLOW_MODE=shift $(OPENROAD) flow/common/shift_hold.tcl)

$(BUILD)/tce_top/global_route.odb: $(BUILD)/tce_top/cts_shift.odb $(BUILD)/tce_top/global_route.hash
	$(call stage,tce_top,global_route,STAGE=global_route $(OPENROAD) flow/common/stage_blocks.tcl)

$(BUILD)/tce_top/route.odb: $(BUILD)/tce_top/global_route.odb $(BUILD)/tce_top/route.hash
	$(call stage,tce_top,detail_route,STAGE=detail_route $(OPENROAD) flow/common/stage_blocks.tcl)

# Timing repair on the routed layout, in both modes in one session
$(BUILD)/tce_top/repair.odb: $(BUILD)/tce_top/route.odb $(BUILD)/tce_top/repair.hash
	$(call stage,tce_top,repair,$(OPENROAD) flow/common/route_repair.tcl)

$(BUILD)/tce_top/final.gds: $(BUILD)/tce_top/repair.odb $(BUILD)/tce_top/final.hash
	$(call stage,tce_top,finish,STAGE=finish KLAYOUT="$(KLAYOUT)" $(OPENROAD) flow/common/stage_blocks.tcl)

# Pin edges and order
check-pins-tce_top: $(BUILD)/tce_top/place.odb
	python3 scripts/check_pins.py flow/tce_top/pins.csv $(BUILD)/tce_top/place.def \
	  --block-lef $(BUILD)/tce_slice/tce_slice.lef

# The pin check on a placement with two stream pins swapped, which it must reject
test-check-pins-tce_top:
	@if python3 scripts/check_pins.py flow/tce_top/pins.csv tests/cases/tce_top_pins_swapped.def; then \
	  echo "check_pins passed a swapped pair, so it is blind"; exit 1; \
	else \
	  echo "check_pins rejected the swapped pair as it must"; \
	fi

# Bump feed points for the IR analysis, written from the placed grid
bumps-tce_top: $(BUILD)/tce_top/place.odb
	python3 flow/tce_top/bumps.py $(BUILD)/tce_top/place.def flow/tce_top/bumps.toml
