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
include eco/eco.mk

.PHONY: all synth synth-b1 place early check-floorplan equivalence bench unit-tests unit-four-state dispatch-runs signoff model views clean ci \
  early-nat64_slice early-nat64_engine ci-design placed-checks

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

# Revision B1 of the top, from the patched copy of the RTL that make
# b1-source writes under B1_SOURCE, synthesized as the A0 RTL is
B1_SOURCE ?= $(BUILD)/b1/source
nat64_engine_b1_FILES := $(addprefix $(B1_SOURCE)/,$(nat64_engine_FILES))
$(nat64_engine_b1_FILES): $(B1_SOURCE)/applied ;
synth-b1: $(BUILD)/nat64_engine/synth_b1/nat64_engine.v

$(BUILD)/nat64_engine/synth_b1/nat64_engine.v: $(nat64_engine_b1_FILES) constraints/nat64_engine.func.sdc tools/synth.tcl $(nat64_engine_BLOCK_VIEWS)
	$(call synthesize,nat64_engine,$(nat64_engine_b1_FILES),constraints/nat64_engine.func.sdc,$(nat64_engine_MACROS),nat64_slice,$(nat64_engine_BLOCK_VIEWS),$(nat64_engine_REPORT))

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

# Revision B1's layout against the patched RTL, with the slices boxed
.PHONY: equivalence-b1
equivalence-b1: $(BUILD)/nat64_engine/equivalence_b1/proved

$(BUILD)/nat64_engine/netlist/nat64_engine.b1.v: $(BUILD)/nat64_engine/b1/nat64_engine.odb
	$(call export_netlist,$<,$@)

$(BUILD)/nat64_engine/equivalence_b1/proved: $(BUILD)/nat64_engine/netlist/nat64_engine.b1.v $(BUILD)/nat64_engine/synth_b1/nat64_engine.v $(EQUIVALENCE_JOB)
	$(call prove_equal,nat64_engine,$<,$(addprefix $(BUILD)/nat64_engine/synth_b1/sources/,$(nat64_engine_b1_FILES)),$(nat64_engine_MACROS),$(BUILD)/nat64_engine/synth_b1/stages,$(nat64_engine_CLOCKS),$(@D),nat64_slice)
	touch $@

# Testbench on the RTL
bench:
	$(SIGNOFF) run signoff/nat64_engine.toml --only design,bench --out $(BUILD)/nat64_engine/signoff/bench -j $(THREADS)

# Unit benches of the header rebuild and the register path
unit-tests:
	tb/unit/rebuild/run.sh
	tb/unit/registers/run.sh

# The engine's twelve runs with the idle-slot run watch bound into dispatch
dispatch-runs:
	BUILD_DIR=$(abspath $(BUILD))/dispatch_runs THREADS=$(THREADS) tb/dispatch_runs.sh

unit-four-state:
	FOUR_STATE_SIMULATE='$(UNIT_FOUR_STATE_SIMULATE)' tb/unit/rebuild/run.sh --four-state
	FOUR_STATE_SIMULATE='$(UNIT_FOUR_STATE_SIMULATE)' tb/unit/registers/run.sh --four-state

# Full sign-off of both revisions, each level with and without the release
# bars, then the own checks of each revision. The slice goes first, since
# the top's run reads the slice's run. Run it as make -k -j 4 signoff, so
# that a listed miss does not stop the rest.
SIGNOFF_RECORD ?=
SIGNOFF_CONFIGS := nat64_slice nat64_engine nat64_slice_b0 nat64_engine_b0 nat64_engine_b1
signoff: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(addprefix release-,$(SIGNOFF_CONFIGS)) \
  own-checks-a0 own-checks-b0 own-checks-b1 own-check-cases-a0 handoff-views

# The top's first run leaves out the mutants and the decks, which take most
# of an hour there and which its release run gives in full
top_first_checks := lock design bench coverage gatesim size equiv rtl structure crossings frozen placement macros grid \
  routing antenna power ir corners parasitics slack clocks electrical sdc constrained exceptions rebuilt levels goals faults record
comma := ,
signoff_first_nat64_engine := --only $(subst $() ,$(comma),$(strip $(top_first_checks)))
signoff_first_nat64_engine_b0 := $(signoff_first_nat64_engine)
signoff_first_nat64_engine_b1 := $(signoff_first_nat64_engine)

signoff_inputs_nat64_slice := $(call final_def,nat64_slice) $(call final_gds,nat64_slice)
signoff_inputs_nat64_engine := signoff-nat64_slice $(slice_signoff_views) $(call final_def,nat64_engine) $(call final_gds,nat64_engine)
signoff_inputs_nat64_slice_b0 := $(BUILD)/nat64_slice/eco/nat64_slice.def $(BUILD)/nat64_slice/eco/nat64_slice.gds
signoff_inputs_nat64_engine_b0 := signoff-nat64_slice_b0 $(slice_b0_views) $(BUILD)/nat64_engine/eco/nat64_engine.def \
  $(BUILD)/nat64_engine/eco/nat64_engine.gds
signoff_inputs_nat64_engine_b1 := signoff-nat64_slice_b0 $(slice_b0_views) $(B1_SOURCE)/applied \
  $(BUILD)/nat64_engine/synth_b1/nat64_engine.v $(BUILD)/nat64_engine/eco/nat64_engine.def \
  $(BUILD)/nat64_engine/b1/nat64_engine.def $(BUILD)/nat64_engine/b1/nat64_engine.gds

# A release run keeps its exit status and ends, so that the runs ordered
# behind it go on where it fails; the release target then gives the status.
define signoff_config
.PHONY: signoff-$(1) release-$(1) release-run-$(1)
signoff-$(1): $$(signoff_inputs_$(1))
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RECORD) $$(signoff_first_$(1)) -j $(THREADS) > $(BUILD)/signoff-$(1).log 2>&1; status=$$$$?; \
	  tail -n 3 $(BUILD)/signoff-$(1).log; exit $$$$status

release-run-$(1): signoff-$(1)
	$(SIGNOFF) run signoff/$(1).toml --release --out $(BUILD)/signoff/$(1)-release -j $(THREADS) > $(BUILD)/release-$(1).log 2>&1; \
	  echo $$$$? > $(BUILD)/release-$(1).status; tail -n 3 $(BUILD)/release-$(1).log

release-$(1): release-run-$(1)
	@exit $$$$(cat $(BUILD)/release-$(1).status)
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_config,$(config))))

# One top-level run at a time: with two or more beside the slice's runs, a
# run of the top has been killed for want of memory on a 47 GB machine
signoff-nat64_engine_b0: | release-run-nat64_engine
signoff-nat64_engine_b1: | release-run-nat64_engine_b0
release-run-nat64_engine: | signoff-nat64_slice_b0 release-run-nat64_slice

# The engine's views of each revision follow its first sign-off run, whose
# extraction they read
.PHONY: engine-views-a0 engine-views-b0 engine-views-b1 handoff-views
engine-views-a0: signoff-nat64_engine
	$(MAKE) --no-print-directory $(engine_views_a0) $(BUILD)/nat64_engine/views/abstract.frozen

engine-views-b0: signoff-nat64_engine_b0 engine-views-a0
	$(MAKE) --no-print-directory $(engine_views_b0) $(BUILD)/nat64_engine/views_b0/abstract.same

engine-views-b1: signoff-nat64_engine_b1 engine-views-b0
	$(MAKE) --no-print-directory $(engine_views_b1) $(BUILD)/nat64_engine/views_b1/abstract.same

.PHONY: own-checks-a0 own-checks-b0 own-checks-b1 own-check-cases-a0
own-check-cases-a0: signoff-nat64_slice signoff-nat64_engine engine-views-a0 signoff-nat64_engine_b0
	$(MAKE) --no-print-directory own-check-cases REVISION=a0

own-checks-a0: signoff-nat64_slice signoff-nat64_engine engine-views-a0
	$(MAKE) --no-print-directory own-checks REVISION=a0

own-checks-b0: signoff-nat64_slice_b0 signoff-nat64_engine_b0 engine-views-b0
	$(MAKE) --no-print-directory own-checks REVISION=b0

own-checks-b1: signoff-nat64_slice_b0 signoff-nat64_engine_b1 engine-views-b1 $(B1_SOURCE)/applied
	$(MAKE) --no-print-directory own-checks REVISION=b1

# The hand-off views, once both revisions' views are written
handoff-views: engine-views-a0 engine-views-b0 engine-views-b1 signoff-nat64_slice_b0
	$(MAKE) --no-print-directory views

# Protocol models, outside CI
ifneq ($(wildcard model/protocol/model.mk),)
include model/protocol/model.mk
else
model:
	@echo "model: model/protocol/model.mk is missing"; exit 1
endif

# Hand-off views of each revision: each level's database, DEF, GDS and
# netlist, sign-off's parasitics by corner, the constraints by mode, each
# level's abstract, the slice's timing views by corner, and the engine's by
# corner and mode
HANDOFF := $(BUILD)/handoff
handoff_stage = $(if $(filter b0,$(1)),eco,$(if $(filter b1,$(1)),b1,final))
handoff_suffix = $(if $(filter b0 b1,$(1)),_$(1))
handoff_level = $(foreach suffix,odb def gds v,$(HANDOFF)/$(1)/$(2)/$(2).$(suffix)) \
  $(foreach corner,SS TT FF,$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
  $(foreach mode,func shift,$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc $(if $(filter b0 b1,$(1)),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).b0.sdc))
handoff_slice_views = $(foreach view,nat64_slice.lef nat64_slice_slow.lib nat64_slice_typical.lib nat64_slice_fast.lib,$(HANDOFF)/$(1)/nat64_slice/$(view))
handoff_engine_views = $(foreach view,$(engine_view_names),$(HANDOFF)/$(1)/nat64_engine/$(view))
VIEW_FILES ?= $(foreach revision,a0 b0,$(foreach level,$(LEVELS),$(call handoff_level,$(revision),$(level))) \
  $(call handoff_slice_views,$(revision)) $(call handoff_engine_views,$(revision))) \
  $(call handoff_level,b1,nat64_engine) $(call handoff_engine_views,b1)
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files under $(HANDOFF)"

define handoff_rules
$(HANDOFF)/$(1)/$(2)/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(BUILD)/signoff/$(2)$(call handoff_suffix,$(1))/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).%: $(BUILD)/$(2)/$(call handoff_stage,$(1))/$(2).% $(BUILD)/$(2)/$(call handoff_stage,$(1))/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach revision,a0 b0,$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))
$(eval $(call handoff_rules,b1,nat64_engine))

$(call handoff_slice_views,a0): $(HANDOFF)/a0/nat64_slice/%: $(BUILD)/nat64_slice/views/%
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_slice_views,b0): $(HANDOFF)/b0/nat64_slice/%: $(BUILD)/nat64_slice/views_b0/%
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_engine_views,a0): $(HANDOFF)/a0/nat64_engine/%: $(BUILD)/nat64_engine/views/%
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_engine_views,b0): $(HANDOFF)/b0/nat64_engine/%: $(BUILD)/nat64_engine/views_b0/%
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_engine_views,b1): $(HANDOFF)/b1/nat64_engine/%: $(BUILD)/nat64_engine/views_b1/%
	@mkdir -p $(@D)
	cp $< $@

# Continuous integration
ci: ci-design ci-b1 place equivalence early placed-checks check-floorplan
	@echo "ci: every step passed"

# Both levels' functional checks, coverage and mutant draws, side by side
.PHONY: ci-design-nat64_slice ci-design-nat64_engine
ci-design: ci-design-nat64_slice ci-design-nat64_engine

ci-design-nat64_slice ci-design-nat64_engine:
	$(SIGNOFF) run signoff/$(@:ci-design-%=%).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/$(@:ci-design-%=%)/signoff/ci -j $(THREADS)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff
