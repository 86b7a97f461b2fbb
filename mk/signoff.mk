# Full sign-off of every level, with the project's own checks

SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_JOBS ?= 4
# The top's run holds its flat layout (21 GB in its main process) and runs
# yosys jobs of 10 to 16 GB, so it runs at two jobs on a machine of 47 GB.
# At three, two yosys jobs of 13 and 10 GB can run together and the main
# process is killed for memory (ula_top_signoff_13).
SIGNOFF_JOBS_ula_top ?= 2

# The partitions first, then their routed views, then the top on them
SIGNOFF_BUILD := gds-ula_slice gds-ula_encap views-routed-ula_slice views-routed-ula_encap top-gds

# The top's levels check reads the partitions' runs, so those go first
SIGNOFF_LEVELS := ula_slice ula_encap ula_top

# Own checks, as the pending keys that each judges and its target. Flat
# timing judges the clock's figures too.
SIGNOFF_OWN := utilization=checks-utilization channels=checks-channels \
               slvt_share=checks-slvt-share hold_buffers=checks-hold-buffers \
               ir_sum=checks-ir-sum \
               flat_timing,clock_insertion,clock_skew,tap_spread=flat-timing \
               scan_shift=checks-scan-shift reset_x=checks-reset-x \
               m4_width=checks-sram-m4

# One step, with its exit status as the log's last line
define signoff_step
{ $(MAKE) --no-print-directory $(1) 2>&1; echo "exit $$?"; } | tee $(SIGNOFF_STEPS)/$(1).log
endef

.PHONY: signoff $(SIGNOFF_LEVELS:%=signoff-run-%)

$(SIGNOFF_LEVELS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff/$*

# Every step runs even when one before it fails. A build step or a sign-off
# run fails the target on any error, and sign-off's OPEN exits 0. The own
# checks are judged against signoff/pending.
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@status=0; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_LEVELS:%=signoff-run-%); do \
	  $(call signoff_step,$$step); \
	  tail -1 $(SIGNOFF_STEPS)/$$step.log | grep -qx 'exit 0' || status=1; \
	done; \
	for own in $(SIGNOFF_OWN); do \
	  $(call signoff_step,$${own#*=}); \
	done; \
	echo "Build and sign-off:"; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_LEVELS:%=signoff-run-%); do \
	  echo "  $$step: $$(tail -1 $(SIGNOFF_STEPS)/$$step.log) $$(grep -h '^SIGNOFF ' $(SIGNOFF_STEPS)/$$step.log | tail -1)"; \
	done; \
	echo "Own checks:"; \
	/usr/bin/python3 checks/pending.py signoff/pending \
	  $(foreach own,$(SIGNOFF_OWN),$(word 1,$(subst =, ,$(own)))=$(SIGNOFF_STEPS)/$(word 2,$(subst =, ,$(own))).log) || status=1; \
	exit $$status
