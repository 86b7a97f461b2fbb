# Project checks of the targets that sign-off does not measure

CHECKS_BUILD    := build/checks
CHECKS_PYTHON   := /usr/bin/python3
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECKS_LEVELS   := ula_top ula_slice ula_encap
CHECKS_CELLS    := build/checks/cells/asap7_cells.v

# Each level's newest stitched database, and the netlist that the checks read
# from it. A level with no database yet is read from its synthesized netlist.
CHECKS_STAGES := 6_final 5_route 4_cts 3_place 3_1_global_place
checks_database = $(firstword $(wildcard $(CHECKS_STAGES:%=build/$(1)/%.odb)))
checks_netlist = $(if $(call checks_database,$(1)),$(CHECKS_BUILD)/netlists/$(1).v,build/$(1)/1_synth.v)
checks_find_database = database=$$(for stage in $(CHECKS_STAGES); do test -f build/$$level/$$stage.odb && echo build/$$level/$$stage.odb && break; done)

# Whole RTL, packages first
CHECKS_RTL := rtl/ula_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv)) \
              $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv rtl/slice/*.sv rtl/encap/*.sv)))

.PHONY: checks-all checks-sram-m4 checks-netlists checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers checks-ir-sum

$(CHECKS_CELLS): checks/cell_models.py
	$(CHECKS_PYTHON) checks/cell_models.py $@

# The flow's databases are read, never remade, so no rule here depends on them
checks-netlists:
	@for level in $(CHECKS_LEVELS); do \
	  $(checks_find_database); \
	  if [ -n "$$database" ]; then \
	    mkdir -p $(CHECKS_BUILD)/netlists; \
	    CHECK_ODB=$$database CHECK_NETLIST=$(CHECKS_BUILD)/netlists/$$level.v \
	      $(CHECKS_OPENROAD) checks/write_netlist.tcl > $(CHECKS_BUILD)/netlists/$$level.log 2>&1 \
	      || { tail -5 $(CHECKS_BUILD)/netlists/$$level.log; exit 1; }; \
	    echo "checks: $$level netlist from $$database"; \
	  else \
	    rm -f $(CHECKS_BUILD)/netlists/$$level.v; \
	    echo "checks: $$level has no database, its synthesized netlist is read"; \
	  fi; \
	done

# Four-state reset: the whole RTL, then each level's netlist, the top's with
# its partitions' netlists
checks-reset-x: $(CHECKS_CELLS) checks-netlists
	@status=0; \
	$(CHECKS_PYTHON) checks/reset_x/reset_x.py ula_top $(CHECKS_BUILD)/reset_x/rtl $(CHECKS_RTL) || status=1; \
	$(CHECKS_PYTHON) checks/reset_x/reset_x.py ula_slice $(CHECKS_BUILD)/reset_x/ula_slice $(call checks_netlist,ula_slice) || status=1; \
	$(CHECKS_PYTHON) checks/reset_x/reset_x.py ula_encap $(CHECKS_BUILD)/reset_x/ula_encap $(call checks_netlist,ula_encap) || status=1; \
	$(CHECKS_PYTHON) checks/reset_x/reset_x.py ula_top $(CHECKS_BUILD)/reset_x/ula_top \
	  $(call checks_netlist,ula_top) $(call checks_netlist,ula_slice) $(call checks_netlist,ula_encap) || status=1; \
	exit $$status

# Scan shift through every chain of each level's stitched database
checks-scan-shift: $(CHECKS_CELLS) checks-netlists
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  if [ -f $(CHECKS_BUILD)/netlists/$$level.v ]; then \
	    $(CHECKS_PYTHON) checks/scan_shift/scan_shift.py $$level $(CHECKS_BUILD)/netlists/$$level.v $(CHECKS_BUILD)/scan_shift/$$level || status=1; \
	  else \
	    echo "scan_shift: FAIL $$level has no stitched database"; status=1; \
	  fi; \
	done; \
	exit $$status

# Targets of the specification on each level's final database
CHECKS_FINAL := $(foreach level,$(CHECKS_LEVELS),$(level)=build/$(level)/6_final.odb)
checks_final = CHECK_DATABASES="$(CHECKS_FINAL)" $(CHECKS_OPENROAD) $(1)

checks-utilization:
	@$(call checks_final,checks/utilization/utilization.tcl)

checks-channels:
	@$(call checks_final,checks/channels/channels.tcl)

checks-slvt-share:
	@$(call checks_final,checks/slvt_share/slvt_share.tcl)

checks-hold-buffers:
	@$(call checks_final,checks/hold_buffers/hold_buffers.tcl)

# Sum of the drops that sign-off's ir check gives at each level
checks-ir-sum:
	@$(CHECKS_PYTHON) checks/ir_drop/ir_drop.py

# M4.W.3 on each level's GDS with the kit's SRAMs drawn as their LEF metal
CHECKS_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

checks-sram-m4:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  klayout -zz -rd gds=build/$$level/6_final.gds -rd lefs="$(CHECKS_SRAM_LEFS)" -rd top=$$level \
	    -r checks/nested_macros/m4_width.py || status=1; \
	done; \
	exit $$status

# Every check, each run even when one before it fails
CHECKS_TARGETS := checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers checks-ir-sum checks-sram-m4
checks-all:
	@status=0; \
	for target in $(CHECKS_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
