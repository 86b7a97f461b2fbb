# Continuous integration: the checks that every landing runs

CI_BUILD := build/ci
CI_LEVELS := ula_top ula_slice ula_encap
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_JOBS ?= 4

.PHONY: ci ci-model ci-function ci-function-% ci-flow ci-early

ci: ci-model ci-function ci-flow ci-early

# Reference model
ci-model:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider model

# Lock, bench, coverage and mutants at every level, one sign-off run each
ci-function: $(addprefix ci-function-,$(CI_LEVELS))

ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_BUILD)/function-$*

# The route stage's count of faults against its keep-outs; the slice through
# global placement with the flow's checks, then placed, with the floorplan
# and scan check; the encapsulator placed for its view
ci-flow:
	tclsh flow/common/route_faults_test.tcl
	$(MAKE) --no-print-directory check-ula_slice
	$(MAKE) --no-print-directory place-ula_slice
	$(MAKE) --no-print-directory check-floorplan-ula_slice
	$(MAKE) --no-print-directory partition-views

# Sign-off's early checks: the partitions on their placed databases, the top
# on its netlist synthesized against the partitions' placed views
CI_TOP_VIEWS := SLICE_VIEWS=build/ula_slice/views ENCAP_VIEWS=build/ula_encap/views

ci-early: ci-flow
	$(MAKE) --no-print-directory early-ula_slice
	$(MAKE) --no-print-directory early-ula_encap
	$(MAKE) --no-print-directory top-synth $(CI_TOP_VIEWS)
	signoff run signoff/ula_top.toml --early build/ula_top/1_synth.v --out $(CI_BUILD)/early-ula_top \
	  -D slice_views=build/ula_slice/views -D encap_views=build/ula_encap/views
