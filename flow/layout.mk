# Layout stages

# Keep a run to four threads, so that both levels can run side by side
LAYOUT_THREADS ?= 4
LAYOUT_STAGES := floorplan grid place groute
LAYOUT_VIEWS_FROM ?= place
IMAGE_FOLDER ?= doc/images

# Scripts that each stage reads
layout_common := flow/scripts/open.tcl flow/scripts/liberty.tcl flow/scripts/save.tcl
floorplan_scripts = $(layout_common) flow/scripts/views.tcl flow/scripts/floorplan.tcl flow/scripts/scan_cells.tcl \
  flow/scripts/scan_swap.tcl flow/$(1)/views.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl
grid_scripts = $(layout_common) flow/scripts/grid.tcl flow/$(1)/views.tcl flow/$(1)/grid.tcl
place_scripts = $(layout_common) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/timing.tcl \
  flow/$(1)/views.tcl flow/$(1)/place.tcl flow/$(1)/scan.tcl
groute_scripts = $(layout_common) flow/scripts/groute.tcl flow/scripts/timing.tcl flow/$(1)/views.tcl \
  flow/$(1)/place.tcl flow/$(1)/groute.tcl

# Inputs of each stage besides its scripts
floorplan_inputs = $(BUILD)/$(1)/synth/$(1).v constraints/$(1).func.sdc
grid_inputs = $(BUILD)/$(1)/floorplan/$(1).odb
place_inputs = $(BUILD)/$(1)/grid/$(1).odb
groute_inputs = $(BUILD)/$(1)/place/$(1).odb

# The top reads the slice's views from its latest stage
slice_views := $(BUILD)/nat64_slice/views/nat64_slice.lef \
  $(foreach view,slow typical fast,$(BUILD)/nat64_slice/views/nat64_slice_$(view).lib)
nat64_engine_floorplan_extra := $(slice_views)

# Run one stage: $(call layout_stage,LEVEL,STAGE)
define layout_stage
$(BUILD)/$(1)/$(2)/$(1).odb: $$(call $(2)_inputs,$(1)) $$(call $(2)_scripts,$(1)) $$($(1)_$(2)_extra)
	@mkdir -p $$(@D)
	@echo "layout: $(1) $(2), log in $$(@D)/$(2).log"
	LAYOUT_LEVEL=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) $$(LAYOUT_RUN) flow/scripts/$(2).tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(2).log; exit 1; }
	@grep -h -E "^(slice outline|top outline|top utilization|scan chain|channel|wns|tns|hold)" $$(@D)/$(2).log || true

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/$(1).odb
	@test -f $$@ || { echo "layout: $$@ is missing"; exit 1; }
endef
$(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Write the slice's abstract and a timing view of each corner for the top,
# one session a corner
$(slice_views) &: $(BUILD)/nat64_slice/$(LAYOUT_VIEWS_FROM)/nat64_slice.odb $(layout_common) flow/scripts/block_views.tcl
	@mkdir -p $(BUILD)/nat64_slice/views
	@echo "layout: nat64_slice views from $(LAYOUT_VIEWS_FROM)"
	for corner in SS TT FF; do \
	  LAYOUT_LEVEL=nat64_slice LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_VIEWS_FROM=$(LAYOUT_VIEWS_FROM) LAYOUT_CORNER=$$corner \
	    $(LAYOUT_RUN) flow/scripts/block_views.tcl > $(BUILD)/nat64_slice/views/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/nat64_slice/views/views_$$corner.log; exit 1; }; \
	done

# Stage targets by level, such as make layout-nat64_slice-place
.PHONY: layout layout-images $(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),layout-$(level)-$(stage)))
$(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(level)-$(stage): $(BUILD)/$(level)/$(stage)/$(level).def)))
layout: layout-nat64_slice-groute layout-nat64_engine-groute

# Draw each placed level small enough to keep in the repository
layout-images: $(IMAGE_FOLDER)/nat64_slice_placed.png $(IMAGE_FOLDER)/nat64_engine_placed.png

$(IMAGE_FOLDER)/%_placed.png: $(BUILD)/%/place/%.def flow/scripts/image.tcl
	@mkdir -p $(@D) $(BUILD)/$*/images
	QT_QPA_PLATFORM=offscreen LAYOUT_LEVEL=$* LAYOUT_DEF=$< LAYOUT_IMAGE=$(BUILD)/$*/images/placed.png \
	  LAYOUT_IMAGE_RESOLUTION=$(if $(filter nat64_slice,$*),0.1,0.2) \
	  openroad -exit flow/scripts/image.tcl > $(BUILD)/$*/images/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/images/image.log; exit 1; }
	convert $(BUILD)/$*/images/placed.png -resize 50% -colors 64 $@
