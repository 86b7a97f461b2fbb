# Flat timing limits, judged on the corner reports of flat_timing.tcl

# Limits in ps, the specification's unless overridden for a test
proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set insertion_limit [limit FLAT_TIMING_INSERTION_LIMIT 595]
set skew_limit [limit FLAT_TIMING_SKEW_LIMIT 100]
set tap_limit [limit FLAT_TIMING_TAP_LIMIT 20]

# Arguments: the reports' folder, the checks to judge, the corners
set out_dir [lindex $argv 0]
set checks [lindex $argv 1]
set corners [lrange $argv 2 end]
if {"ss" ni $corners} {
  puts "flat_timing: FAIL the corners must include ss, given $corners"
  exit 1
}

# Corner reports
set figures {}
set problems {}
foreach corner $corners {
  set file $out_dir/$corner.txt
  if {![file isfile $file]} {
    lappend problems "no report for $corner ($file)"
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {line name value} [regexp -all -inline -line {^figure (\S+) (\S+)$} $text] {
    dict set figures $name $value
  }
  foreach {line message} [regexp -all -inline -line {^FAIL (.*)$} $text] {
    lappend problems "$corner: $message"
  }
  if {![regexp -line {^complete$} $text]} {
    lappend problems "the $corner report is incomplete"
  }
}

# A check whose figure is missing fails
set results {}
proc judge {check passed text} {
  dict set ::results $check [list [expr {$passed ? "PASS" : "FAIL"}] $text]
}
proc value {name} {
  if {![dict exists $::figures $name]} {
    return ""
  }
  return [dict get $::figures $name]
}

# Setup at SS, hold at every corner, and the boundaries' worst
set missing {}
set misses {}
set setup [value setup_wns_ss_ps]
if {$setup eq ""} {
  lappend missing setup_wns_ss_ps
} elseif {$setup < 0} {
  lappend misses "setup $setup ps at ss (tns [value setup_tns_ss_ps])"
}
foreach corner $corners {
  set hold [value hold_wns_${corner}_ps]
  if {$hold eq ""} {
    lappend missing hold_wns_${corner}_ps
  } elseif {$hold < 0} {
    lappend misses "hold $hold ps at $corner (tns [value hold_tns_${corner}_ps])"
  }
}
set boundary_hold ""
dict for {name slack} $figures {
  if {[regexp {^hold_(u_\w+)_(in|out)_(\w+)_ps$} $name -> instance side corner]} {
    if {$boundary_hold eq "" || $slack < [lindex $boundary_hold 0]} {
      set boundary_hold [list $slack "$instance $side at $corner"]
    }
  }
}
if {$boundary_hold eq ""} {
  lappend missing "boundary hold"
} else {
  set boundary_text "worst boundary hold [lindex $boundary_hold 0] ps ([lindex $boundary_hold 1])"
}
if {[llength $missing]} {
  judge flat_timing 0 "no figure for [join $missing {, }]"
} elseif {[llength $misses]} {
  judge flat_timing 0 "[join $misses {, }], $boundary_text"
} else {
  judge flat_timing 1 "setup $setup ps at ss, hold met at [join $corners {, }], $boundary_text"
}

# Clock insertion at SS, reported at every corner
set insertion [value clock_insertion_ss_ps]
set others {}
foreach corner $corners {
  if {$corner ne "ss" && [value clock_insertion_${corner}_ps] ne ""} {
    lappend others "[value clock_insertion_${corner}_ps] ps at $corner"
  }
}
if {$insertion eq ""} {
  judge clock_insertion 0 "no figure for clock_insertion_ss_ps"
} else {
  judge clock_insertion [expr {$insertion <= $insertion_limit}] \
    "$insertion ps at ss, limit $insertion_limit ps[expr {[llength $others] ? " ([join $others {, }])" : ""}]"
}

# Skew and tap spread at every corner
foreach {check figure limit what} [list clock_skew clock_skew $skew_limit "across all register clock pins" \
                                         tap_spread tap_spread $tap_limit "across the five partition taps"] {
  set worst ""
  set texts {}
  set missing {}
  foreach corner $corners {
    set spread [value ${figure}_${corner}_ps]
    if {$spread eq ""} {
      lappend missing ${figure}_${corner}_ps
      continue
    }
    lappend texts "$spread ps at $corner"
    if {$worst eq "" || $spread > $worst} {
      set worst $spread
    }
  }
  if {[llength $missing]} {
    judge $check 0 "no figure for [join $missing {, }]"
  } else {
    judge $check [expr {$worst <= $limit}] "[join $texts {, }] $what, limit $limit ps"
  }
}

# Read problems fail every check
if {[llength $problems]} {
  dict for {check result} $results {
    if {[lindex $result 0] eq "PASS"} {
      judge $check 0 "[lindex $result 1], but an input was not fully read"
    }
  }
}

# Summary and pending lines
set summary [open $out_dir/summary.txt w]
set pending [open $out_dir/pending w]
dict for {name value} $figures {
  puts $summary "figure $name $value"
}
foreach problem $problems {
  puts $summary "FAIL $problem"
}
set failed [llength $problems]
dict for {check result} $results {
  if {$check ni $checks} {
    continue
  }
  lassign $result verdict text
  puts $summary "$verdict $check $text"
  if {$verdict eq "FAIL"} {
    puts $pending [format "%-20s %s" $check $text]
    incr failed
  }
}
close $summary
close $pending
puts [string trimright [read [open $out_dir/summary.txt]]]
exit [expr {$failed > 0}]
