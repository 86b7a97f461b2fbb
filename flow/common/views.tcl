# Views of the placed partition for the top: a timing model at one corner, and
# the abstract from the slow corner's session

source flow/common/open.tcl

# write_timing_model would count the clock port's driver into every arc, so the
# SDC leaves out its drivers here. From the clock tree's database the clock
# is propagated, so the top can balance its tree to these views before the
# partition is routed; from placement it is ideal.
set views $build/$::env(VIEW_FOLDER)
file mkdir $views
set ::timing_model_view 1
if {[info exists ::env(VIEW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set role $::env(VIEW_ROLE)
write_timing_model -library_name ${level}_$role -cell_name $level $views/${level}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
