# Top hold ECO on the closing ECO's routed database: hold misses on its own
# extraction, with only the changed nets routed among the kept wires
#
# The closing ECO repairs hold on the wires from before its full reroute,
# and that reroute moves hold by up to about 18 ps on single paths (-8.1 ps
# at FF on the leg input leg2_desc[84], which its repair read at +10.0 ps,
# ula_top_final_21). This stage extracts the result again and repairs what
# still misses. A block that meets hold passes through unchanged.
source $::env(TOP_FLOW)/settings.tcl
set ::level ula_top
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/eco_timing.tcl
set eco_keep_wires 1
set eco_restore_guides 1
set eco_lefs $::env(TOP_LEFS)
set eco_route_args {-droute_end_iter 25}
set eco_after_global_route open_strips
set eco_slew_margin 20
set eco_setup_margin 10
set hold_margin 1

# The changed nets are short and kept wires keep their extraction, so the
# clock's hold uncertainty is 2 ps over sign-off's here, not 3.
set_clock_uncertainty -hold [expr {8 + 2}] [get_clocks clk]

# Worst hold at each corner
set worst_hold 1e9
foreach corner $corners {
  set path [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts [format "hold: %s worst %.1f ps at %s" $corner $slack [get_full_name [get_property $path endpoint]]]
  set worst_hold [expr {min($worst_hold, $slack)}]
}
if {$worst_hold >= $hold_margin} {
  set eco_repair 0
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  global hold_margin eco_setup_margin
  if {"-setup" in $args} {
    return
  }
  eco_repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}

# Slew repair stops on a net whose guides reach one of its two pins
# (RSZ-0074), as in the closing ECO.
rename repair_design eco_repair_design
proc repair_design {args} {
  puts "hold: slew repair left to the ECO stage"
}
source flow/common/eco_steps.tcl
