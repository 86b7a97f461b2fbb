# scan_en in shift on the final top, as sign-off times that mode: setup and
# hold from the scan_en port at every corner, and every pin that it reaches.
# The partitions' views are written without a mode, where their SDCs give
# scan_en a multicycle, but write_timing_model leaves the multicycle out of
# its arcs, so their scan_en pins carry the partitions' own setup and hold
# times.
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)

# The SDC goes in once the wires are read, since its port budgets count from
# the registers' mean clock arrival. The SPEF is read again for its set_load.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_parasitics
if {$mode ne "shift"} {
  error "the SDC read mode $mode, not shift"
}

# Worst paths from scan_en
set scan_enable [get_ports scan_en]
set misses {}
set out [open $::env(STAGE_OUTPUT) w]
foreach corner $corners {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set path [lindex [find_timing_paths -from $scan_enable -corner $corner -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      lappend misses "no $check path from scan_en at $corner"
      continue
    }
    set slack [get_property $path slack]
    puts $out [format "%-2s %-5s %.1f ps at %s" $corner $check $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend misses [format "%s %.1f ps at %s" $check $slack $corner]
    }
  }
}

# Pins that scan_en reaches, by kind
# Every one must be timed: scan flops' SE, clock gates' test enables and the
# partitions' scan_en pins.
set kinds [dict create scan_flop 0 clock_gate 0 partition 0 other 0]
set untimed {}
foreach pin [get_fanout -from $scan_enable -endpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in [list $::top(slice_master) $::top(encap_master)]} {
    set kind partition
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[string match SDF* $cell]} {
    set kind scan_flop
  } else {
    set kind other
  }
  dict incr kinds $kind
  if {[get_property $pin slack_max] > 1e9 || [get_property $pin slack_min] > 1e9} {
    lappend untimed [get_full_name $pin]
  }
}
dict for {kind count} $kinds {
  puts $out [format "%-10s %5d pins" $kind $count]
}
set partitions 0
foreach master [list $::top(slice_master) $::top(encap_master)] {
  incr partitions [llength [get_cells -quiet -filter "ref_name == $master"]]
}
if {[dict get $kinds partition] != $partitions} {
  lappend misses "scan_en reaches [dict get $kinds partition] of $partitions partitions"
}
if {[llength $untimed]} {
  lappend misses "[llength $untimed] pins untimed ([join [lrange $untimed 0 4] {, }])"
}
foreach miss $misses {
  puts $out "MISS $miss"
}
close $out

report_checks -from $scan_enable -path_delay max -format full_clock_expanded -digits 1 >> $::env(STAGE_OUTPUT)
report_checks -from $scan_enable -path_delay min -format full_clock_expanded -digits 1 >> $::env(STAGE_OUTPUT)
puts [read [open $::env(STAGE_OUTPUT)]]
if {[llength $misses]} {
  error "scan_en in shift: [join $misses {; }]"
}
