# Murphi models of the reorder rules and the slice pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

# The directed runs check the pipeline model in a restricted environment,
# each set by its script in directed/. They run beside the full runs and
# do not replace them.
DIRECTED := one-bearer two-bearers three-bearers

MODELS := reorder pipeline $(addprefix pipeline-,$(DIRECTED))

# The full pipeline model is cut to runs of at most 36 rule firings, the
# two-bearer run to 22 and the three-bearer run to 20, to stay within the
# time limit.
reorder_FLAGS :=
pipeline_FLAGS := --bound 36
one-bearer_FLAGS :=
two-bearers_FLAGS := --bound 22
three-bearers_FLAGS := --bound 20

# Each pipeline mutant runs in one configuration, the full run where none is
# named. The window, walk and queue mutants fail at window 4 with one
# bearer, whose two jobs can both be its own. The starved walk needs a
# second bearer's delivery, and the mutants of a delivery that meets both
# jobs without joining either run with three bearers.
one-bearer_MUTANTS := pipeline-credit pipeline-walk-credit pipeline-credit-order \
	pipeline-deferred-wait pipeline-store-wait pipeline-forced-store \
	pipeline-deferred-kept pipeline-deferred-hold pipeline-deferred-refill \
	pipeline-append-fit pipeline-append-last pipeline-append-base \
	pipeline-queued-wait pipeline-queued-stuck pipeline-queued-full pipeline-queued-overtake
two-bearers_MUTANTS := pipeline-starved
three-bearers_MUTANTS := pipeline-queued-deliver pipeline-moved-starved

configuration = $(or $(strip $(foreach d,$(DIRECTED),$(if $(filter %-$(d),$(1)),$(d)))),$(firstword $(subst -, ,$(patsubst mutant-%,%,$(1)))))
flags = $($(call configuration,$(1))_FLAGS)
mutant_model = $(BUILD)/mutant-$(1)$(strip $(foreach d,$(DIRECTED),$(if $(filter $(1),$($(d)_MUTANTS)),-$(d))))

MUTANTS := $(basename $(notdir $(wildcard mutants/*.sed)))

.PHONY: all models mutants clean $(MODELS) $(MUTANTS)
.SECONDARY:
.SECONDEXPANSION:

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

# Each substitution of a directed script must change exactly one line of
# the model.
$(BUILD)/pipeline-%.m: directed/%.sed pipeline.m | $(BUILD)
	sed -f $< pipeline.m > $@
	test "$$(diff pipeline.m $@ | grep -c '^>')" = "$$(grep -c '^s' $<)"

# A mutant is its model with one rule changed back or left out, and its
# check must fail with the message on the script's first line.
$(BUILD)/mutant-reorder-%.m: mutants/reorder-%.sed reorder.m | $(BUILD)
	sed -f $< reorder.m > $@
	! cmp -s $@ reorder.m

$(BUILD)/mutant-pipeline-%.m: mutants/pipeline-%.sed pipeline.m | $(BUILD)
	sed -f $< pipeline.m > $@
	! cmp -s $@ pipeline.m

$(BUILD)/mutant-pipeline-%-one-bearer.m: mutants/pipeline-%.sed directed/one-bearer.sed $(BUILD)/pipeline-one-bearer.m
	sed -f $< pipeline.m | sed -f directed/one-bearer.sed > $@
	! cmp -s $@ $(BUILD)/pipeline-one-bearer.m

$(BUILD)/mutant-pipeline-%-two-bearers.m: mutants/pipeline-%.sed directed/two-bearers.sed $(BUILD)/pipeline-two-bearers.m
	sed -f $< pipeline.m | sed -f directed/two-bearers.sed > $@
	! cmp -s $@ $(BUILD)/pipeline-two-bearers.m

$(BUILD)/mutant-pipeline-%-three-bearers.m: mutants/pipeline-%.sed directed/three-bearers.sed $(BUILD)/pipeline-three-bearers.m
	sed -f $< pipeline.m | sed -f directed/three-bearers.sed > $@
	! cmp -s $@ $(BUILD)/pipeline-three-bearers.m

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

$(MUTANTS): %: $$(call mutant_model,$$*)
	@echo "mutant $@, $(call configuration,$(notdir $<)) run"
	@expect="$$(sed -n 's/^# expect: //p' mutants/$@.sed)"; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/mutant-$@.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/mutant-$@.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "  FAIL $@: time limit of $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] && grep -q "$$expect" $(BUILD)/mutant-$@.log; then \
	  echo "  PASS $@: $$expect"; \
	else \
	  grep -A2 "error trace for" $(BUILD)/mutant-$@.log | sed 's/^[[:space:]]*/  /'; \
	  echo "  FAIL $@: expected \"$$expect\""; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
