# Top closing ECO on the routed database after the threshold stage: the last
# setup and hold misses on extracted wires, with the ECO stage's steps and its
# full reroute on the guides
#
# The ECO stage repairs hold on its estimate, and its full reroute moves a
# leg input's hold by about 13 ps. After the threshold stage, setup misses by
# 3.6 ps at SS through four BUFx6f rebuffers in series (leg3_desc[90] to
# g_leg[3].u_leg.head_mark), and hold by 7.9 ps at FF on leg2_desc[84]
# (ula_top_final_20).
# This stage takes out the rebuffers in series on each path short of setup at
# SS, keeping the first of each run, and repairs hold to hold_margin on the
# same estimate. That estimate, with M2's resistance, is pessimistic for setup
# and optimistic for hold, so the hold ECO follows (hold.tcl,
# ula_top_final_21).
source $::env(TOP_FLOW)/settings.tcl
set ::level ula_top
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/eco_timing.tcl
set eco_route_changed_only 0
set eco_lefs $::env(TOP_LEFS)
set eco_route_args {-droute_end_iter 25}
set eco_after_global_route open_strips
set eco_slew_margin 20
set eco_setup_margin 10
set hold_margin 10
foreach layer {M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 4.62311E-02 \
    -capacitance [dict get {M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01 M6 1.76146E-01 M7 1.47030E-01} $layer]
}

# Buffers in series on a path short of setup at SS: a buffer named
# rebuffer* whose input net has it as its only load and is driven by another
# buffer. Returns their names.
proc serial_rebuffers {} {
  set found {}
  foreach path [find_timing_paths -corner ss -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![string match rebuffer* $name] || ![string match BUF* $master]} continue
      set net [get_nets -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] != 1 || [llength $drivers] != 1} continue
      set driver_master [get_property [get_cells -of_objects $drivers] ref_name]
      if {![string match BUF* $driver_master]} continue
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# The shared ECO steps call repair_timing for setup and for hold: setup here
# takes out the serial rebuffers, and hold is repaired to hold_margin.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  global hold_margin eco_setup_margin
  if {"-setup" in $args} {
    set names [serial_rebuffers]
    puts "fix: [llength $names] serial rebuffers on paths short of setup: [join $names { }]"
    if {[llength $names]} {
      # remove_buffers with no name would take out every buffer
      remove_buffers {*}$names
    }
    return
  }
  eco_repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
}

# Slew is repaired in the ECO stage. Here repair_design stops on a net
# whose guides after the ECO's reroute reach one of its two pins
# (RSZ-0074, _00003_ from u_register_hub.addr_q[15]), so it is left out.
rename repair_design eco_repair_design
proc repair_design {args} {
  puts "fix: slew repair left to the ECO stage"
}
source flow/common/eco_steps.tcl
