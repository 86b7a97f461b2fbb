# Views of the placed partition for the top: a timing model at one corner, and
# the abstract from the slow corner's session

source flow/common/open.tcl

# write_timing_model would count the clock port's driver into every arc, so the
# SDC leaves out its drivers here.
set ::timing_model_view 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set role $::env(VIEW_ROLE)
write_timing_model -library_name ${level}_$role -cell_name $level $build/views/${level}_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
