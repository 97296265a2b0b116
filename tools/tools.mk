# Tool commands and recipes

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_EFFORT ?= medium

# Slow corner cells of every flavor, then the macros of a level
slow_libraries = $(sort $(foreach flavor,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)) \
  $(foreach macro,$(1),$(KIT_LIBRARIES)/$(macro).lib)

# Layout scripts run in the placer and router
LAYOUT_RUN = $(LAYPNR) -no_init -no_splash -threads $(or $(LAYOUT_THREADS),$(THREADS)) -exit

# Four-state runs of the unit benches; each bench's script fills in files, top and seed
UNIT_FOUR_STATE_SIMULATE = $(POPPY) sim --timescale 1ps/1ps {files} --top {top} --seed {seed}

# Synthesize a level: $(call synthesize,TOP,FILES,SDC,MACROS,BLACKBOXES,VIEWS,REPORT)
# The netlist, the stages for equivalence and the reports go to $(@D). The
# sources are copied first, so that the reference for equivalence is built
# from exactly the text that synthesis read.
define synthesize
	@echo "synthesis: $(1), $(words $(2)) files, log in $(@D)/synth.log"
	@rm -rf $(@D)/sources && mkdir -p $(@D)/sources
	cp --parents $(2) $(@D)/sources/
	SYNTH_TOP='$(1)' SYNTH_FILES='$(addprefix $(@D)/sources/,$(2))' SYNTH_SDC='$(3)' SYNTH_MACROS='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_BLOCK_VIEWS='$(6)' SYNTH_OUTPUT='$(@D)' \
	SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	$(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(@D)/synth.log | tail -n 1
	$(PYTHON) tools/cell_report.py $(@D)/$(1).v $(1) --liberty $(call slow_libraries,$(4)) \
	  --macros $(4) $(5) $(7) --slvt-limit $(SLVT_LIMIT) > $(@D)/cells_by_unit.txt \
	  || { tail -n 3 $(@D)/cells_by_unit.txt; exit 1; }
	@head -n 40 $(@D)/cells_by_unit.txt
endef

# Prove a netlist equal to the RTL: $(call prove_equal,TOP,NETLIST,FILES,MACROS,STAGES,CLOCKS,FOLDER,BOXES)
# FILES are the copies that synthesis read, and STAGES its stages. BOXES
# names the hardened blocks that both sides compare at their pins.
# The checker refuses linked paths and inputs beside its job, so the job runs
# in the real folder with each input one folder below it. The stages
# instantiate the boxed blocks without defining them, and the checker drops
# such a stage as a hint, so each stage gets the reference's box stubs.
EQUIVALENCE_JOB := tools/eqcheck_job.yaml
define prove_equal
	@echo "equivalence: $(2) against the RTL of $(1)"
	@rm -rf $(7) && mkdir -p $(7)/reference $(7)/netlist $(7)/stages
	$(GATESYN) ref --top $(1) $(foreach library,$(call slow_libraries,$(4)),--lib $(library)) \
	  --remove-port scan_out $(foreach box,$(8),--blackbox $(box)) -o $(7)/reference/$(1).v $(3) > $(7)/reference.log 2>&1 \
	  || { tail -n 30 $(7)/reference.log; exit 1; }
	$(PYTHON) tools/drop_ports.py scan_out --cells 'TAPCELL*' 'FILLER*' 'DECAP*' < $(2) > $(7)/netlist/$(1).v
	cp -r $(5)/. $(7)/stages/
	$(if $(8),for stage in $(7)/stages/*.v; do cat $(7)/reference/$(1).v.boxes >> $$stage; done)
	$(PYTHON) tools/eqcheck_job.py --top $(1) --clocks '$(6)' --threads $(THREADS) \
	  --libraries '$(call slow_libraries,$(4))' < $(EQUIVALENCE_JOB) > $(7)/job.yaml
	cd $(7) && cd "$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED with exit $$status"; exit 1; fi
	@echo "equivalence: $(1) proved"
endef

# Write a placed database's netlist: $(call export_netlist,ODB,NETLIST)
define export_netlist
	@mkdir -p $(dir $(2))
	NETLIST_DATABASE='$(1)' NETLIST_OUTPUT='$(2)' $(LAYOUT_RUN) tools/export_netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 30 $(2).log; exit 1; }
endef
