# Slew ECO on the routed database: a wire that the repairs left over the
# slew limit on extracted parasitics is cut by a chain of buffers along its
# way, and the block is routed again as in the ECO stage

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set block [ord::get_db_block]
set eco_platform $platform
set eco_route_args {-droute_end_iter 64}
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set eco_repair 1
set eco_slew_margin 0
set eco_setup_margin 2

# Chain buffers
# The ECO's repair_design could not rebuffer some long nets from their
# routes (RSZ-0075) and left them up to 458 ps at SS on the slice of
# ula_slice_final_25, an 86 um wire from one BUFx2 to two loads. Such a
# wire is cut every 40 um or so, the chain ending at the loads over the limit.
set slew_segment 40.0
set slew_buffer BUFx4f_ASAP7_75t_R

proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 1
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc cut_long_wires {} {
  global slew_segment slew_buffer
  set by_net {}
  set nets {}
  foreach pin [slew_violators] {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
    set net [get_full_name [$sta_pin net]]
    dict set nets $net [$sta_pin net]
    dict lappend by_net $net $pin
  }
  set added 0
  dict for {net loads} $by_net {
    set driver [lindex [sta::net_driver_pins [dict get $nets $net]] 0]
    lassign [pin_location [get_full_name $driver]] driver_x driver_y
    set points [lmap load $loads {pin_location $load}]
    set load_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {max(1, int(ceil($length / $slew_segment)) - 1)}]
    set targets [lmap load $loads {sta::find_pin $load}]
    for {set step $count} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($count + 1)}]
      set x [expr {$driver_x + ($load_x - $driver_x) * $fraction}]
      set y [expr {$driver_y + ($load_y - $driver_y) * $fraction}]
      set name "slew_[incr added]"
      insert_buffer -buffer_cell $slew_buffer -load_pins $targets -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer may add a suffix to the name, so the new buffer is
      # found as the driver of its loads.
      set buffer [[lindex [sta::net_driver_pins [[lindex $targets 0] net]] 0] instance]
      set targets [list [sta::find_pin [get_full_name $buffer]/A]]
    }
    puts [format "slew ECO: %s, %d loads %.1f um from %s, %d buffers" \
      $net [llength $loads] $length [get_full_name $driver] $count]
  }
  return $added
}

# Extracted parasitics, which the ECO steps read again
set eco_input_spef $reports/5_2_slew_input.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_input_spef
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $eco_input_spef
  }
} else {
  read_spef $eco_input_spef
}

# A block with no pin over the limit passes through as it was read.
if {![llength [slew_violators]]} {
  puts "slew ECO: no pin over the limit"
  set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
  puts $out "no pin over the slew limit: the database passes through"
  puts $out "router_violations 0"
  close $out
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  exit
}

# The ECO steps with the chains as their only edit
rename repair_design eco_repair_design
proc repair_design {args} {
  puts "slew ECO: [cut_long_wires] buffers"
}
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  puts "slew ECO: no timing repair"
}
source flow/common/eco_steps.tcl
