# Hold-buffer recovery on the routed top, ahead of the ECO stage
#
# The repairs after the tree and at global route time the top's registers
# on estimated clock wires, and add hold buffers that the routed block does
# not need (on ula_top_final_5, 2,000 of 2,642 HB4xp67 have 35 ps or more
# of hold slack at FF at their outputs, where one gives 33 to 41 ps). Each
# hold buffer is taken out where every path through it keeps
# recovery_margin of hold at every corner without it: its delay at each
# corner is read off the path with the least hold slack through its output,
# and the buffers with the most slack go first, each judged on the timing
# left by those removed before it. Setup only gains. It runs in a session
# of its own, since the ECO's repairs stop with EST-0104 after these edits
# in one session. The edits are made in a global route increment: the
# merged nets lose their wires, get new guides, and are routed with the
# ECO's other nets.

# Delay of a cell on a path, from its input pin to its output pin
proc path_cell_delay {path_end cell_name} {
  set arrivals {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string equal [file dirname $name] $cell_name] || [string match "$cell_name/*" $name]} {
      dict set arrivals [file tail $name] [get_property $point arrival]
    }
  }
  if {![dict exists $arrivals A] || ![dict exists $arrivals Y]} {
    return ""
  }
  return [expr {[dict get $arrivals Y] - [dict get $arrivals A]}]
}

# Least hold slack at each corner through an output pin, less the cell's
# delay on that path; "" where a corner has no path
proc slack_without {cell_name corners} {
  set output [get_pins $cell_name/Y]
  set least ""
  foreach corner $corners {
    set path_end [lindex [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path_end eq ""} {
      return ""
    }
    set delay [path_cell_delay $path_end $cell_name]
    if {$delay eq ""} {
      return ""
    }
    set left [expr {[get_property $path_end slack] - $delay}]
    if {$least eq "" || $left < $least} {
      set least $left
    }
  }
  return $least
}

# Takes a buffer out: its loads join its input net, or, where its output
# net has a port, its input net's other pins join the output net. Gives the
# net that stays, which loses its wire, or "" where both nets have ports.
# remove_buffers is not used, because it declines the hold buffers
# (ula_top_final_5) and, given no instance that it can match, takes out
# every buffer, the tree's too.
proc remove_hold_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
    return ""
  }
  if {[llength [$output getBTerms]]} {
    set keep $output
    set gone $input
  } else {
    set keep $input
    set gone $output
  }
  odb::dbInst_destroy $inst
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $gone
  if {[$keep getWire] ne "NULL"} {
    odb::dbWire_destroy [$keep getWire]
  }
  return $keep
}

proc recover_hold_buffers {corners margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    lappend candidates [list $name $slack]
  }
  set removed 0
  set kept 0
  set merged {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set left [slack_without $name $corners]
    if {$left eq "" || $left < $margin} {
      incr kept
      continue
    }
    set net [remove_hold_buffer [$block findInst $name]]
    if {$net eq ""} {
      incr kept
      continue
    }
    dict set merged [$net getName] $net
    incr removed
  }
  set summary "hold recovery: $removed hold buffers removed, $kept kept (margin $margin ps), [dict size $merged] nets merged"
  puts $summary
  return $summary
}

source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/eco_timing.tcl
global_route -start_incremental
set summary [recover_hold_buffers $corners 8.0]
global_route -end_incremental
set out [open $reports/5_2_recovery.txt w]
puts $out $summary
close $out
open_strips
write_db $::env(STAGE_OUTPUT)
