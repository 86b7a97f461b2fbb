# Top level ula_top
#
# A stage reruns only when the hash of its inputs changes: its scripts,
# settings, views and the hash of the stage before it. The databases of
# earlier stages are order-only prerequisites, so a new date alone never
# triggers a rebuild.

TOP_BUILD    := build/ula_top
TOP_FLOW_DIR := flow/ula_top
TOP_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Partition views, from the partitions' routed layouts. CI synthesizes the
# top early against the placed views (build/NAME/views).
SLICE_VIEWS ?= build/ula_slice/views_routed
ENCAP_VIEWS ?= build/ula_encap/views_routed
TOP_VIEW_LEFS := $(SLICE_VIEWS)/ula_slice.lef $(ENCAP_VIEWS)/ula_encap.lef
TOP_VIEW_LIBS := $(SLICE_VIEWS)/ula_slice_slow.lib $(ENCAP_VIEWS)/ula_encap_slow.lib

# Cells: the Vt flavours of the shared synthesis settings, at SS
TOP_VT_TAGS := L R SL
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_VIEW_LEFS)
TOP_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
            $(TOP_VIEW_LIBS)

# DFFHQx4 has no scan twin and SLVT is left to repair after placement. The
# platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

TOP_RTL := rtl/ula_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/ula_top.sdc
TOP_ORFS := $(TOP_BUILD)/orfs

# The stages run from the project's root and read these
export TOP_FLOW = $(TOP_FLOW_DIR)
export TOP_RESULTS = $(TOP_BUILD)
export TOP_NETLIST = $(TOP_BUILD)/1_synth.v
export TOP_SDC
export TOP_LEFS
export TOP_LIBS
export PLATFORM_DIR
export SLICE_VIEWS
export ENCAP_VIEWS

TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Content hash of files and words; the stamp is rewritten only on a change
define top_hash
	@mkdir -p $(TOP_BUILD)
	@{ cat $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-image top-bumps top-check top-early top-clean check-floorplan check-floorplan-ci FORCE
.PHONY: top-cts top-grt top-route top-eco top-vt top-fix top-hold top-final top-gds top-final-image
FORCE:

# Synthesis
$(TOP_BUILD)/1_synth.hash: FORCE
	$(call top_hash,$(TOP_RTL) $(TOP_FLOW_DIR)/config.mk flow/common/synth.mk $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS),$(TOP_DONT_USE))

# ORFS runs serially, as for the partitions (flow.mk): its two-target Yosys
# rule runs Yosys twice at once under a parallel make.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	rm -rf $(TOP_ORFS)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
	  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) ENCAP_VIEWS=$(abspath $(ENCAP_VIEWS)) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(TOP_ORFS)/results/asap7/ula_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/ula_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

top-synth: $(TOP_BUILD)/1_synth.v

# Floorplan stages
# name, script, the stage before it; placement also reads the SDC and the
# scan scripts
TOP_STAGES := 2_1_floorplan:floorplan:1_synth 2_2_partitions:partitions:2_1_floorplan \
              2_3_pins:pins:2_2_partitions 2_4_pdn:pdn:2_3_pins 3_place:place:2_4_pdn
TOP_PLACE_INPUTS := $(TOP_SDC) $(wildcard $(TOP_FLOW_DIR)/scan_*.tcl)

define top_stage
$(TOP_BUILD)/$(1).hash: $(TOP_BUILD)/$(3).hash FORCE
	$$(call top_hash,$(TOP_BUILD)/$(3).hash $(TOP_FLOW_DIR)/$(2).tcl $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/libraries.tcl $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS) $(if $(filter place,$(2)),$(TOP_PLACE_INPUTS)),$(TOP_THREADS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash | $(if $(filter 1_synth,$(3)),$(TOP_BUILD)/1_synth.v,$(TOP_BUILD)/$(3).odb)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/$(1).log $(TOP_FLOW_DIR)/$(2).tcl
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

top-floorplan: $(TOP_BUILD)/2_4_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb

# Picture of the placed top
$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW_DIR)/image.py
	STAGE_INPUT=$(TOP_BUILD)/3_place.odb STAGE_OUTPUT=$(TOP_BUILD)/3_place.def \
	  openroad -no_init -no_splash -exit -log $(TOP_BUILD)/3_place_def.log flow/common/write_def.tcl
	klayout -zz -rd def_file=$(TOP_BUILD)/3_place.def -rd image_file=$@ -rd width=1000 \
	  -rd partition_lefs="$(TOP_VIEW_LEFS)" -r $(TOP_FLOW_DIR)/image.py

top-image: $(TOP_BUILD)/3_place.png

# Back end
# Each stage hashes the stage before it, its scripts and the views at every
# corner. Repair after the tree and at global route covers setup at SS and
# hold at SS and FF, and the tree is balanced over all three corners.
TOP_CORNER_LIBS := $(foreach role,slow typical fast,$(SLICE_VIEWS)/ula_slice_$(role).lib $(ENCAP_VIEWS)/ula_encap_$(role).lib)
TOP_BACKEND_INPUTS := $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/corners.tcl $(TOP_FLOW_DIR)/view_tree.tcl $(TOP_FLOW_DIR)/boundary_margins.tcl $(TOP_SDC) /opt/signoff/sdc.tcl \
  flow/common/cell_use.tcl flow/common/report.tcl $(TOP_VIEW_LEFS) $(TOP_CORNER_LIBS)
TOP_TIME = /usr/bin/time -f 'elapsed %e s, peak %M kB' -o

# One openroad session: stage, script, environment
define top_session
	@echo "ula_top $(1): $(2)"
	@$(3) $(TOP_TIME) $(TOP_BUILD)/$(1).time $(TOP_OPENROAD) $(2) > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
endef

# Tap and register arrivals of a database, one session a corner
define top_clock_report
	$(foreach corner,ss tt ff,$(call top_session,$(1)_clock_$(corner),$(TOP_FLOW_DIR)/clock_report.tcl,CORNERS=$(corner) STAGE_INPUT=$(2) STAGE_OUTPUT=$(TOP_BUILD)/reports/$(1)_clock_$(corner).txt $(3))
)
endef

# Clock tree: register tree, H-tree, repair and legalization
$(TOP_BUILD)/4_cts.hash: $(TOP_BUILD)/3_place.hash FORCE
	$(call top_hash,$(TOP_BUILD)/3_place.hash $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/clock_groups.tcl $(TOP_FLOW_DIR)/htree.tcl $(TOP_FLOW_DIR)/clock_balance.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.hash | $(TOP_BUILD)/3_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	$(call top_session,4_cts,$(TOP_FLOW_DIR)/cts.tcl,CORNERS="ss tt ff" STAGE_OUTPUT=$@)
	$(call top_clock_report,4_cts,$@)

# Global route and repair
$(TOP_BUILD)/5_1_grt.hash: $(TOP_BUILD)/4_cts.hash FORCE
	$(call top_hash,$(TOP_BUILD)/4_cts.hash $(TOP_FLOW_DIR)/route.tcl $(TOP_FLOW_DIR)/clock_balance.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.hash | $(TOP_BUILD)/4_cts.odb
	$(call top_session,5_1_grt,$(TOP_FLOW_DIR)/route.tcl,CORNERS="ss ff" ROUTE_STEP=global STAGE_INPUT=$(TOP_BUILD)/4_cts.odb STAGE_OUTPUT=$@)
	$(call top_clock_report,5_1_grt,$@)

# Detailed route
$(TOP_BUILD)/5_route.hash: $(TOP_BUILD)/5_1_grt.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_1_grt.hash $(TOP_FLOW_DIR)/route.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.hash | $(TOP_BUILD)/5_1_grt.odb
	$(call top_session,5_route,$(TOP_FLOW_DIR)/route.tcl,ROUTE_STEP=detailed STAGE_INPUT=$(TOP_BUILD)/5_1_grt.odb STAGE_OUTPUT=$@)

# ECO on extracted wires: hold buffers that the routed block does not need
# come out (a session of its own), then the last hold and slew misses, with
# every signal net routed again
$(TOP_BUILD)/5_2_eco.hash: $(TOP_BUILD)/5_route.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_route.hash $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_timing.tcl $(TOP_FLOW_DIR)/strips.tcl $(TOP_FLOW_DIR)/hold_recovery.tcl flow/common/extract_spef.tcl flow/common/eco_steps.tcl flow/common/route_rounds.tcl flow/common/held_wires.tcl flow/common/held_route.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_eco.hash | $(TOP_BUILD)/5_route.odb
	$(call top_session,5_2_recovery,$(TOP_FLOW_DIR)/hold_recovery.tcl,CORNERS="ss ff" STAGE_INPUT=$(TOP_BUILD)/5_route.odb STAGE_OUTPUT=$(TOP_BUILD)/5_2_recovery.odb)
	$(call top_session,5_2_eco,$(TOP_FLOW_DIR)/eco.tcl,CORNERS="ss ff" STAGE_INPUT=$(TOP_BUILD)/5_2_recovery.odb STAGE_OUTPUT=$@)

# Threshold swaps on extracted wires: the last slew and hold misses, with no
# new route. One session finds the swaps, a second one makes them.
$(TOP_BUILD)/5_3_vt.hash: $(TOP_BUILD)/5_2_eco.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_2_eco.hash $(TOP_FLOW_DIR)/vt_swap.tcl flow/common/vt_swap_steps.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_3_vt.odb: $(TOP_BUILD)/5_3_vt.hash | $(TOP_BUILD)/5_2_eco.odb
	$(call top_session,5_3_vt_find,$(TOP_FLOW_DIR)/vt_swap.tcl,CORNERS="ss ff" VT_STEP=find STAGE_INPUT=$(TOP_BUILD)/5_2_eco.odb STAGE_OUTPUT=$@)
	$(call top_session,5_3_vt_apply,$(TOP_FLOW_DIR)/vt_swap.tcl,CORNERS="ss ff" VT_STEP=apply STAGE_INPUT=$(TOP_BUILD)/5_2_eco.odb STAGE_OUTPUT=$@)

# Closing ECO: the misses that the threshold stage leaves, with a full reroute
$(TOP_BUILD)/5_4_fix.hash: $(TOP_BUILD)/5_3_vt.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_3_vt.hash $(TOP_FLOW_DIR)/fix.tcl $(TOP_FLOW_DIR)/eco_timing.tcl $(TOP_FLOW_DIR)/strips.tcl flow/common/extract_spef.tcl flow/common/eco_steps.tcl flow/common/route_rounds.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/5_4_fix.hash | $(TOP_BUILD)/5_3_vt.odb
	$(call top_session,5_4_fix,$(TOP_FLOW_DIR)/fix.tcl,CORNERS="ss ff" STAGE_INPUT=$(TOP_BUILD)/5_3_vt.odb STAGE_OUTPUT=$@)

# Hold ECO on the closing ECO's own extraction, routing only the changed
# nets among the kept wires; a block that meets hold passes through
$(TOP_BUILD)/5_5_hold.hash: $(TOP_BUILD)/5_4_fix.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_4_fix.hash $(TOP_FLOW_DIR)/hold.tcl $(TOP_FLOW_DIR)/eco_timing.tcl $(TOP_FLOW_DIR)/strips.tcl flow/common/extract_spef.tcl flow/common/eco_steps.tcl flow/common/route_rounds.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/5_5_hold.odb: $(TOP_BUILD)/5_5_hold.hash | $(TOP_BUILD)/5_4_fix.odb
	$(call top_session,5_5_hold,$(TOP_FLOW_DIR)/hold.tcl,CORNERS="ss tt ff" STAGE_INPUT=$(TOP_BUILD)/5_4_fix.odb STAGE_OUTPUT=$@)

# Fill, final checks, DEF, netlist and extracted timing
$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/5_5_hold.hash FORCE
	$(call top_hash,$(TOP_BUILD)/5_5_hold.hash $(TOP_FLOW_DIR)/final.tcl $(TOP_FLOW_DIR)/shift_timing.tcl $(TOP_FLOW_DIR)/clock_report.tcl $(TOP_BACKEND_INPUTS),$(TOP_THREADS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash | $(TOP_BUILD)/5_5_hold.odb
	$(call top_session,6_final,$(TOP_FLOW_DIR)/final.tcl,CORNERS="ss tt ff" STAGE_INPUT=$(TOP_BUILD)/5_5_hold.odb STAGE_OUTPUT=$@)
	$(call top_clock_report,6_final,$@,STAGE_SPEF=$(TOP_BUILD)/6_final.spef)

# GDS from the final DEF, with the partitions' GDS merged in
TOP_PARTITION_GDS := build/ula_slice/6_final.gds build/ula_encap/6_final.gds
$(TOP_BUILD)/6_final_gds.hash: $(TOP_BUILD)/6_final.hash FORCE
	$(call top_hash,$(TOP_BUILD)/6_final.hash $(TOP_FLOW_DIR)/stream_gds.py $(TOP_VIEW_LEFS) $(TOP_PARTITION_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.hash | $(TOP_BUILD)/6_final.odb
	@echo "ula_top 6_final_gds: $(TOP_FLOW_DIR)/stream_gds.py"
	@$(TOP_TIME) $(TOP_BUILD)/6_final_gds.time klayout -zz -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd partition_lefs="$(TOP_VIEW_LEFS)" -rd partition_gds="$(TOP_PARTITION_GDS)" -rd out_file=$@ \
	  -r $(TOP_FLOW_DIR)/stream_gds.py > $(TOP_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/6_final_gds.log; exit 1; }

# Picture of the routed top
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW_DIR)/image.py
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd image_file=$@ -rd width=1000 -rd routing=1 \
	  -rd partition_lefs="$(TOP_VIEW_LEFS)" -r $(TOP_FLOW_DIR)/image.py

top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_2_eco.odb
top-vt: $(TOP_BUILD)/5_3_vt.odb
top-fix: $(TOP_BUILD)/5_4_fix.odb
top-hold: $(TOP_BUILD)/5_5_hold.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-final-image: $(TOP_BUILD)/6_final.png

# Bump sites for sign-off's power sources, from the grid. The file is
# committed, so it is written only on request after a change of the outline.
top-bumps: $(TOP_BUILD)/2_4_pdn.odb
	TOP_BUMPS=signoff/ula_top.bumps.toml $(TOP_OPENROAD) -log $(TOP_BUILD)/bumps.log $(TOP_FLOW_DIR)/bumps.tcl

# Floorplan and scan check of a placed level against the specification's
# targets: make check-floorplan-ula_slice, or CHECK_ODB=... for another stage
CHECK_LEVELS := ula_slice ula_encap ula_top
CHECK_ODB ?=
check-floorplan-%: FORCE
	@mkdir -p build/top-flow/check
	LEVEL=$* CHECK_ODB=$(if $(CHECK_ODB),$(CHECK_ODB),build/$*/3_place.odb) \
	  openroad -no_init -no_splash -exit -threads 2 -log build/top-flow/check/$*.log \
	  flow/check/check_floorplan.tcl

check-floorplan: $(addprefix check-floorplan-,$(CHECK_LEVELS))

# CI: the slice through global placement, where its chains are stitched
check-floorplan-ci: build/ula_slice/3_1_global_place.odb
	$(MAKE) --no-print-directory check-floorplan-ula_slice CHECK_ODB=build/ula_slice/3_1_global_place.odb

top-check: $(TOP_BUILD)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan-ula_top

# Sign-off's early checks on the placed top
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/ula_top.toml --early $(TOP_BUILD)/3_place.odb --out build/top-flow/early

top-clean:
	rm -rf $(TOP_BUILD)
