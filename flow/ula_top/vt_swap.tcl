# Threshold swaps on the routed top: the last slew, hold and setup misses, with no
# new route (flow/common/vt_swap_steps.tcl). Timed as in the ECO stage: func
# with scan_en held low, and the margins at the partitions' pins.

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
set vt_rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc vt_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_case_analysis 0 [get_ports scan_en]
  source $::env(TOP_FLOW)/boundary_margins.tcl
}
# Setup: the full reroute of the ECO stage moves slack by up to 47 ps
# against its prediction (ula_top_final_11), and a swap changes no wire.
set vt_setup_margin 3.0
source flow/common/vt_swap_steps.tcl
