# Layout stages

# Keep a run to four threads, so that both levels can run side by side
LAYOUT_THREADS ?= 4
LAYOUT_STAGES := floorplan grid place groute clock_tree global_route detail_route route_repair final
LAYOUT_VIEWS_FROM ?= final
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The router's own commands and options, which the stage scripts call
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl
IMAGE_FOLDER ?= doc/images
KIT := $(FLOW_HOME)/platforms/asap7

# Scripts that each stage reads
layout_common := flow/scripts/open.tcl flow/scripts/liberty.tcl flow/scripts/save.tcl flow/scripts/spare_report.tcl
floorplan_scripts = $(layout_common) flow/scripts/views.tcl flow/scripts/floorplan.tcl flow/scripts/scan_cells.tcl \
  flow/scripts/scan_swap.tcl flow/$(1)/views.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/frozen_pins.tsv)
grid_scripts = $(layout_common) flow/scripts/grid.tcl flow/$(1)/views.tcl flow/$(1)/grid.tcl
place_scripts = $(layout_common) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/unbuffer.tcl flow/scripts/spares.tcl flow/scripts/timing.tcl \
  flow/$(1)/views.tcl flow/$(1)/place.tcl flow/$(1)/scan.tcl $(wildcard flow/$(1)/repeaters.tcl)
groute_scripts = $(layout_common) flow/scripts/groute.tcl flow/scripts/channels.tcl flow/scripts/timing.tcl \
  flow/$(1)/views.tcl flow/$(1)/place.tcl flow/$(1)/groute.tcl
tree_scripts = $(layout_common) flow/scripts/margins.tcl flow/scripts/clock_report.tcl flow/scripts/timing.tcl \
  flow/$(1)/views.tcl flow/$(1)/place.tcl flow/$(1)/clock_tree.tcl
clock_tree_scripts = $(tree_scripts) flow/scripts/clock_tree.tcl flow/scripts/macro_clocks.tcl flow/scripts/scan_order.tcl \
  flow/$(1)/scan.tcl flow/$(1)/tree.tcl
global_route_scripts = $(tree_scripts) flow/scripts/global_route.tcl flow/scripts/channels.tcl \
  flow/$(1)/groute.tcl flow/$(1)/route.tcl
detail_route_scripts = $(tree_scripts) flow/scripts/detail_route.tcl flow/$(1)/route.tcl
route_repair_scripts = $(tree_scripts) flow/scripts/route_repair.tcl flow/$(1)/route.tcl
final_scripts = $(tree_scripts) flow/scripts/final.tcl

# Inputs of each stage besides its scripts
floorplan_inputs = $(BUILD)/$(1)/synth/$(1).v constraints/$(1).func.sdc
grid_inputs = $(BUILD)/$(1)/floorplan/$(1).odb
place_inputs = $(BUILD)/$(1)/grid/$(1).odb
groute_inputs = $(BUILD)/$(1)/place/$(1).odb
clock_tree_inputs = $(BUILD)/$(1)/place/$(1).odb
global_route_inputs = $(BUILD)/$(1)/clock_tree/$(1).odb
detail_route_inputs = $(BUILD)/$(1)/global_route/$(1).odb
route_repair_inputs = $(BUILD)/$(1)/detail_route/$(1).odb
final_inputs = $(BUILD)/$(1)/route_repair/$(1).odb

# The top reads the slice's views from its latest stage
slice_views := $(BUILD)/nat64_slice/views/nat64_slice.lef \
  $(foreach view,slow typical fast,$(BUILD)/nat64_slice/views/nat64_slice_$(view).lib)
nat64_engine_floorplan_extra := $(slice_views)

# Run one stage: $(call layout_stage,LEVEL,STAGE)
define layout_stage
$(BUILD)/$(1)/$(2)/$(1).odb: $$(call $(2)_inputs,$(1)) $$(call $(2)_scripts,$(1)) $$($(1)_$(2)_extra)
	@mkdir -p $$(@D)
	@echo "layout: $(1) $(2), log in $$(@D)/$(2).log"
	@start=$$$$(date +%s); \
	LAYOUT_LEVEL=$(1) LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) $$(LAYOUT_RUN) flow/scripts/$(2).tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(2).log; exit 1; }; \
	echo "layout: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h -E "^(slice outline|age macro|top outline|top utilization|scan chain|channel|macro clocks|trunk|tap|clock|repair margins|routed repair|estimates|antenna|drc|overflow|wns|tns|hold|spares)" $$(@D)/$(2).log || true

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/$(1).odb
	@test -f $$@ || { echo "layout: $$@ is missing"; exit 1; }
endef
$(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Stream each level's final layout with the kit's cell layouts. The kit's
# fake memories have no layout and stay empty; the top takes the slice's own.
kit_cell_lefs := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
kit_cell_layouts := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
nat64_slice_final_stream_lefs := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef
nat64_slice_eco_stream_lefs := $(nat64_slice_final_stream_lefs)
nat64_engine_final_stream_lefs := $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/nat64_slice/views/nat64_slice.lef
nat64_engine_final_stream_layouts := $(BUILD)/nat64_slice/final/nat64_slice.gds
nat64_engine_eco_stream_lefs := $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeregfile_64x64.lef $(BUILD)/nat64_slice/views_b0/nat64_slice.lef
nat64_engine_eco_stream_layouts := $(BUILD)/nat64_slice/eco/nat64_slice.gds
nat64_engine_stream_blocks := --blocks nat64_slice
empty_layouts := fake.*

define layout_stream
$(BUILD)/$(1)/$(2)/$(1).gds: $(BUILD)/$(1)/$(2)/$(1).def flow/scripts/gds.py $$($(1)_$(2)_stream_lefs) $$($(1)_$(2)_stream_layouts)
	@echo "layout: $(1) $(2) stream, log in $$(@D)/gds.log"
	$(LAYOUT_PYTHON) flow/scripts/gds.py --def $$< --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(kit_cell_lefs) $$($(1)_$(2)_stream_lefs) --gds $(kit_cell_layouts) $$($(1)_$(2)_stream_layouts) \
	  --allow-empty '$(empty_layouts)' $$($(1)_stream_blocks) --output $$@ > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }
	@tail -n 1 $$(@D)/gds.log
endef
$(foreach level,nat64_slice nat64_engine,$(foreach stage,final eco,$(eval $(call layout_stream,$(level),$(stage)))))

# Write the slice's abstract and a timing view of each corner for the top,
# one session a corner, from constraints without the driving cells
slice_view_constraints := $(BUILD)/nat64_slice/views/nat64_slice.views.sdc
$(slice_view_constraints): constraints/nat64_slice.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(slice_views) &: $(BUILD)/nat64_slice/$(LAYOUT_VIEWS_FROM)/nat64_slice.odb $(slice_view_constraints) \
  $(layout_common) flow/scripts/block_views.tcl flow/nat64_slice/clock_tree.tcl
	@mkdir -p $(BUILD)/nat64_slice/views
	@echo "layout: nat64_slice views from $(LAYOUT_VIEWS_FROM)"
	for corner in SS TT FF; do \
	  LAYOUT_LEVEL=nat64_slice LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_VIEWS_FROM=$(LAYOUT_VIEWS_FROM) LAYOUT_CORNER=$$corner \
	    LAYOUT_CONSTRAINTS=$(slice_view_constraints) \
	    $(LAYOUT_RUN) flow/scripts/block_views.tcl > $(BUILD)/nat64_slice/views/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/nat64_slice/views/views_$$corner.log; exit 1; }; \
	  grep -h "^views:" $(BUILD)/nat64_slice/views/views_$$corner.log; \
	done

# Revision B0: the hold and slew ECO of each level on its A0 final database.
# It reads sign-off's extraction of that database, by corner, and the B0
# constraints; the top reads the slice's B0 views.
eco_scripts = $(tree_scripts) flow/scripts/eco.tcl $(wildcard flow/$(1)/eco.tcl)
a0_parasitics = $(BUILD)/$(1)/a0_parasitics
nat64_engine_eco_extra := $(BUILD)/nat64_slice/views_b0/nat64_slice.lef \
  $(foreach view,slow typical fast,$(BUILD)/nat64_slice/views_b0/nat64_slice_$(view).lib)
nat64_engine_eco_environment := LAYOUT_SLICE_VIEWS=$(BUILD)/nat64_slice/views_b0

define layout_eco
$(call a0_parasitics,$(1))/report.json: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds $$($(1)_floorplan_extra)
	@echo "layout: $(1) sign-off extraction of the A0 database"
	$(SIGNOFF) run signoff/$(1).toml --only parasitics --out $(call a0_parasitics,$(1)) -j $(LAYOUT_THREADS) > $(call a0_parasitics,$(1)).log 2>&1 \
	  || { tail -n 20 $(call a0_parasitics,$(1)).log; exit 1; }
	@test -f $$@ || { echo "layout: sign-off wrote no extraction of $(1)"; exit 1; }

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/final/$(1).odb $(call a0_parasitics,$(1))/report.json \
  constraints/$(1).func.b0.sdc constraints/$(1).shift.b0.sdc $$(call eco_scripts,$(1)) $$($(1)_eco_extra)
	@mkdir -p $$(@D)
	@echo "layout: $(1) eco, log in $$(@D)/eco.log"
	@start=$$$$(date +%s); \
	LAYOUT_LEVEL=$(1) LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_CONSTRAINTS=constraints/$(1).func.b0.sdc \
	  LAYOUT_ECO_PARASITICS=$(call a0_parasitics,$(1))/parasitics $$($(1)_eco_environment) \
	  $$(LAYOUT_RUN) flow/scripts/eco.tcl > $$(@D)/eco.log 2>&1 || { tail -n 30 $$(@D)/eco.log; exit 1; }; \
	echo "layout: $(1) eco took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h -E "^(eco|round|antenna|drc|wns|hold|spares)" $$(@D)/eco.log || true

$(BUILD)/$(1)/eco/$(1).def: $(BUILD)/$(1)/eco/$(1).odb
	@test -f $$@ || { echo "layout: $$@ is missing"; exit 1; }
endef
$(foreach level,nat64_slice nat64_engine,$(eval $(call layout_eco,$(level))))

# The slice's B0 views, written as the A0 ones, from the B0 constraints
# without the driving cells. The abstract must equal the A0 one, since pins
# and outline are frozen.
slice_b0_views := $(BUILD)/nat64_slice/views_b0/nat64_slice.lef \
  $(foreach view,slow typical fast,$(BUILD)/nat64_slice/views_b0/nat64_slice_$(view).lib)
slice_b0_view_constraints := $(BUILD)/nat64_slice/views_b0/nat64_slice.views.sdc
$(slice_b0_view_constraints): constraints/nat64_slice.func.sdc constraints/nat64_slice.func.b0.sdc
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' constraints/nat64_slice.func.sdc; grep -v '^source' constraints/nat64_slice.func.b0.sdc; } > $@

$(slice_b0_views) &: $(BUILD)/nat64_slice/eco/nat64_slice.odb $(slice_b0_view_constraints) $(BUILD)/nat64_slice/views/nat64_slice.lef \
  $(layout_common) flow/scripts/block_views.tcl flow/nat64_slice/clock_tree.tcl
	@mkdir -p $(BUILD)/nat64_slice/views_b0
	@echo "layout: nat64_slice B0 views from eco"
	for corner in SS TT FF; do \
	  LAYOUT_LEVEL=nat64_slice LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_VIEWS_FROM=eco LAYOUT_VIEWS_STAGE=views_b0 \
	    LAYOUT_CORNER=$$corner LAYOUT_CONSTRAINTS=$(slice_b0_view_constraints) \
	    $(LAYOUT_RUN) flow/scripts/block_views.tcl > $(BUILD)/nat64_slice/views_b0/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/nat64_slice/views_b0/views_$$corner.log; exit 1; }; \
	  grep -h "^views:" $(BUILD)/nat64_slice/views_b0/views_$$corner.log; \
	done
	cmp $(BUILD)/nat64_slice/views/nat64_slice.lef $(BUILD)/nat64_slice/views_b0/nat64_slice.lef \
	  || { echo "layout: the slice's B0 abstract differs from the A0 one"; exit 1; }

# The engine's abstract and timing views for the chip, of each revision:
# from the final database (A0) or the ECO database (B0), with sign-off's
# extraction of each corner. Each corner and mode takes a session of its own,
# from the constraints without the driving cells, with their case analysis
# and with the sign-off timer's input model. The B0 abstract must equal the
# A0 one, since pins and outline are frozen.
engine_view_names := nat64_engine.lef $(foreach view,slow typical fast,nat64_engine_$(view).lib nat64_engine_$(view)_shift.lib)
engine_views_a0 := $(addprefix $(BUILD)/nat64_engine/views/,$(engine_view_names))
engine_views_b0 := $(addprefix $(BUILD)/nat64_engine/views_b0/,$(engine_view_names))
engine_views_b1 := $(addprefix $(BUILD)/nat64_engine/views_b1/,$(engine_view_names))

$(BUILD)/nat64_engine/views/nat64_engine.%.views.sdc: constraints/nat64_engine.%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/nat64_engine/views_b0/nat64_engine.%.views.sdc $(BUILD)/nat64_engine/views_b1/nat64_engine.%.views.sdc: \
  constraints/nat64_engine.%.sdc constraints/nat64_engine.%.b0.sdc
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $<; grep -v '^source' $(word 2,$^); } > $@

# $(call engine_views_rule,REVISION,STAGE,SIGN-OFF SUFFIX,FOLDER,SLICE VIEWS)
define engine_views_rule
$$(engine_views_$(1)) &: $(BUILD)/nat64_engine/$(2)/nat64_engine.odb \
  $(foreach corner,SS TT FF,$(BUILD)/signoff/nat64_engine$(3)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(BUILD)/nat64_engine/$(4)/nat64_engine.$(mode).views.sdc) \
  $(BUILD)/nat64_slice/$(5)/nat64_slice.lef $(foreach view,slow typical fast,$(BUILD)/nat64_slice/$(5)/nat64_slice_$(view).lib) \
  $(layout_common) flow/scripts/block_views.tcl flow/nat64_engine/views.tcl
	@mkdir -p $(BUILD)/nat64_engine/$(4)
	@echo "layout: nat64_engine $(1) views from $(2)"
	for mode in func shift; do for corner in SS TT FF; do \
	  LAYOUT_LEVEL=nat64_engine LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_VIEWS_FROM=$(2) LAYOUT_VIEWS_STAGE=$(4) \
	    LAYOUT_CORNER=$$$$corner LAYOUT_VIEWS_MODE=$$$$mode LAYOUT_VIEWS_ABSTRACT=$$$$([ $$$$mode$$$$corner = funcSS ] && echo 1 || echo 0) \
	    LAYOUT_VIEWS_CASE=1 LAYOUT_VIEWS_TIMER=signoff LAYOUT_SLICE_VIEWS=$(BUILD)/nat64_slice/$(5) \
	    LAYOUT_VIEWS_PARASITICS=$(BUILD)/signoff/nat64_engine$(3)/parasitics/$$$$corner.spef \
	    LAYOUT_CONSTRAINTS=$(BUILD)/nat64_engine/$(4)/nat64_engine.$$$$mode.views.sdc \
	    $$(LAYOUT_RUN) flow/scripts/block_views.tcl > $(BUILD)/nat64_engine/$(4)/views_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/nat64_engine/$(4)/views_$$$${mode}_$$$$corner.log; exit 1; }; \
	  grep -h "^views: nat64_engine" $(BUILD)/nat64_engine/$(4)/views_$$$${mode}_$$$$corner.log; \
	done; done
endef
$(eval $(call engine_views_rule,a0,final,,views,views))
$(eval $(call engine_views_rule,b0,eco,_b0,views_b0,views_b0))
$(eval $(call engine_views_rule,b1,b1,_b1,views_b1,views_b0))

$(BUILD)/nat64_engine/views_b0/abstract.same: $(BUILD)/nat64_engine/views/nat64_engine.lef $(BUILD)/nat64_engine/views_b0/nat64_engine.lef
	cmp $^ || { echo "layout: the engine's B0 abstract differs from the A0 one"; exit 1; }
	touch $@

# A metal-only ECO changes no pin, so the B1 abstract must equal the B0 one
$(BUILD)/nat64_engine/views_b1/abstract.same: $(BUILD)/nat64_engine/views_b0/nat64_engine.lef $(BUILD)/nat64_engine/views_b1/nat64_engine.lef
	cmp $^ || { echo "layout: the engine's B1 abstract differs from the B0 one"; exit 1; }
	touch $@

# The chip's floorplan reads the engine's abstract of release 1.1, so the
# A0 abstract must equal it
$(BUILD)/nat64_engine/views/abstract.frozen: $(BUILD)/nat64_engine/views/nat64_engine.lef flow/nat64_engine/abstract.sha256
	test "$$(sha256sum $< | cut -d ' ' -f 1)" = "$$(grep -v '^#' flow/nat64_engine/abstract.sha256)" \
	  || { echo "layout: the engine's abstract differs from release 1.1's"; exit 1; }
	touch $@

.PHONY: engine-views
engine-views: $(engine_views_a0) $(engine_views_b0) $(BUILD)/nat64_engine/views_b0/abstract.same $(BUILD)/nat64_engine/views/abstract.frozen

layout-b0: $(foreach level,nat64_slice nat64_engine,$(BUILD)/$(level)/eco/$(level).def $(BUILD)/$(level)/eco/$(level).gds) $(slice_b0_views)

# Stage targets by level, such as make layout-nat64_slice-place
.PHONY: layout layout-b0 layout-estimate layout-images $(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),layout-$(level)-$(stage)))
$(foreach level,nat64_slice nat64_engine,$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(level)-$(stage): $(BUILD)/$(level)/$(stage)/$(level).def)))
layout-estimate: layout-nat64_slice-groute layout-nat64_engine-groute
layout: $(foreach level,nat64_slice nat64_engine,$(BUILD)/$(level)/final/$(level).def $(BUILD)/$(level)/final/$(level).gds) $(slice_views)

# Draw each placed and routed level small enough to keep in the repository
layout-images: $(foreach level,nat64_slice nat64_engine,$(foreach stage,placed congestion routed,$(IMAGE_FOLDER)/$(level)_$(stage).png))
image_stage = $(if $(filter routed,$(1)),final,$(if $(filter congestion,$(1)),global_route,place))

define layout_image
$(IMAGE_FOLDER)/$(1)_$(2).png: $(BUILD)/$(1)/$(call image_stage,$(2))/$(1).def flow/scripts/image.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/images
	QT_QPA_PLATFORM=offscreen LAYOUT_LEVEL=$(1) LAYOUT_BUILD=$(BUILD) LAYOUT_DEF=$$< LAYOUT_IMAGE=$(BUILD)/$(1)/images/$(2).png \
	  LAYOUT_IMAGE_RESOLUTION=$(if $(filter nat64_slice,$(1)),0.1,0.2) LAYOUT_IMAGE_WIRING=$(if $(filter routed,$(2)),1,0) \
	  LAYOUT_IMAGE_CONGESTION=$(if $(filter congestion,$(2)),1,0) \
	  openroad -exit flow/scripts/image.tcl > $(BUILD)/$(1)/images/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/images/$(2).log; exit 1; }
	convert $(BUILD)/$(1)/images/$(2).png -resize 50% -colors 64 $$@
endef
$(foreach level,nat64_slice nat64_engine,$(foreach stage,placed congestion routed,$(eval $(call layout_image,$(level),$(stage)))))

# Revision B1: the counter fix as a metal-only ECO of the top's B0 database
# on its spare cells. The patch session times the new paths on sign-off's
# extraction of B0; the router then works in a session of its own that holds
# every other net's wiring, and the new wiring is spliced into the patched
# layout.
B1_BASE_STAGE ?= eco
b0_parasitics := $(BUILD)/nat64_engine/b0_parasitics
B1_PARASITICS ?= $(b0_parasitics)/parasitics
B1_REVISED ?= $(BUILD)/nat64_engine/synth_b1/nat64_engine.v
b1_folder := $(BUILD)/nat64_engine/b1
b1_work := $(b1_folder)/work
b1_environment := LAYOUT_LEVEL=nat64_engine LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_SLICE_VIEWS=$(BUILD)/nat64_slice/views_b0

# Sign-off's extraction of the top's B0 database, which the patch times
$(b0_parasitics)/report.json: $(BUILD)/nat64_engine/eco/nat64_engine.def $(BUILD)/nat64_engine/eco/nat64_engine.gds $(nat64_engine_eco_extra)
	@echo "layout: nat64_engine sign-off extraction of the B0 database"
	$(SIGNOFF) run signoff/nat64_engine_b0.toml --only parasitics --out $(b0_parasitics) -j $(LAYOUT_THREADS) > $(b0_parasitics).log 2>&1 \
	  || { tail -n 20 $(b0_parasitics).log; exit 1; }
	@test -f $@ || { echo "layout: sign-off wrote no extraction of the B0 database"; exit 1; }

$(b1_work)/patched.def: $(BUILD)/nat64_engine/$(B1_BASE_STAGE)/nat64_engine.odb $(B1_REVISED) $(b0_parasitics)/report.json \
  constraints/nat64_engine.func.b0.sdc constraints/nat64_engine.shift.b0.sdc $(layout_common) \
  flow/scripts/eco_b1.tcl flow/scripts/eco_patch.py flow/nat64_engine/eco.tcl $(nat64_engine_eco_extra)
	@mkdir -p $(@D)
	@echo "layout: nat64_engine b1 patch, log in $(b1_folder)/patch.log"
	@for input in $(BUILD)/nat64_engine/$(B1_BASE_STAGE)/nat64_engine.odb $(B1_REVISED) flow/scripts/eco_patch.py; do \
	  if [ $$input -nt $(@D)/patch.tsv ]; then rm -f $(@D)/patch.tsv; fi; done
	$(b1_environment) LAYOUT_CONSTRAINTS=constraints/nat64_engine.func.b0.sdc ECO_BASE_STAGE=$(B1_BASE_STAGE) \
	  ECO_PARASITICS=$(B1_PARASITICS) ECO_REVISED=$(B1_REVISED) ECO_PYTHON=$(LAYOUT_PYTHON) \
	  $(LAYOUT_RUN) flow/scripts/eco_b1.tcl > $(b1_folder)/patch.log 2>&1 || { tail -n 30 $(b1_folder)/patch.log; exit 1; }
	@grep -h -E "^(eco b1|patch)" $(b1_folder)/patch.log | grep -v "^patch: changed"

$(b1_work)/routed.def: $(b1_work)/patched.def flow/scripts/eco_route.tcl flow/nat64_engine/route.tcl
	@echo "layout: nat64_engine b1 route, log in $(b1_folder)/route.log"
	$(b1_environment) ECO_ROUTE_DEF=$< ECO_ROUTE_NETS=$(@D)/route_nets.txt ECO_ROUTE_OUTPUT=$@ \
	  $(LAYOUT_RUN) flow/scripts/eco_route.tcl > $(b1_folder)/route.log 2>&1 || { tail -n 30 $(b1_folder)/route.log; exit 1; }
	@grep -h "^eco route" $(b1_folder)/route.log

$(b1_work)/spliced.def: $(b1_work)/routed.def flow/scripts/def_splice.py
	$(LAYOUT_PYTHON) flow/scripts/def_splice.py --base $(@D)/patched.def --routed $< --nets $<.nets --output $@

$(b1_folder)/nat64_engine.odb $(b1_folder)/nat64_engine.def &: $(b1_work)/spliced.def flow/scripts/eco_b1_save.tcl
	@echo "layout: nat64_engine b1 database, log in $(b1_folder)/save.log"
	$(b1_environment) $(LAYOUT_RUN) flow/scripts/eco_b1_save.tcl > $(b1_folder)/save.log 2>&1 || { tail -n 30 $(b1_folder)/save.log; exit 1; }
	@grep -h "^eco b1" $(b1_folder)/save.log

$(BUILD)/nat64_engine/b1_report/changed_paths.tsv: $(b1_folder)/nat64_engine.odb flow/scripts/eco_b1_report.tcl $(layout_common)
	@mkdir -p $(@D)
	@echo "layout: nat64_engine b1 checks, log in $(@D)/report.log"
	$(b1_environment) LAYOUT_CONSTRAINTS=constraints/nat64_engine.func.b0.sdc \
	  $(LAYOUT_RUN) flow/scripts/eco_b1_report.tcl > $(@D)/report.log 2>&1 || { tail -n 30 $(@D)/report.log; exit 1; }
	@grep -h "^eco b1" $(@D)/report.log

nat64_engine_b1_stream_lefs := $(nat64_engine_eco_stream_lefs)
nat64_engine_b1_stream_layouts := $(nat64_engine_eco_stream_layouts)
$(eval $(call layout_stream,nat64_engine,b1))

.PHONY: layout-b1
layout-b1: $(b1_folder)/nat64_engine.def $(b1_folder)/nat64_engine.gds $(BUILD)/nat64_engine/b1_report/changed_paths.tsv
