# Project's own checks beside sign-off

include tools/checks_tools.mk

PYTHON ?= python3
BUILD ?= build
CHECK_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := $(sort $(wildcard macros/*.sv))

# Revision under judgement: a0, the routed layouts, b0, their ECO, or b1,
# the top's metal-only ECO on its B0 layout with the slices at B0
REVISION ?= a0
revision_suffix = $(if $(filter b0 b1,$(REVISION)),_$(REVISION))
slice_suffix = $(if $(filter b0 b1,$(REVISION)),_b0)
CHECK_FOLDER := checks$(revision_suffix)

# Database under judgement, and the stage whose stitch report lists the chains.
# The checks read what the layout has built and never build it themselves.
CHECK_STAGE ?= $(if $(filter b0,$(REVISION)),eco,$(if $(filter b1,$(REVISION)),b1,final))
SCAN_CHAIN_STAGE ?= clock_tree

# ECO databases, and the stage before hold repair where one is kept
ECO_FROM_STAGE ?= $(if $(filter b1,$(REVISION)),eco,final)
ECO_STAGE ?= $(if $(filter b1,$(REVISION)),b1,eco)
HOLD_BEFORE_STAGE ?=

# The specification's targets
CHAIN_LIMIT := 1500
CLOCK_SLEW_LIMIT_PS := 90
INSERTION_DELAY_LIMIT_PS := 595
CLOCK_SKEW_LIMIT_PS := 100
SLVT_LIMIT ?= 25
HOLD_BUFFER_LIMIT := 10
ECO_ADDED_LIMIT := $(if $(filter b1,$(REVISION)),0,2)
ECO_MOVED_LIMIT := $(if $(filter b1,$(REVISION)),0,3)
nat64_slice_UTILIZATION := 53
nat64_engine_UTILIZATION := 52

# Clocks are ideal before the tree is built. Wires are estimated before
# routing and read from sign-off's extraction after it.
CHECK_CLOCKS ?= $(if $(filter floorplan grid place groute,$(CHECK_STAGE)),ideal,propagated)
check_estimated = $(filter floorplan grid place groute clock_tree global_route,$(CHECK_STAGE))
CHECK_ESTIMATE ?= $(if $(filter groute global_route,$(CHECK_STAGE)),global_routing,placement)

# Stage views of a level: $(1) is the level. An estimate comes with a netlist
# written from the database; sign-off's extraction with its own netlist.
define check_views
$(1)_STAGE := $(if $(and $(filter b1,$(REVISION)),$(filter nat64_slice,$(1))),eco,$(CHECK_STAGE))
$(1)_SUFFIX := $(if $(filter nat64_slice,$(1)),$(slice_suffix),$(revision_suffix))
$(1)_CHECK_DATABASE ?= $(BUILD)/$(1)/$$($(1)_STAGE)/$(1).odb
$(1)_CHECK_PARASITICS ?= $(if $(check_estimated),estimate,$(BUILD)/signoff/$(1)$$($(1)_SUFFIX)/parasitics/{corner}.spef)
$(1)_CHECK_VIEWS := $(BUILD)/$(1)/$(CHECK_FOLDER)/views/$$($(1)_STAGE)
$(1)_CHECK_ESTIMATED = $$(filter estimate,$$($(1)_CHECK_PARASITICS))
$(1)_CHECK_NETLIST ?= $$(if $$($(1)_CHECK_ESTIMATED),$$($(1)_CHECK_VIEWS)/$(1).v,$(BUILD)/signoff/$(1)$$($(1)_SUFFIX)/layout/final.v)
$(1)_CHECK_SPEF = $$(if $$($(1)_CHECK_ESTIMATED),$$($(1)_CHECK_VIEWS)/$(1).spef,$$($(1)_CHECK_PARASITICS))
$(1)_CHECK_DEF ?= $(BUILD)/$(1)/$$($(1)_STAGE)/$(1).def
$(1)_CHECK_FLOORPLAN_DEF ?= $(BUILD)/$(1)/floorplan/$(1).def
$(1)_CHECK_CHAINS ?= $(BUILD)/$(1)/$(SCAN_CHAIN_STAGE)/scan_chains.txt
$(1)_ECO_START_DEF ?= $(BUILD)/$(1)/$(ECO_FROM_STAGE)/$(1).def
$(1)_ECO_END_DEF ?= $(BUILD)/$(1)/$(ECO_STAGE)/$(1).def

.PHONY: check-views-$(1)
check-views-$(1):
ifeq ($$($(1)_CHECK_ESTIMATED),)
	@test -f $$($(1)_CHECK_NETLIST) || { echo "checks: FAIL, $(1) has no netlist $$($(1)_CHECK_NETLIST)"; exit 1; }
else
	@test -f $$($(1)_CHECK_DATABASE) || { echo "checks: FAIL, $(1) has no database $$($(1)_CHECK_DATABASE)"; exit 1; }
	@mkdir -p $$($(1)_CHECK_VIEWS)
	@if [ $$($(1)_CHECK_NETLIST) -nt $$($(1)_CHECK_DATABASE) ] && [ $$($(1)_CHECK_NETLIST) -nt checks/stage_views.tcl ] \
	  && [ -f $$($(1)_CHECK_SPEF) ]; then \
	  echo "checks: $(1) views of $$($(1)_CHECK_DATABASE) are up to date"; \
	else \
	  echo "checks: $(1) netlist and parasitic estimate of $$($(1)_CHECK_DATABASE)"; \
	  CHECK_LEVEL=$(1) CHECK_DATABASE=$$($(1)_CHECK_DATABASE) CHECK_NETLIST=$$($(1)_CHECK_NETLIST) \
	    CHECK_PARASITICS=$$($(1)_CHECK_SPEF) CHECK_ESTIMATE=$$(CHECK_ESTIMATE) \
	    $$(CHECK_LAYOUT_RUN) checks/stage_views.tcl > $$($(1)_CHECK_VIEWS)/views.log 2>&1 \
	    || { tail -n 20 $$($(1)_CHECK_VIEWS)/views.log; echo "checks: FAIL, no views of $$($(1)_CHECK_DATABASE)"; \
	         rm -f $$($(1)_CHECK_NETLIST); exit 1; }; \
	fi
endif
endef
$(foreach level,nat64_slice nat64_engine,$(eval $(call check_views,$(level))))

# Arguments of the flat sessions
check_sdc = constraints/$(1).$(2)$(if $(filter b0 b1,$(REVISION)),.b0).sdc
check_modes = --mode func=$(call check_sdc,$(1),func) --mode shift=$(call check_sdc,$(1),shift)
check_slice_block = --block nat64_slice --block-netlist $(nat64_slice_CHECK_NETLIST) --block-parasitics '$(nat64_slice_CHECK_SPEF)'
CHECK_SLICE_LEF ?= $(BUILD)/nat64_slice/views$(slice_suffix)/nat64_slice.lef

# A0 and B0 take the scan, clock, timing, SLVT and hold buffer checks. The
# starting utilization and the placed cell count belong to A0, and the
# cells that the ECO added and moved to B0. B1 changes only the top, so it
# takes the top's checks, with the reset check on its RTL.
OWN_CHECK_TARGETS := $(if $(filter b1,$(REVISION)),scan-shift-nat64_engine reset-x clock-tree-nat64_engine flat-timing \
    slvt-share-nat64_engine hold-buffers-nat64_engine abstract-nat64_engine timing-views-nat64_engine eco-changes-nat64_engine, \
  scan-shift-nat64_slice scan-shift-nat64_engine reset-x \
  clock-tree-nat64_slice clock-tree-nat64_engine flat-timing \
  slvt-share-nat64_slice slvt-share-nat64_engine \
  hold-buffers-nat64_slice hold-buffers-nat64_engine \
  abstract-nat64_slice abstract-nat64_engine timing-views-nat64_engine \
  $(if $(filter b0,$(REVISION)),eco-changes-nat64_slice eco-changes-nat64_engine,utilization-nat64_slice utilization-nat64_engine \
    placed-cells-nat64_slice placed-cells-nat64_engine))
OWN_CHECKS := own-checks
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
check_cases := tests/cases

.PHONY: own-checks own-check-cases placed-cells-report $(OWN_CHECK_TARGETS)

# Run every check, each to its end, and list the misses
own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks $(REVISION): FAIL,$$failed"; exit 1; fi; \
	echo "own checks $(REVISION): PASS, $(words $(OWN_CHECK_TARGETS)) checks"

# Scan shift through every chain
scan-shift-nat64_slice: check-views-nat64_slice
	CHECK_SIMULATE='$(CHECK_NETLIST_SIMULATE)' $(PYTHON) checks/scan_shift.py --level nat64_slice \
	  --netlist $(nat64_slice_CHECK_NETLIST) --chains $(nat64_slice_CHECK_CHAINS) \
	  --macro-models $(CHECK_MACRO_MODELS) --cell-models $(CHECK_CELL_MODELS) --length-limit $(CHAIN_LIMIT) \
	  --output $(BUILD)/nat64_slice/$(CHECK_FOLDER)/scan_shift --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/scan_shift.log

scan-shift-nat64_engine: check-views-nat64_engine check-views-nat64_slice
	CHECK_SIMULATE='$(CHECK_NETLIST_SIMULATE)' $(PYTHON) checks/scan_shift.py --level nat64_engine \
	  --netlist $(nat64_engine_CHECK_NETLIST) --chains $(nat64_engine_CHECK_CHAINS) \
	  --block nat64_slice --block-netlist $(nat64_slice_CHECK_NETLIST) \
	  --block-chains $(nat64_slice_CHECK_CHAINS) \
	  --macro-models $(CHECK_MACRO_MODELS) --cell-models $(CHECK_CELL_MODELS) --length-limit $(CHAIN_LIMIT) \
	  --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/scan_shift --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/scan_shift.log

# Control outputs after reset, on the RTL in four states
reset-x:
	CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' $(PYTHON) checks/reset_x.py --design signoff/designs/nat64_engine$(if $(filter b1,$(REVISION)),_b1).json \
	  --macro-models $(CHECK_MACRO_MODELS) --cell-models $(CHECK_CELL_MODELS) \
	  --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/reset_x --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/reset_x.log

# Insertion delay, skew and clock-net slew, flat across the hierarchy
clock_tree_limits := --slew-limit $(CLOCK_SLEW_LIMIT_PS) --latency-limit $(INSERTION_DELAY_LIMIT_PS) --skew-limit $(CLOCK_SKEW_LIMIT_PS)

clock-tree-nat64_slice: check-views-nat64_slice
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/clock_tree.py --level nat64_slice \
	  --netlist $(nat64_slice_CHECK_NETLIST) --parasitics '$(nat64_slice_CHECK_SPEF)' $(call check_modes,nat64_slice) \
	  --clocks $(CHECK_CLOCKS) $(clock_tree_limits) $(CLOCK_TREE_OPTIONS) \
	  --output $(BUILD)/nat64_slice/$(CHECK_FOLDER)/clock_tree --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/clock_tree.log

clock-tree-nat64_engine: check-views-nat64_engine check-views-nat64_slice
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/clock_tree.py --level nat64_engine \
	  --netlist $(nat64_engine_CHECK_NETLIST) --parasitics '$(nat64_engine_CHECK_SPEF)' $(check_slice_block) \
	  $(call check_modes,nat64_engine) --clocks $(CHECK_CLOCKS) $(clock_tree_limits) $(CLOCK_TREE_OPTIONS) \
	  --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/clock_tree --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/clock_tree.log

# Setup and hold of the top with its four slices, flat
flat-timing: check-views-nat64_engine check-views-nat64_slice
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/flat_timing.py --level nat64_engine \
	  --netlist $(nat64_engine_CHECK_NETLIST) --parasitics '$(nat64_engine_CHECK_SPEF)' $(check_slice_block) \
	  $(call check_modes,nat64_engine) --clocks $(CHECK_CLOCKS) $(FLAT_TIMING_OPTIONS) \
	  --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/flat_timing --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/flat_timing.log

# SLVT share, of each level and of the whole engine
slvt-share-nat64_slice:
	$(PYTHON) checks/slvt_share.py --level nat64_slice --def $(nat64_slice_CHECK_DEF) --limit $(SLVT_LIMIT) \
	  --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/slvt_share.log

slvt-share-nat64_engine:
	$(PYTHON) checks/slvt_share.py --level nat64_engine --def $(nat64_engine_CHECK_DEF) \
	  --block nat64_slice=$(nat64_slice_CHECK_DEF) --limit $(SLVT_LIMIT) --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/slvt_share.log

# Starting utilization, and its growth up to the stage under judgement
utilization-nat64_slice:
	$(PYTHON) checks/utilization.py --level nat64_slice --start $(nat64_slice_CHECK_FLOORPLAN_DEF) \
	  --stage $(CHECK_STAGE)=$(nat64_slice_CHECK_DEF) --target $(nat64_slice_UTILIZATION) \
	  --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/utilization.log

utilization-nat64_engine:
	$(PYTHON) checks/utilization.py --level nat64_engine --start $(nat64_engine_CHECK_FLOORPLAN_DEF) \
	  --stage $(CHECK_STAGE)=$(nat64_engine_CHECK_DEF) --target $(nat64_engine_UTILIZATION) --block-lef $(CHECK_SLICE_LEF) \
	  --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/utilization.log

# Placed cells without taps and fill, and their area, by cause against the
# synthesized netlist: a report, which fails only on a cell that no step
# accounts for or on a database that it cannot read
placed-cells-nat64_slice:
	$(PYTHON) checks/placed_cells.py --level nat64_slice --synth $(BUILD)/nat64_slice/synth/nat64_slice.v \
	  --def $(nat64_slice_CHECK_DEF) --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/placed_cells.log

placed-cells-nat64_engine:
	$(PYTHON) checks/placed_cells.py --level nat64_engine --synth $(BUILD)/nat64_engine/synth/nat64_engine.v \
	  --def $(nat64_engine_CHECK_DEF) --block-lef $(CHECK_SLICE_LEF) \
	  --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/placed_cells.log

# Cells and area of both levels by stage and cause, over the A0 stages and
# the ECO where there is one, as tables and CSV
PLACED_CELLS_FOLDER ?= $(BUILD)/placed_cells

placed-cells-report:
	$(PYTHON) checks/placed_cells.py --level nat64_slice --build $(BUILD) \
	  --csv $(PLACED_CELLS_FOLDER)/nat64_slice.csv --report $(PLACED_CELLS_FOLDER)/nat64_slice.log
	$(PYTHON) checks/placed_cells.py --level nat64_engine --build $(BUILD) --block-lef $(BUILD)/nat64_slice/views/nat64_slice.lef \
	  --csv $(PLACED_CELLS_FOLDER)/nat64_engine.csv --report $(PLACED_CELLS_FOLDER)/nat64_engine.log

# The placement's repeater trees of each level, timed with and without them
# at placement and at the final stage
REPEATER_SAMPLE_FOLDER ?= $(BUILD)/repeater_sample
DATA_SLEW_LIMIT_PS := 120

.PHONY: repeater-sample
repeater-sample:
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/repeater_sample.py --level nat64_slice --build $(BUILD) \
	  --slew-limit $(DATA_SLEW_LIMIT_PS) --output $(REPEATER_SAMPLE_FOLDER)
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/repeater_sample.py --level nat64_engine --build $(BUILD) \
	  --slew-limit $(DATA_SLEW_LIMIT_PS) --output $(REPEATER_SAMPLE_FOLDER)

# Hold buffers against the cell area
hold_before = $(if $(HOLD_BEFORE_STAGE),--before $(BUILD)/$(1)/$(HOLD_BEFORE_STAGE)/$(1).def)

hold-buffers-nat64_slice:
	$(PYTHON) checks/hold_buffers.py --level nat64_slice --def $(nat64_slice_CHECK_DEF) $(call hold_before,nat64_slice) \
	  --limit $(HOLD_BUFFER_LIMIT) --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/hold_buffers.log

hold-buffers-nat64_engine:
	$(PYTHON) checks/hold_buffers.py --level nat64_engine --def $(nat64_engine_CHECK_DEF) $(call hold_before,nat64_engine) \
	  --block-lef $(CHECK_SLICE_LEF) --limit $(HOLD_BUFFER_LIMIT) --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/hold_buffers.log

# Cells that the ECO added and moved
eco_limits := --added-limit $(ECO_ADDED_LIMIT) --moved-limit $(ECO_MOVED_LIMIT)

eco-changes-nat64_slice:
	$(PYTHON) checks/eco_changes.py --level nat64_slice --start $(nat64_slice_ECO_START_DEF) \
	  --end $(nat64_slice_ECO_END_DEF) $(eco_limits) --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/eco_changes.log

eco-changes-nat64_engine:
	$(PYTHON) checks/eco_changes.py --level nat64_engine --start $(nat64_engine_ECO_START_DEF) \
	  --end $(nat64_engine_ECO_END_DEF) --block-lef $(CHECK_SLICE_LEF) $(eco_limits) \
	  --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/eco_changes.log

# Each level's abstract against its routed layout: outline, pins and
# obstructions, read back with the kit's technology into an empty database
CHECK_ENGINE_VIEWS := $(BUILD)/nat64_engine/views$(revision_suffix)

abstract-nat64_slice: $(CHECK_SLICE_LEF)
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/abstract_pins.py --level nat64_slice --abstract $(CHECK_SLICE_LEF) \
	  --def $(nat64_slice_CHECK_DEF) --tech-lef $(CHECK_TECH_LEF) --output $(BUILD)/nat64_slice/$(CHECK_FOLDER)/abstract \
	  --report $(BUILD)/nat64_slice/$(CHECK_FOLDER)/abstract.log

abstract-nat64_engine: $(CHECK_ENGINE_VIEWS)/nat64_engine.lef
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/abstract_pins.py --level nat64_engine --abstract $< \
	  --def $(nat64_engine_CHECK_DEF) --tech-lef $(CHECK_TECH_LEF) --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/abstract \
	  --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/abstract.log

# The engine's timing views by corner and mode against static timing of its
# routed netlist with sign-off's extraction, port group by port group
check_engine_timing = --level nat64_engine --netlist $(BUILD)/signoff/nat64_engine$(revision_suffix)/layout/final.v \
  --parasitics '$(BUILD)/signoff/nat64_engine$(revision_suffix)/parasitics/{corner}.spef' \
  --block-views '$(BUILD)/nat64_slice/views$(slice_suffix)/nat64_slice_{view}.lib'

timing-views-nat64_engine: $(engine_views_$(REVISION))
	CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/timing_views.py $(check_engine_timing) --views $(CHECK_ENGINE_VIEWS) \
	  $(call check_modes,nat64_engine) --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/timing_views \
	  --report $(BUILD)/nat64_engine/$(CHECK_FOLDER)/timing_views.log

# Inputs of the view checks' cases: a fast functional view written from the
# constraints with their driving cells, and a copy of the abstract with one
# pin moved. The timing check's bad input is the slow view given as the fast
# one, the view that a session with several corners loaded writes: the fast
# corner's arcs with the slow corner's delays. (The A0 view set against the
# B0 database served until an ECO left the ports within 2 ps.)
check_case_views := $(BUILD)/nat64_engine/views_case
$(check_case_views)/nat64_engine_fast.lib: $(BUILD)/nat64_engine/final/nat64_engine.odb constraints/nat64_engine.func.sdc \
  $(BUILD)/nat64_slice/views/nat64_slice_fast.lib $(BUILD)/signoff/nat64_engine/parasitics/FF.spef flow/scripts/block_views.tcl
	@mkdir -p $(@D)
	LAYOUT_LEVEL=nat64_engine LAYOUT_BUILD=$(BUILD) LAYOUT_THREADS=$(CHECK_THREADS) LAYOUT_VIEWS_FROM=final \
	  LAYOUT_VIEWS_STAGE=views_case LAYOUT_CORNER=FF LAYOUT_VIEWS_MODE=func LAYOUT_VIEWS_ABSTRACT=0 LAYOUT_VIEWS_CASE=1 \
	  LAYOUT_VIEWS_TIMER=signoff LAYOUT_VIEWS_PARASITICS=$(BUILD)/signoff/nat64_engine/parasitics/FF.spef \
	  LAYOUT_CONSTRAINTS=constraints/nat64_engine.func.sdc $(CHECK_LAYOUT_RUN) flow/scripts/block_views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -n 20 $(@D)/views.log; exit 1; }

$(check_case_views)/nat64_engine.lef: $(BUILD)/nat64_engine/views/nat64_engine.lef $(check_cases)/abstract_pins/move_pin.py
	@mkdir -p $(@D)
	$(PYTHON) $(check_cases)/abstract_pins/move_pin.py --pin 'in_tdata[0]' --dx 0.144 < $< > $@

# The slice's DEF under judgement, cut short within its components
placed_cells_cut := $(BUILD)/nat64_slice/$(CHECK_FOLDER)/cases/placed_cells/cut_short.def

# Run each check on its bad input in tests/cases, where it must report a
# miss (exit 1) rather than pass or fail to run (exit 2). The second ECO
# case moves a spare alone, within both budgets. The clock tree and
# flat timing cases need a stage with a clock tree. A DEF cut short must stop
# the placed cell check as unreadable (exit 2).
own-check-cases: check-views-nat64_slice check-views-nat64_engine $(check_case_views)/nat64_engine_fast.lib \
  $(check_case_views)/nat64_engine.lef $(engine_views_a0)
	@missed=""; \
	expect_failure() { label=$$1; shift; echo "==== $$label"; "$$@"; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "case $$label: failed as it must"; \
	  elif [ $$status -eq 0 ]; then echo "case $$label: the check passed a bad input"; missed="$$missed $$label"; \
	  else echo "case $$label: the check could not run"; missed="$$missed $$label"; fi; }; \
	expect_unreadable() { label=$$1; shift; echo "==== $$label"; "$$@"; status=$$?; \
	  if [ $$status -eq 2 ]; then echo "case $$label: could not read its input, as it must"; \
	  elif [ $$status -eq 0 ]; then echo "case $$label: the check passed an unreadable input"; missed="$$missed $$label"; \
	  else echo "case $$label: the check judged an unreadable input"; missed="$$missed $$label"; fi; }; \
	expect_failure scan-shift env CHECK_SIMULATE='$(CHECK_NETLIST_SIMULATE)' $(PYTHON) checks/scan_shift.py --level scan_case \
	  --netlist $(check_cases)/scan_shift/stuck_enable.v --chains $(check_cases)/scan_shift/stuck_enable_chains.txt \
	  --macro-models $(CHECK_MACRO_MODELS) --cell-models $(CHECK_CELL_MODELS) --length-limit $(CHAIN_LIMIT) \
	  --output $(BUILD)/nat64_slice/$(CHECK_FOLDER)/cases/scan_shift; \
	expect_failure reset-x env CHECK_SIMULATE='$(CHECK_RTL_SIMULATE)' $(PYTHON) checks/reset_x.py \
	  --design signoff/designs/nat64_engine.json --macro-models $(CHECK_MACRO_MODELS) --cell-models $(CHECK_CELL_MODELS) \
	  --settings $(check_cases)/reset_x/short_reset.args --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/reset_x; \
	expect_failure clock-tree env CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/clock_tree.py --level nat64_slice \
	  --netlist $(nat64_slice_CHECK_NETLIST) --parasitics '$(nat64_slice_CHECK_SPEF)' \
	  --mode func=constraints/nat64_slice.func.sdc --corners SS --clocks $(CHECK_CLOCKS) $(clock_tree_limits) \
	  --extra-sdc $(check_cases)/clock_tree/slow_clock_entry.sdc --output $(BUILD)/nat64_slice/$(CHECK_FOLDER)/cases/clock_tree; \
	expect_failure flat-timing env CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/flat_timing.py --level nat64_engine \
	  --netlist $(nat64_engine_CHECK_NETLIST) --parasitics '$(nat64_engine_CHECK_SPEF)' $(check_slice_block) \
	  --mode func=constraints/nat64_engine.func.sdc --corners FF --clocks $(CHECK_CLOCKS) \
	  --extra-sdc $(check_cases)/flat_timing/large_uncertainty.sdc --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/flat_timing; \
	expect_failure slvt-share $(PYTHON) checks/slvt_share.py --level case --def $(check_cases)/slvt_share/slvt_heavy.def \
	  --limit $(SLVT_LIMIT); \
	expect_failure utilization $(PYTHON) checks/utilization.py --level case \
	  --start $(check_cases)/utilization/sparse_floorplan.def --target $(nat64_slice_UTILIZATION); \
	expect_failure hold-buffers $(PYTHON) checks/hold_buffers.py --level case \
	  --def $(check_cases)/hold_buffers/hold_heavy.def --limit $(HOLD_BUFFER_LIMIT); \
	expect_failure placed-cells $(PYTHON) checks/placed_cells.py --level case --synth $(check_cases)/placed_cells/unattributed.v \
	  --def $(check_cases)/placed_cells/unattributed.def; \
	mkdir -p $(dir $(placed_cells_cut)); \
	if awk '{ print } /^COMPONENTS/ { inside = 1 } inside && ++count > 100 { exit }' $(nat64_slice_CHECK_DEF) > $(placed_cells_cut) \
	  && grep -q '^COMPONENTS' $(placed_cells_cut); then \
	  expect_unreadable placed-cells-cut-short $(PYTHON) checks/placed_cells.py --level nat64_slice \
	    --synth $(BUILD)/nat64_slice/synth/nat64_slice.v --def $(placed_cells_cut); \
	else echo "case placed-cells-cut-short: no components to cut in $(nat64_slice_CHECK_DEF)"; missed="$$missed placed-cells-cut-short"; fi; \
	expect_failure eco-changes $(PYTHON) checks/eco_changes.py --level case --start $(check_cases)/eco_changes/start.def \
	  --end $(check_cases)/eco_changes/end.def $(eco_limits); \
	expect_failure eco-changes-spare $(PYTHON) checks/eco_changes.py --level case --start $(check_cases)/eco_changes/spare_start.def \
	  --end $(check_cases)/eco_changes/spare_end.def $(eco_limits); \
	expect_failure timing-views env CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/timing_views.py $(check_engine_timing) \
	  --views $(BUILD)/nat64_engine/views --view-file $(BUILD)/nat64_engine/views/nat64_engine_slow.lib \
	  --mode func=constraints/nat64_engine.func.sdc --corners FF --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/timing_views_slow_as_fast; \
	echo "==== timing-views-driving-cells"; \
	if cmp -s $(check_case_views)/nat64_engine_fast.lib $(BUILD)/nat64_engine/views/nat64_engine_fast.lib; then \
	  echo "the view written with the driving cells equals the one without, byte for byte: the writer leaves them out"; \
	  CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/timing_views.py $(check_engine_timing) --views $(check_case_views) \
	    --view-file $(check_case_views)/nat64_engine_fast.lib --mode func=constraints/nat64_engine.func.sdc --corners FF \
	    --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/timing_views_driving_cells; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "case timing-views-driving-cells: the same view, and the check passed it as it must"; \
	  else echo "case timing-views-driving-cells: the check failed a view equal to the signed-off one"; missed="$$missed timing-views-driving-cells"; fi; \
	else \
	  expect_failure timing-views-driving-cells env CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/timing_views.py \
	    $(check_engine_timing) --views $(check_case_views) --view-file $(check_case_views)/nat64_engine_fast.lib \
	    --mode func=constraints/nat64_engine.func.sdc --corners FF --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/timing_views_driving_cells; \
	fi; \
	expect_failure abstract env CHECK_LAYOUT_RUN='$(CHECK_LAYOUT_RUN)' $(PYTHON) checks/abstract_pins.py --level nat64_engine \
	  --abstract $(check_case_views)/nat64_engine.lef --def $(BUILD)/nat64_engine/final/nat64_engine.def \
	  --tech-lef $(CHECK_TECH_LEF) --output $(BUILD)/nat64_engine/$(CHECK_FOLDER)/cases/abstract; \
	if [ -n "$$missed" ]; then echo "own check cases: FAIL,$$missed"; exit 1; fi; \
	echo "own check cases: PASS, every check failed on its bad input"
