# Back end of the hardened partitions: clock tree, global and detailed route,
# final database, GDS and the routed views for the top. Each stage reads the
# database of the stage before it, and reruns when a stamp of its inputs'
# content changes (content_stamp and run_stage are in flow.mk).

# Timing repair after the tree covers setup at SS and hold at SS and FF.
BACKEND_CORNERS := ss ff

backend_settings = flow/common/open.tcl flow/common/cell_use.tcl flow/common/report.tcl \
  flow/$(1)/settings.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl

define backend_rules

# Clock tree, repair and legalization
build/$(1)/stamps/4_cts.hash: build/$(1)/3_place.odb FORCE
	$$(call content_stamp,build/$(1)/3_place.odb flow/common/cts.tcl $(call backend_settings,$(1)))

build/$(1)/4_cts.odb: build/$(1)/stamps/4_cts.hash
	$$(call run_stage,$(1),flow/common/cts.tcl,4_cts,STAGE_INPUT=build/$(1)/3_place.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# Global route and repair
build/$(1)/stamps/5_1_grt.hash: build/$(1)/4_cts.odb FORCE
	$$(call content_stamp,build/$(1)/4_cts.odb flow/common/global_route.tcl flow/common/port_ties.tcl $(wildcard flow/$(1)/grt_settings.tcl) $(call backend_settings,$(1)))

build/$(1)/5_1_grt.odb: build/$(1)/stamps/5_1_grt.hash
	$$(call run_stage,$(1),flow/common/global_route.tcl,5_1_grt,STAGE_INPUT=build/$(1)/4_cts.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# Detailed route
build/$(1)/stamps/5_route.hash: build/$(1)/5_1_grt.odb FORCE
	$$(call content_stamp,build/$(1)/5_1_grt.odb flow/common/detailed_route.tcl flow/common/route_rounds.tcl $(wildcard flow/$(1)/route_settings.tcl) $(call backend_settings,$(1)))

build/$(1)/5_route.odb: build/$(1)/stamps/5_route.hash
	$$(call run_stage,$(1),flow/common/detailed_route.tcl,5_route,STAGE_INPUT=build/$(1)/5_1_grt.odb STAGE_OUTPUT=$$@)

# ECO on extracted wires: the last slew, setup and hold misses, with a new
# detailed route only where something changed
build/$(1)/stamps/5_2_eco.hash: build/$(1)/5_route.odb FORCE
	$$(call content_stamp,build/$(1)/5_route.odb flow/common/eco.tcl flow/common/eco_steps.tcl flow/common/port_ties.tcl flow/common/route_rounds.tcl flow/common/held_wires.tcl flow/common/held_route.tcl $(wildcard flow/$(1)/route_settings.tcl) $(wildcard flow/$(1)/eco_settings.tcl) $(call backend_settings,$(1)))

build/$(1)/5_2_eco.odb: build/$(1)/stamps/5_2_eco.hash
	$$(call run_stage,$(1),flow/common/eco.tcl,5_2_eco,STAGE_INPUT=build/$(1)/5_route.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# Long wires still over the slew limit on extracted wires get buffer
# chains, and the block is routed again; one with none passes through
build/$(1)/stamps/5_2_slew.hash: build/$(1)/5_2_eco.odb FORCE
	$$(call content_stamp,build/$(1)/5_2_eco.odb flow/common/slew_eco.tcl flow/common/eco_steps.tcl flow/common/port_ties.tcl flow/common/route_rounds.tcl flow/common/held_wires.tcl flow/common/held_route.tcl $(wildcard flow/$(1)/route_settings.tcl) $(wildcard flow/$(1)/eco_settings.tcl) $(call backend_settings,$(1)))

build/$(1)/5_2_slew.odb: build/$(1)/stamps/5_2_slew.hash
	$$(call run_stage,$(1),flow/common/slew_eco.tcl,5_2_slew,STAGE_INPUT=build/$(1)/5_2_eco.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# Threshold swaps on extracted wires: the last slew and hold misses, with no
# new route. One session finds the swaps, a second one makes them.
build/$(1)/stamps/5_3_vt.hash: build/$(1)/5_2_slew.odb FORCE
	$$(call content_stamp,build/$(1)/5_2_slew.odb flow/common/vt_swap.tcl flow/common/vt_swap_steps.tcl $(wildcard flow/$(1)/vt_settings.tcl) $(call backend_settings,$(1)))

build/$(1)/5_3_vt.odb: build/$(1)/stamps/5_3_vt.hash
	$$(call run_stage,$(1),flow/common/vt_swap.tcl,5_3_vt_find,VT_STEP=find STAGE_INPUT=build/$(1)/5_2_slew.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")
	$$(call run_stage,$(1),flow/common/vt_swap.tcl,5_3_vt_apply,VT_STEP=apply STAGE_INPUT=build/$(1)/5_2_slew.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# Fill, final checks, DEF, netlist and extracted timing
build/$(1)/stamps/6_final.hash: build/$(1)/5_3_vt.odb FORCE
	$$(call content_stamp,build/$(1)/5_3_vt.odb flow/common/final.tcl $(call backend_settings,$(1)))

build/$(1)/6_final.odb: build/$(1)/stamps/6_final.hash
	$$(call run_stage,$(1),flow/common/final.tcl,6_final,STAGE_INPUT=build/$(1)/5_3_vt.odb STAGE_OUTPUT=$$@ CORNERS="$(BACKEND_CORNERS)")

# GDS from the final DEF
build/$(1)/stamps/6_final_gds.hash: build/$(1)/6_final.odb FORCE
	$$(call content_stamp,build/$(1)/6_final.def flow/common/stream_gds.py)

build/$(1)/6_final.gds: build/$(1)/stamps/6_final_gds.hash
	@echo "$(1) 6_final_gds: flow/common/stream_gds.py"
	@/usr/bin/time -f 'elapsed %e s, peak %M kB' -o build/$(1)/logs/6_final_gds.time \
	  klayout -zz -rd in_def=build/$(1)/6_final.def -rd design_name=$(1) -rd out_file=$$@ \
	  -r flow/common/stream_gds.py > build/$(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -30 build/$(1)/logs/6_final_gds.log; exit 1; }

# Routed views for the top, one session a corner
build/$(1)/stamps/views_routed.hash: build/$(1)/6_final.odb FORCE
	$$(call content_stamp,build/$(1)/6_final.odb build/$(1)/6_final.spef flow/common/routed_views.tcl $(call backend_settings,$(1)))

build/$(1)/views_routed/$(1).lef: build/$(1)/stamps/views_routed.hash
	$$(call run_stage,$(1),flow/common/routed_views.tcl,views_routed_slow,STAGE_INPUT=build/$(1)/6_final.odb CORNERS=ss VIEW_ROLE=slow)
	$$(call run_stage,$(1),flow/common/routed_views.tcl,views_routed_typical,STAGE_INPUT=build/$(1)/6_final.odb CORNERS=tt VIEW_ROLE=typical)
	$$(call run_stage,$(1),flow/common/routed_views.tcl,views_routed_fast,STAGE_INPUT=build/$(1)/6_final.odb CORNERS=ff VIEW_ROLE=fast)

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) vt-$(1) final-$(1) gds-$(1) views-routed-$(1) signoff-$(1)
cts-$(1): build/$(1)/4_cts.odb
grt-$(1): build/$(1)/5_1_grt.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_2_eco.odb
vt-$(1): build/$(1)/5_3_vt.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
views-routed-$(1): build/$(1)/views_routed/$(1).lef

# Full sign-off of the partition, four tools at a time
signoff-$(1): build/$(1)/6_final.odb build/$(1)/6_final.gds
	signoff run signoff/$(1).toml -j 4 --out build/backend/signoff-$(1)
endef

$(eval $(call backend_rules,ula_slice))
$(eval $(call backend_rules,ula_encap))

.PHONY: partitions-gds partitions-routed-views
partitions-gds: gds-ula_slice gds-ula_encap
partitions-routed-views: views-routed-ula_slice views-routed-ula_encap
