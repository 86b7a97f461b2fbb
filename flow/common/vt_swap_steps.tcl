# Threshold swaps on a routed database, for a partition or the top: the last
# slew and hold misses on extracted wires
#
# A cell of one threshold flavour has the same outline and pins as its twins
# in the other two, so a swap changes no wire and needs no new route. Two
# sessions make the stage:
#   VT_STEP=find   extracts the routed wires, finds the swaps and writes
#                  them to reports/5_3_vt_swaps.txt
#   VT_STEP=apply  reads the same database, makes those swaps and writes the
#                  stage's database, then extracts and reports what is left
# Extraction drops the router's patches from the database in memory, so the
# session that finds the swaps writes no database. The caller has read the
# database and the Liberty of CORNERS, and sets reports, vt_rc_rules and a
# procedure vt_constraints that reads the SDC and what goes with it.
#
# Slew: a pin within vt_slew_margin of its limit at the slow corner gets its
# net's driver one flavour faster (RVT to LVT, LVT to SLVT).
# Hold: an endpoint under vt_hold_margin at any corner gets one cell of its
# data path one flavour slower (SLVT to LVT, LVT to RVT): the cell whose
# output has the most setup slack at the slow corner, and at least
# vt_setup_keep. Cells that are dont_touch, such as a clock tree's, stay.
# Setup, where the caller sets vt_setup_margin: an endpoint under it at the
# slow corner gets one cell of its data path one flavour faster (RVT to LVT,
# LVT to SLVT): the cell with the longest delay on the path among those
# whose output keeps at least vt_hold_keep of hold at every corner.

set swap_file $reports/5_3_vt_swaps.txt
set step $::env(VT_STEP)

# The slew limit is the kit's Liberty default, which the SDC leaves alone.
set vt_slew_limit 320.0
set vt_slew_margin 0.05
set vt_hold_margin 2.0
set vt_setup_keep 40.0
if {![info exists vt_rounds]} {
  set vt_rounds 6
}
if {![info exists vt_setup_margin]} {
  set vt_setup_margin ""
}
set vt_hold_keep 10.0

# Masters by flavour: faster and slower twin of a master name
proc vt_twin {name direction} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# An instance by its name in the database, which carries no escapes
proc swap_master {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $inst_name to $master_name: no such instance or master"
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  if {![$inst swapMaster $master]} {
    error "swap $inst_name to $master_name failed"
  }
  return 1
}

proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::vt_rc_rules
  write_spef $spef
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  vt_constraints
}

# Pins within the margin of the slew limit at the slow corner, from the
# report with the limit tightened by the margin
proc slew_pins {} {
  set limit [expr {$::vt_slew_limit * (1.0 - $::vt_slew_margin)}]
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators -corner ss
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Endpoints under the hold margin, as pin and corner. Paths are looked up
# again one at a time, since a swap makes the ones found before it stale.
proc hold_ends {} {
  set ends {}
  foreach corner $::corners {
    foreach end [find_timing_paths -corner $corner -path_delay min -slack_max $::vt_hold_margin \
                   -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $end endpoint]] $corner]
    }
  }
  return $ends
}

proc setup_slack_at {pin} {
  set paths [find_timing_paths -through $pin -corner ss -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The path's pins run from the endpoint back through the clock tree: only
# those after the startpoint are data path.
proc data_pins {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins {}
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    lappend pins $pin
  }
  return $pins
}

proc hold_slack_at {pin} {
  set worst 1e9
  foreach corner $::corners {
    set paths [find_timing_paths -through $pin -corner $corner -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Latest arrival at a pin, rising or falling
proc late_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {max($rise eq "" ? -1e9 : $rise, $fall eq "" ? -1e9 : $fall)}]
}

# Endpoints under the setup margin at the slow corner
proc setup_ends {} {
  set ends {}
  foreach end [find_timing_paths -corner ss -path_delay max -slack_max $::vt_setup_margin \
                 -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $end endpoint]]
  }
  return $ends
}

proc summary {} {
  set lines {}
  foreach corner $::corners {
    set setup [get_property [lindex [find_timing_paths -corner $corner -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1] 0] slack]
    lappend lines [format "%-4s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  set pins [slew_pins]
  lappend lines "slew pins within [expr {$::vt_slew_margin * 100}]% of the limit: [llength $pins]"
  foreach pin $pins {
    lappend lines [format "  %s %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
  }
  return [join $lines \n]
}

if {$step eq "find"} {
  # open.tcl has read the database of STAGE_INPUT
  read_parasitics $reports/5_3_vt_input.spef
  puts "before the swaps\n[summary]"
  set swaps {}
  set fixed {}
  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set count 0
    # Slew: the driver of each pin's net
    foreach pin_name [slew_pins] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        puts "slew at $pin_name: its net has no cell driver"
        continue
      }
      set inst [get_cells -of_objects $driver]
      set inst_name [[sta::sta_to_db_inst $inst] getName]
      set master [get_property $inst ref_name]
      set twin [vt_twin $master faster]
      if {$twin eq "" || [dict exists $fixed $inst_name]} {
        puts "slew at $pin_name: driver $inst_name ($master) has no faster twin left"
        continue
      }
      if {![swap_master $inst_name $twin]} {
        puts "slew at $pin_name: driver $inst_name is dont_touch"
        dict set fixed $inst_name 1
        continue
      }
      dict set fixed $inst_name 1
      lappend swaps $inst_name $twin
      puts "slew at $pin_name: $inst_name $master to $twin"
      incr count
    }
    # Hold: one cell of each missing path
    foreach item [hold_ends] {
      lassign $item end_name corner
      set to [get_pins -quiet $end_name]
      if {$to eq ""} {
        set to [get_ports $end_name]
      }
      set end [lindex [find_timing_paths -to $to -corner $corner -path_delay min] 0]
      if {$end eq "" || [get_property $end slack] >= $vt_hold_margin} {
        continue
      }
      set slack_before [get_property $end slack]
      set data_pins [data_pins $end]
      set best ""
      set best_slack $vt_setup_keep
      foreach pin $data_pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
          continue
        }
        set inst_name [[sta::sta_to_db_inst $inst] getName]
        set master [get_property $inst ref_name]
        if {[dict exists $fixed $inst_name] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
            || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          continue
        }
        if {[vt_twin $master slower] eq ""} {
          continue
        }
        set slack [setup_slack_at $pin]
        if {$slack > $best_slack} {
          set best $inst_name
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        puts "hold at $end_name: no cell on its path can be slowed"
        continue
      }
      set master [[[[ord::get_db_block] findInst $best] getMaster] getName]
      set twin [vt_twin $master slower]
      swap_master $best $twin
      dict set fixed $best 1
      lappend swaps $best $twin
      puts [format "hold at %s %s (%.2f ps): %s %s to %s, setup slack %.1f ps" $end_name $corner \
        $slack_before $best $master $twin $best_slack]
      incr count
    }
    # Setup: one cell of each missing path at the slow corner
    if {$vt_setup_margin ne ""} {
      foreach end_name [setup_ends] {
        set to [get_pins -quiet $end_name]
        if {$to eq ""} {
          set to [get_ports $end_name]
        }
        set end [lindex [find_timing_paths -to $to -corner ss -path_delay max] 0]
        if {$end eq "" || [get_property $end slack] >= $vt_setup_margin} {
          continue
        }
        set slack_before [get_property $end slack]
        # Each cell's output pin is followed by the input pin of its arc
        set data_pins [data_pins $end]
        set best ""
        set best_delay 0.0
        foreach pin $data_pins next [lrange $data_pins 1 end] {
          if {$next eq "" || [get_property $pin direction] ne "output"} {
            continue
          }
          set inst [get_cells -quiet -of_objects $pin]
          if {$inst eq ""} {
            continue
          }
          set inst_name [[sta::sta_to_db_inst $inst] getName]
          set master [get_property $inst ref_name]
          if {[dict exists $fixed $inst_name] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
              || [[sta::sta_to_db_inst $inst] isDoNotTouch] || [vt_twin $master faster] eq ""} {
            continue
          }
          set delay [expr {[late_arrival $pin] - [late_arrival $next]}]
          if {$delay > $best_delay && [hold_slack_at $pin] >= $vt_hold_keep} {
            set best $inst_name
            set best_delay $delay
          }
        }
        if {$best eq ""} {
          puts "setup at $end_name: no cell on its path can be made faster"
          continue
        }
        set master [[[[ord::get_db_block] findInst $best] getMaster] getName]
        set twin [vt_twin $master faster]
        swap_master $best $twin
        dict set fixed $best 1
        lappend swaps $best $twin
        puts [format "setup at %s (%.2f ps): %s %s to %s, arc delay %.1f ps" $end_name $slack_before \
          $best $master $twin $best_delay]
        incr count
      }
    }
    puts "round $round: $count swaps\n[summary]"
    if {!$count} {
      break
    }
  }
  set handle [open $swap_file w]
  puts $handle "# instance master, as Tcl lists; written by flow/common/vt_swap_steps.tcl"
  foreach {inst_name master} $swaps {
    puts $handle [list $inst_name $master]
  }
  close $handle
  puts "[expr {[llength $swaps] / 2}] swaps in $swap_file"
} elseif {$step eq "apply"} {
  # open.tcl has read the database of STAGE_INPUT
  set handle [open $swap_file]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![swap_master {*}$line]} {
      error "swap $line: the instance is dont_touch"
    }
    incr count
  }
  close $handle
  puts "$count swaps made"
  write_db $::env(STAGE_OUTPUT)
  read_parasitics $reports/5_3_vt_output.spef
  puts "after the swaps\n[summary]"
} else {
  error "VT_STEP must be find or apply"
}
