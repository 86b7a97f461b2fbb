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
# A level may set the stage's margins in a settings file of its own,
# read by this stage alone (flow/LEVEL/vt_settings.tcl).
if {[file exists flow/$level/vt_settings.tcl]} {
  source flow/$level/vt_settings.tcl
}
source flow/common/vt_swap_steps.tcl
