# Test of the route stage's count of faults against the keep-outs alone
# (report_faults in route_rounds.tcl), on router reports written here. Run
# with tclsh from the project's root; exits 1 on the first wrong count.
source flow/common/route_rounds.tcl
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] route_faults_test.[pid]]
file mkdir $scratch
set failures 0

proc write_report {path faults} {
  set handle [open $path w]
  foreach fault $faults {
    lassign $fault type srcs box
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: $srcs"
    if {[llength $box]} {
      lassign $box x1 y1 x2 y2 layer
      puts $handle "\tcongestion information: "
      puts $handle [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" $x1 $y1 $x2 $y2 $layer]
    }
  }
  close $handle
}

proc expect {name report keepouts wanted} {
  if {[catch {report_faults $report $keepouts} result]} {
    set result "error"
  }
  if {$result eq $wanted} {
    puts "route_faults_test: PASS $name ($result)"
  } else {
    puts "route_faults_test: FAIL $name: $result, expected $wanted"
    incr ::failures
  }
}

# A keep-out 70 nm deep on M3 below an SRAM whose south edge is at y 93.528
set keepouts {{M3 84.780 93.458 120.000 93.528}}

write_report $scratch/mixed.rpt {
  {Short {obstruction:  net:net955} {91.9080 93.4580 91.9260 93.4790 M3}}
  {{Metal Spacing} {inst:u_window.g_bank\[5\].u_bank.u_macro net:net7} {51.6960 93.5150 51.7140 93.5280 M3}}
  {{Metal Spacing} {obstruction:  obstruction:  net:net1710} {51.1920 93.5280 51.2300 93.6830 M5}}
  {Short {obstruction:  net:net1 net:net2} {91.0000 93.4600 91.0180 93.4700 M3}}
  {Short {obstruction:  net:net3} {91.0000 93.4600 91.0180 93.4700 M4}}
  {{Minimum Area} {net:net5} {91.5000 93.4600 91.5180 93.4700 M3}}
  {Short {obstruction:  net:net11} {125.0000 93.4600 125.0180 93.4700 M3}}
  {Short {obstruction:  net:net12} {84.0000 93.4600 84.0180 93.4700 M3}}
  {Short {obstruction:  net:net13} {92.0000 93.7000 92.0180 93.7500 M3}}
  {Short {obstruction:  net:net14} {92.0000 93.3000 92.0180 93.3500 M3}}
}
# Only the first is against the keep-out alone: the second has an SRAM, the
# third no keep-out on its layer, the fourth two nets, the fifth another
# layer, the sixth, inside the keep-out, has no obstruction, and the last
# four lie east, west, north and south of the keep-out, beyond keepout_reach.
expect "faults of several kinds" $scratch/mixed.rpt $keepouts {10 1}

write_report $scratch/spacing.rpt {
  {{Metal Spacing} {obstruction:  net:net9} {92.0000 93.4000 92.0180 93.4500 M3}}
}
expect "spacing to a keep-out from outside it" $scratch/spacing.rpt $keepouts {1 1}
expect "the same fault with no keep-outs made" $scratch/spacing.rpt {} {1 0}

write_report $scratch/nobox.rpt {
  {Short {obstruction:  net:net955} {}}
}
expect "a fault without a box" $scratch/nobox.rpt $keepouts error

write_report $scratch/empty.rpt {}
expect "an empty report" $scratch/empty.rpt $keepouts {0 0}

file delete -force $scratch
exit [expr {$failures ? 1 : 0}]
