# Flat timing across both levels, with clock insertion, skew and tap spread

FLAT_TIMING_BUILD   ?= build/flat_timing
FLAT_TIMING_CORNERS ?= ss ff
FLAT_TIMING_STA     := sta -no_init -no_splash -threads 2 -exit

# One sta session a corner, one after the other. Inputs are the levels'
# final netlists and SPEFs, which FLAT_TIMING_* variables in the environment
# can point elsewhere (see checks/flat_timing/flat_timing.tcl).
define flat_timing_judge
	@mkdir -p $(FLAT_TIMING_BUILD)
	@status=0; \
	for corner in $(FLAT_TIMING_CORNERS); do \
	  echo "flat_timing: $$corner"; \
	  FLAT_TIMING_CORNER=$$corner FLAT_TIMING_OUT=$(FLAT_TIMING_BUILD) \
	    timeout 3600 $(FLAT_TIMING_STA) checks/flat_timing/flat_timing.tcl \
	    > $(FLAT_TIMING_BUILD)/$$corner.log 2>&1 || status=1; \
	done; \
	tclsh checks/flat_timing/summary.tcl $(FLAT_TIMING_BUILD) "$(1)" $(FLAT_TIMING_CORNERS) || status=1; \
	exit $$status
endef

.PHONY: flat-timing clock-metrics
flat-timing:
	$(call flat_timing_judge,flat_timing clock_insertion clock_skew tap_spread)

clock-metrics:
	$(call flat_timing_judge,clock_insertion clock_skew tap_spread)
