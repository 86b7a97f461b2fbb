# Views of the routed partition for the top: a timing model at one corner from
# the extracted parasitics, and the abstract from the slow corner's session

source flow/common/open.tcl
set views $build/views_routed
file mkdir $views
read_spef [file rootname $::env(STAGE_INPUT)].spef

# write_timing_model would count the clock port's driver into every arc, so the
# SDC leaves out its drivers here. The clock is the routed tree.
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

set role $::env(VIEW_ROLE)
write_timing_model -library_name ${level}_$role -cell_name $level $views/${level}_$role.lib
puts [format "%s insertion %.1f ps" $role [mean_clock_arrival clk]]
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
