# Revision B1 of the top level

B1_SOURCE := $(BUILD)/b1/source
B1_B0_RTL := $(BUILD)/b1/b0_rtl
B1_PATCHES := eco/b1/rtl.patch eco/b1/model.patch eco/b1/tb.patch
B1_BENCH_PATCHES := eco/b1/model.patch eco/b1/tb.patch

# The sources that a copy holds: the RTL, the model, the benches, the macro
# models and the case files that the bench reads
B1_COPIED := rtl model tb macros tests
b1_originals := $(shell find $(B1_COPIED) -type f -not -path '*/__pycache__/*')

.PHONY: b1-source b1-b0-rtl b1-bench-cases b1-unit-registers b1-model b1-bench ci-b1

# Copy the sources and apply the patches, which must fit exactly
define b1_copy
	@echo "b1: copying the sources to $(@D) and applying $(2)"
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(B1_COPIED) $(@D)/
	find $(@D) -name __pycache__ -prune -exec rm -rf {} +
	for patch_file in $(2); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(@D) < $$patch_file || exit 1; \
	done
	touch $@
endef

b1-source: $(B1_SOURCE)/applied
b1-b0-rtl: $(B1_B0_RTL)/applied

$(B1_SOURCE)/applied: $(B1_PATCHES) $(b1_originals)
	$(call b1_copy,$(B1_SOURCE),$(B1_PATCHES))

$(B1_B0_RTL)/applied: $(B1_BENCH_PATCHES) $(b1_originals)
	$(call b1_copy,$(B1_B0_RTL),$(B1_BENCH_PATCHES))

# The clear tests on both copies, held to the expected outcomes
b1-bench-cases: $(B1_SOURCE)/applied $(B1_B0_RTL)/applied
	BUILD_DIR=$(abspath $(BUILD))/b1/bench_cases THREADS=$(THREADS) eco/b1/bench_cases.sh $(abspath $(B1_B0_RTL)) $(abspath $(B1_SOURCE))

# The register unit bench and the model's tests on the B1 copy
b1-unit-registers: $(B1_SOURCE)/applied
	BUILD_DIR=$(abspath $(BUILD))/b1/unit_registers $(B1_SOURCE)/tb/unit/registers/run.sh

b1-model: $(B1_SOURCE)/applied
	cd $(B1_SOURCE) && $(PYTHON) model/test_model.py

# The B1 bench as sign-off runs it
b1-bench: $(B1_SOURCE)/applied
	$(SIGNOFF) run signoff/nat64_engine_b1.toml --only lock,design,bench --out $(BUILD)/nat64_engine/signoff/b1_bench -j $(THREADS)

# Continuous integration of B1: the clear cases, the unit bench and the
# model's tests, then sign-off's bench and coverage. B1's mutant draw takes
# 14 minutes and runs in make signoff, to keep CI near its 20 minutes.
ci-b1: b1-bench-cases b1-unit-registers b1-model
	$(SIGNOFF) run signoff/nat64_engine_b1.toml --only lock,design,bench,coverage --out $(BUILD)/nat64_engine/signoff/b1_ci -j $(THREADS)

# The register unit bench on the B1 copy in four states, outside CI
.PHONY: b1-unit-four-state
b1-unit-four-state: $(B1_SOURCE)/applied
	FOUR_STATE_SIMULATE='$(UNIT_FOUR_STATE_SIMULATE)' $(B1_SOURCE)/tb/unit/registers/run.sh --four-state
