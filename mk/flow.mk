# Hardened partitions ula_slice and ula_encap: ORFS synthesis, then the flow's
# own Tcl stages, each reading the database of the stage before it

PARTITIONS := ula_slice ula_encap
# Threads are pinned per level, since a run repeats exactly only at a fixed
# thread count. The slice, the larger partition, gets twelve, because its
# detailed route takes 2 h 16 min at eight (ula_slice_final_5).
PARTITION_THREADS ?= 4
THREADS_ula_slice ?= 12
THREADS_ula_encap ?= 4
partition_openroad = openroad -no_init -no_splash -threads $(or $(THREADS_$(1)),$(PARTITION_THREADS)) -exit

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and SLVT is left to timing repair.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# Content stamps
# A stamp holds the hash of its input files and words, and is rewritten only
# when that hash changes, so a stage reruns on new content, never on a date.
define content_stamp
	@mkdir -p $(dir $@)
	@{ cat $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) inputs changed"; fi
endef

# One openroad session: partition, script, log name, environment. The log and
# the elapsed time go to build/NAME/logs, and the log's tail shows on a failure.
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(3): $(2)"
	@$(4) LEVEL=$(1) /usr/bin/time -f 'elapsed %e s, peak %M kB' -o build/$(1)/logs/$(3).time \
	  $(call partition_openroad,$(1)) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 build/$(1)/logs/$(3).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# name, RTL folder
define partition_rules
$(1)_build := build/$(1)
$(1)_rtl := rtl/ula_pkg.sv $$(sort $$(wildcard rtl/lib/*.sv)) $$(sort $$(wildcard rtl/$(2)/*.sv))
$(1)_settings := flow/common/open.tcl flow/common/cell_use.tcl flow/common/report.tcl flow/$(1)/settings.tcl constraints/$(1).sdc

# Synthesis
# ABC takes its period from synth.mk, so the SDC is no input here. ORFS
# runs serially (-j1): its rule for 1_2_yosys.v and 1_2_yosys.sdc names
# both files as targets of one recipe, so a parallel make runs Yosys twice
# at once, and one run can stop in mem_dump.py on the other's half-written
# JSON.
build/$(1)/stamps/1_synth.hash: FORCE
	$$(call content_stamp,$$($(1)_rtl) flow/$(1)/config.mk flow/common/synth.mk,$(PARTITION_DONT_USE))

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth.hash
	rm -rf build/$(1)/orfs
	@mkdir -p build/$(1)/logs
	@echo "1_synth.v: yosys"
	@/usr/bin/time -f 'elapsed %e s, peak %M kB' -o build/$(1)/logs/1_synth.time \
	  $$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$$(CURDIR)/build/$(1)/orfs NUM_CORES=$(PARTITION_THREADS) \
	  DONT_USE_CELLS="$(PARTITION_DONT_USE)" synth > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 build/$(1)/logs/1_synth.log; cat build/$(1)/logs/1_synth.time; \
	       for log in build/$(1)/orfs/logs/asap7/$(1)/base/1_synth*.log; do \
	         [ -f $$$$log ] && { echo "== $$$$log"; tail -20 $$$$log; }; done; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt

# Floorplan
build/$(1)/stamps/2_floorplan.hash: build/$(1)/1_synth.v FORCE
	$$(call content_stamp,build/$(1)/1_synth.v flow/common/floorplan.tcl $$($(1)_settings))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/2_floorplan.hash
	$$(call run_stage,$(1),flow/common/floorplan.tcl,2_floorplan,STAGE_INPUT=build/$(1)/1_synth.v STAGE_OUTPUT=$$@)

# Global placement and scan chains
build/$(1)/stamps/3_1_global_place.hash: build/$(1)/2_floorplan.odb FORCE
	$$(call content_stamp,build/$(1)/2_floorplan.odb flow/common/global_place.tcl $$($(1)_settings))

build/$(1)/3_1_global_place.odb: build/$(1)/stamps/3_1_global_place.hash
	$$(call run_stage,$(1),flow/common/global_place.tcl,3_1_global_place,STAGE_INPUT=build/$(1)/2_floorplan.odb STAGE_OUTPUT=$$@)

# Placement repair and legalization
build/$(1)/stamps/3_place.hash: build/$(1)/3_1_global_place.odb FORCE
	$$(call content_stamp,build/$(1)/3_1_global_place.odb flow/common/place.tcl $$($(1)_settings))

build/$(1)/3_place.odb: build/$(1)/stamps/3_place.hash
	$$(call run_stage,$(1),flow/common/place.tcl,3_place,STAGE_INPUT=build/$(1)/3_1_global_place.odb STAGE_OUTPUT=$$@)

# Abstract and one timing model per corner, each in a session of its own
build/$(1)/stamps/views.hash: build/$(1)/3_place.odb FORCE
	$$(call content_stamp,build/$(1)/3_place.odb flow/common/views.tcl $$($(1)_settings))

build/$(1)/views/$(1).lef: build/$(1)/stamps/views.hash
	$$(call run_stage,$(1),flow/common/views.tcl,views_slow,STAGE_INPUT=build/$(1)/3_place.odb CORNERS=ss VIEW_ROLE=slow VIEW_FOLDER=views)
	$$(call run_stage,$(1),flow/common/views.tcl,views_typical,STAGE_INPUT=build/$(1)/3_place.odb CORNERS=tt VIEW_ROLE=typical VIEW_FOLDER=views)
	$$(call run_stage,$(1),flow/common/views.tcl,views_fast,STAGE_INPUT=build/$(1)/3_place.odb CORNERS=ff VIEW_ROLE=fast VIEW_FOLDER=views)

# Views of the clock tree's database, with the partition's own tree
build/$(1)/stamps/views_cts.hash: build/$(1)/4_cts.odb FORCE
	$$(call content_stamp,build/$(1)/4_cts.odb flow/common/views.tcl $$($(1)_settings))

build/$(1)/views_cts/$(1).lef: build/$(1)/stamps/views_cts.hash
	$$(call run_stage,$(1),flow/common/views.tcl,views_cts_slow,STAGE_INPUT=build/$(1)/4_cts.odb CORNERS=ss VIEW_ROLE=slow VIEW_FOLDER=views_cts VIEW_CLOCK_TREE=1)
	$$(call run_stage,$(1),flow/common/views.tcl,views_cts_typical,STAGE_INPUT=build/$(1)/4_cts.odb CORNERS=tt VIEW_ROLE=typical VIEW_FOLDER=views_cts VIEW_CLOCK_TREE=1)
	$$(call run_stage,$(1),flow/common/views.tcl,views_cts_fast,STAGE_INPUT=build/$(1)/4_cts.odb CORNERS=ff VIEW_ROLE=fast VIEW_FOLDER=views_cts VIEW_CLOCK_TREE=1)

# Layout picture
build/$(1)/3_place.png: build/$(1)/3_place.odb
	$$(call run_stage,$(1),flow/common/write_def.tcl,3_place_def,STAGE_INPUT=build/$(1)/3_place.odb STAGE_OUTPUT=build/$(1)/3_place.def)
	klayout -zz -rd def_file=build/$(1)/3_place.def -rd image_file=$$@ -rd width=1200 -r flow/common/layout_image.py

build/$(1)/6_final.png: build/$(1)/6_final.odb
	klayout -zz -rd def_file=build/$(1)/6_final.def -rd image_file=$$@ -rd width=1200 -r flow/common/layout_image.py

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) views-$(1) views-cts-$(1) image-$(1) image-routed-$(1) early-$(1) check-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
global-place-$(1): build/$(1)/3_1_global_place.odb
place-$(1): build/$(1)/3_place.odb
views-$(1): build/$(1)/views/$(1).lef
views-cts-$(1): build/$(1)/views_cts/$(1).lef
image-$(1): build/$(1)/3_place.png
image-routed-$(1): build/$(1)/6_final.png

# Flow checks on the globally placed database: unconstrained endpoints,
# constraints that match nothing, macro legality and supply connections
check-$(1): build/$(1)/3_1_global_place.odb
	$$(call run_stage,$(1),flow/common/check.tcl,check,STAGE_INPUT=build/$(1)/3_1_global_place.odb)

# Sign-off's early checks on the placed database
early-$(1): build/$(1)/3_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_place.odb --out build/flow/early-$(1)
endef

$(eval $(call partition_rules,ula_slice,slice))
$(eval $(call partition_rules,ula_encap,encap))

.PHONY: partitions partition-views ci-partition
partitions: place-ula_slice place-ula_encap
partition-views: views-ula_slice views-ula_encap

# CI: the slice from synthesis through global placement, with the flow checks
ci-partition: check-ula_slice
