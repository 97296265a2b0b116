# Protocol model checks

MODEL_DIR := model/protocol
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT := 300
MODEL_CC ?= cc
MODEL_NAMES := messages pipeline pipeline_rtl
MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Generate and compile each checker
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the checker"
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# Run each checker against the time limit
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -h "states, .* rules fired" $(MODEL_BUILD)/$*.log || true; \
	grep -h "^	cover" $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -h -A2 "error trace for the error" $(MODEL_BUILD)/$*.log | tail -n 1; \
	  echo "model $*: FAIL after $$elapsed s, trace in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s"
