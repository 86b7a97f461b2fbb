# Murphi models of the reorder rules and the slice pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

MODELS := reorder pipeline

# The pipeline model is cut to runs of at most 36 rule firings to stay
# within the time limit.
reorder_FLAGS :=
pipeline_FLAGS := --bound 36
flags = $($(firstword $(subst -, ,$(patsubst mutant-%,%,$(1))))_FLAGS)

MUTANTS := $(basename $(notdir $(wildcard mutants/*.sed)))

.PHONY: all models mutants clean $(MODELS) $(MUTANTS)
.SECONDARY:

all: models mutants

models: $(MODELS)

mutants: $(MUTANTS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(call flags,$*) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $(call flags,$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A mutant is its model with one rule changed back or left out, and its
# check must fail with the message on the script's first line.
$(BUILD)/mutant-reorder-%.m: mutants/reorder-%.sed reorder.m | $(BUILD)
	sed -f $< reorder.m > $@
	! cmp -s $@ reorder.m

$(BUILD)/mutant-pipeline-%.m: mutants/pipeline-%.sed pipeline.m | $(BUILD)
	sed -f $< pipeline.m > $@
	! cmp -s $@ pipeline.m

$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$@.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "  FAIL $@: time limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A2 "error trace for" $(BUILD)/$@.log | sed 's/^[[:space:]]*/  /'; \
	  echo "  FAIL $@, trace in $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "  PASS $@"

$(MUTANTS): %: $(BUILD)/mutant-%
	@echo "mutant $@"
	@expect="$$(sed -n 's/^# expect: //p' mutants/$@.sed)"; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/mutant-$@.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "  FAIL $@: time limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q "$$expect" $(BUILD)/mutant-$@.log; then \
	  echo "  PASS $@: $$expect"; \
	else \
	  grep -A2 "error trace for" $(BUILD)/mutant-$@.log | sed 's/^[[:space:]]*/  /'; \
	  echo "  FAIL $@: expected \"$$expect\""; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
