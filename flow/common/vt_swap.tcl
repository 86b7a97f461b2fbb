# Threshold swaps on the routed partition: the last slew and hold misses,
# with no new route (flow/common/vt_swap_steps.tcl)

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set vt_rc_rules $platform/rcx_patterns.rules
proc vt_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/$::level.sdc
}
source flow/common/vt_swap_steps.tcl
