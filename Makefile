# Bayou-NAT build

LEVELS := nat64_slice nat64_engine
THREADS ?= 6
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# The specification's limit on SLVT cells, in percent of all cells
SLVT_LIMIT := 25

.DELETE_ON_ERROR:

# Point every SDC at the sign-off command's port budget helper
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))/..)
export SDC_HELPER ?= $(SIGNOFF_HOME)/sdc.tcl

include tools/tools.mk
-include flow/layout.mk
include checks/checks.mk

.PHONY: all synth place early check-floorplan equivalence bench unit-tests unit-four-state signoff model views clean ci \
  early-nat64_slice early-nat64_engine signoff-nat64_slice signoff-nat64_engine ci-design placed-checks

all: synth

# RTL file lists, in dependency order, from the design descriptions
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' signoff/designs/$(1).json)
nat64_slice_FILES := $(call design_files,nat64_slice)
nat64_engine_FILES := $(call design_files,nat64_engine)

# Level settings
nat64_slice_MACROS := fakeram_256x128 fakeregfile_128x64
nat64_slice_CLOCKS := core_clk
nat64_slice_REPORT :=
nat64_engine_MACROS := fakeram7_256x256 fakeregfile_64x64
nat64_engine_CLOCKS := core_clk fabric_clk
nat64_engine_REPORT := --split 'u_dispatch' 'u_response_merge' \
  --storage 'u_ingress_skid' 'u_header_rebuild' 'u_response_merge*' 'u_dispatch.g_sideband*' \
  'u_dispatch.u_slow_fifo' 'u_dispatch.u_queue' 'u_dispatch.u_order_hold' 'u_engine_registers'

# The top takes the slice as a black box, timed by the routed slice's slow
# view, so that every build of a commit gives the same netlist
nat64_engine_BLOCK_VIEWS := $(BUILD)/nat64_slice/views/nat64_slice_slow.lib

# Stage whose database holds global placement with scan stitched
PLACED_STAGE ?= place
placed_def = $(BUILD)/$(1)/$(PLACED_STAGE)/$(1).def
placed_odb = $(BUILD)/$(1)/$(PLACED_STAGE)/$(1).odb
final_def = $(BUILD)/$(1)/final/$(1).def
final_gds = $(BUILD)/$(1)/final/$(1).gds

# Views of the routed slice that the top's sign-off reads
slice_signoff_views := $(addprefix $(BUILD)/nat64_slice/views/nat64_slice,.lef _slow.lib _typical.lib _fast.lib)

# Synthesis
synth: $(BUILD)/nat64_slice/synth/nat64_slice.v $(BUILD)/nat64_engine/synth/nat64_engine.v

$(BUILD)/nat64_slice/synth/nat64_slice.v: $(nat64_slice_FILES) constraints/nat64_slice.func.sdc tools/synth.tcl
	$(call synthesize,nat64_slice,$(nat64_slice_FILES),constraints/nat64_slice.func.sdc,$(nat64_slice_MACROS),,,$(nat64_slice_REPORT))

$(BUILD)/nat64_engine/synth/nat64_engine.v: $(nat64_engine_FILES) constraints/nat64_engine.func.sdc tools/synth.tcl $(nat64_engine_BLOCK_VIEWS)
	$(call synthesize,nat64_engine,$(nat64_engine_FILES),constraints/nat64_engine.func.sdc,$(nat64_engine_MACROS),nat64_slice,$(nat64_engine_BLOCK_VIEWS),$(nat64_engine_REPORT))

# Global placement with scan stitched, by the layout scripts
place: $(call placed_def,nat64_slice)

# Constraints and taps before routing
early: early-nat64_slice early-nat64_engine

early-nat64_slice: $(call placed_def,nat64_slice)
	$(SIGNOFF) run signoff/nat64_slice.toml --early $< --out $(BUILD)/nat64_slice/signoff/early -j $(THREADS)

early-nat64_engine: $(BUILD)/nat64_engine/synth/nat64_engine.v
	$(SIGNOFF) run signoff/nat64_engine.toml --early $< --out $(BUILD)/nat64_engine/signoff/early -j $(THREADS)

# Macros and supplies of the placed slice
placed-checks: $(call placed_def,nat64_slice)
	$(SIGNOFF) run signoff/nat64_slice.toml -D layout=$(PLACED_STAGE) --only macros,grid --out $(BUILD)/nat64_slice/signoff/placed -j $(THREADS)

# Floorplan and scan targets of the placed slice
check-floorplan: $(call placed_def,nat64_slice)
	$(PYTHON) checks/floorplan_targets.py nat64_slice

# Placed slice against its RTL
equivalence: $(BUILD)/nat64_slice/equivalence/proved

$(BUILD)/nat64_slice/netlist/nat64_slice.placed.v: $(call placed_odb,nat64_slice)
	$(call export_netlist,$<,$@)

$(BUILD)/nat64_slice/equivalence/proved: $(BUILD)/nat64_slice/netlist/nat64_slice.placed.v $(BUILD)/nat64_slice/synth/nat64_slice.v $(EQUIVALENCE_JOB)
	$(call prove_equal,nat64_slice,$<,$(addprefix $(BUILD)/nat64_slice/synth/sources/,$(nat64_slice_FILES)),$(nat64_slice_MACROS),$(BUILD)/nat64_slice/synth/stages,$(nat64_slice_CLOCKS),$(@D))
	touch $@

# Testbench on the RTL
bench:
	$(SIGNOFF) run signoff/nat64_engine.toml --only design,bench --out $(BUILD)/nat64_engine/signoff/bench -j $(THREADS)

# Unit benches of the header rebuild and the register path
unit-tests:
	tb/unit/rebuild/run.sh
	tb/unit/registers/run.sh

unit-four-state:
	FOUR_STATE_SIMULATE='$(UNIT_FOUR_STATE_SIMULATE)' tb/unit/rebuild/run.sh --four-state
	FOUR_STATE_SIMULATE='$(UNIT_FOUR_STATE_SIMULATE)' tb/unit/registers/run.sh --four-state

# Full sign-off, the slice first since the top reads its run
signoff: signoff-nat64_slice signoff-nat64_engine $(OWN_CHECKS) own-check-cases

signoff-nat64_slice: $(call final_def,nat64_slice) $(call final_gds,nat64_slice)
	$(SIGNOFF) run signoff/nat64_slice.toml -j $(THREADS)

signoff-nat64_engine: signoff-nat64_slice $(slice_signoff_views) $(call final_def,nat64_engine) $(call final_gds,nat64_engine)
	$(SIGNOFF) run signoff/nat64_engine.toml -j $(THREADS)

# Protocol models, outside CI
ifneq ($(wildcard model/protocol/model.mk),)
include model/protocol/model.mk
else
model:
	@echo "model: model/protocol/model.mk is missing"; exit 1
endif

# Hand-off views: each level's final database, DEF, GDS, netlist, parasitics
# and constraints, and the slice's abstract and timing views
HANDOFF := $(BUILD)/handoff
handoff_final = $(foreach suffix,odb def gds v spef,$(HANDOFF)/$(1)/$(1).$(suffix))
VIEW_FILES ?= $(foreach level,$(LEVELS),$(call handoff_final,$(level)) \
  $(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc)) \
  $(patsubst $(BUILD)/nat64_slice/views/%,$(HANDOFF)/nat64_slice/%,$(slice_views))
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files under $(HANDOFF)"

$(HANDOFF)/nat64_slice/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nat64_engine/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nat64_slice/%: $(BUILD)/nat64_slice/final/% $(BUILD)/nat64_slice/final/nat64_slice.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nat64_engine/%: $(BUILD)/nat64_engine/final/% $(BUILD)/nat64_engine/final/nat64_engine.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nat64_slice/%.lib: $(BUILD)/nat64_slice/views/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/nat64_slice/%.lef: $(BUILD)/nat64_slice/views/%.lef
	@mkdir -p $(@D)
	cp $< $@

# Continuous integration
ci: ci-design place equivalence early placed-checks check-floorplan
	@echo "ci: every step passed"

# Both levels' functional checks, and the slice's mutant draw. The engine's
# draw now holds a control mutant that no run reaches (13 of 20, under its
# bar), a listed miss that make signoff judges (doc/verification.rst).
ci-design:
	$(SIGNOFF) run signoff/nat64_slice.toml --only lock,design,bench,mutants --out $(BUILD)/nat64_slice/signoff/ci -j $(THREADS)
	$(SIGNOFF) run signoff/nat64_engine.toml --only lock,design,bench --out $(BUILD)/nat64_engine/signoff/ci -j $(THREADS)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff
