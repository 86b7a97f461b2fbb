# Flat timing of ula_top with its partitions' netlists and parasitics, one corner a session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
# A SPEF path may hold {corner} (ss) or {CORNER} (SS) for files written one
# corner each. The flow writes one SPEF for every corner, since the kit has a
# single set of extraction rules.
set corner [string tolower [setting FLAT_TIMING_CORNER ss]]
set out_dir [setting FLAT_TIMING_OUT build/flat_timing]
set top_netlist [setting FLAT_TIMING_TOP_NETLIST build/ula_top/6_final.v]
set slice_netlist [setting FLAT_TIMING_SLICE_NETLIST build/ula_slice/6_final.v]
set encap_netlist [setting FLAT_TIMING_ENCAP_NETLIST build/ula_encap/6_final.v]
set top_spef [setting FLAT_TIMING_TOP_SPEF build/ula_top/6_final.spef]
set slice_spef [setting FLAT_TIMING_SLICE_SPEF build/ula_slice/6_final.spef]
set encap_spef [setting FLAT_TIMING_ENCAP_SPEF build/ula_encap/6_final.spef]
set sdc_file [setting FLAT_TIMING_SDC constraints/ula_top.sdc]
set liberty_dir [setting FLAT_TIMING_LIBERTY $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

set corner_map [list {{corner}} $corner {{CORNER}} [string toupper $corner]]
set top_spef [string map $corner_map $top_spef]
set slice_spef [string map $corner_map $slice_spef]
set encap_spef [string map $corner_map $encap_spef]

file mkdir $out_dir
set report_file $out_dir/$corner.txt
set inputs [list $top_netlist $slice_netlist $encap_netlist $top_spef $slice_spef $encap_spef $sdc_file]

# Report
set report [open $report_file w]
set failures {}

proc note {text} {
  puts $::report $text
  puts $text
  flush $::report
}

proc figure {name value} {
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  note "figure $name $value"
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# A file that can't be read ends the session with the report as it stands
proc stop {text} {
  fail $text
  note "incomplete"
  close $::report
  exit 1
}

note "flat timing of ula_top at $corner, func mode"
foreach file $inputs {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  note [format "input %s %s" $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
}

# Liberty at this corner
# Standard cells come first so that they set the ps and fF units of the SDC.
# The SRAMs have one typical view, read at every corner.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty_files $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz
  }
  lappend liberty_files $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
lappend liberty_files $liberty_dir/fakeram_256x64.lib $liberty_dir/fakeregfile_128x64.lib
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    stop "Liberty $file: $message"
  }
}

# Netlists, linked flat
# Without black boxes, a partition or cell that no netlist or Liberty
# defines stops the link.
foreach file [list $top_netlist $slice_netlist $encap_netlist] {
  if {[catch {read_verilog $file} message]} {
    stop "netlist $file: $message"
  }
}
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes ula_top} message]
set link_warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
foreach warning [lrange $link_warnings 0 9] {
  note "  $warning"
}
if {$status || [catch {get_cells *}]} {
  stop "ula_top does not link[expr {$status ? ": $message" : ""}]"
}
if {[llength $link_warnings]} {
  fail "ula_top links with [llength $link_warnings] warnings"
}

# Partition instances
set partitions {}
foreach instance [get_cells *] {
  if {![get_property $instance is_hierarchical]} {
    continue
  }
  set name [get_full_name $instance]
  set module [get_property $instance ref_name]
  if {[llength [get_cells -quiet $name/*]] == 0} {
    stop "partition $name ($module) has no cells"
  }
  dict set partitions $name $module
}
set slices [dict keys [dict filter $partitions value ula_slice]]
set encapsulators [dict keys [dict filter $partitions value ula_encap]]
if {[llength $slices] != 4 || [llength $encapsulators] != 1 || [dict size $partitions] != 5} {
  stop "expected four ula_slice and one ula_encap under ula_top, found $partitions"
}
note "partitions [join [dict keys $partitions] {, }]"

# Parasitics
# Each partition copy gets the partition's SPEF under its own path. A warning
# here is a net or pin that the SPEF names and the netlist lacks.
proc read_parasitics {file path} {
  sta::redirect_string_begin
  if {$path eq ""} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $path $file} message]
  }
  set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  set where [expr {$path eq "" ? "ula_top" : $path}]
  if {$status} {
    stop "SPEF $file for $where: $message"
  }
  if {[llength $warnings]} {
    foreach warning [lrange $warnings 0 9] {
      note "  $warning"
    }
    fail "SPEF $file for $where: [llength $warnings] names not in the netlist"
  }
}
read_parasitics $top_spef ""
foreach instance [dict keys $partitions] {
  set file [expr {[dict get $partitions $instance] eq "ula_slice" ? $slice_spef : $encap_spef}]
  read_parasitics $file $instance
}

# Constraints
# The SDC measures its port budgets from the propagated tree. A Tcl error in
# it would leave every later constraint unread.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "SDC $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Analysis
# A Tcl error from here on is reported, so that it fails the corner.
if {[catch {

  # Whole design
  # Setup is judged at SS, hold at every corner.
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  figure setup_wns_${corner}_ps $setup_wns
  figure setup_tns_${corner}_ps $setup_tns
  figure hold_wns_${corner}_ps $hold_wns
  figure hold_tns_${corner}_ps $hold_tns

  # Parasitic annotation
  # Drivers of no load (unused SRAM outputs, spare clock loads, unread port
  # bits) and constant nets may go without parasitics. Any other driver fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    }
  }
  figure unannotated_drivers_$corner [llength $unannotated]
  if {[llength $unannotated]} {
    foreach name [lrange $unannotated 0 9] {
      note "  no parasitics: $name"
    }
    fail "[llength $unannotated] loaded drivers without parasitics"
  }

  # Case analysis on partition pins
  # The SDC holds the encapsulator's fixed header pins, which are hierarchical
  # pins here. Each must show its value at every leaf pin on its net.
  set case_pins 0
  set case_misses {}
  foreach instance [dict keys $partitions] {
    foreach pin [get_pins $instance/*] {
      set value [sta::pin_case_logic_value $pin]
      if {$value ni {0 1}} {
        continue
      }
      incr case_pins
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [sta::pin_sim_logic_value $other] ne $value} {
          lappend case_misses "[get_full_name $pin]=$value at [get_full_name $other]"
        }
      }
      $connected finish
    }
  }
  note "case analysis on $case_pins partition pins, [llength $case_misses] leaf pins without that value"
  if {[llength $case_misses]} {
    foreach miss [lrange $case_misses 0 9] {
      note "  $miss"
    }
    fail "case analysis on partition pins does not reach [llength $case_misses] leaf pins"
  }

  # Partition boundaries
  # Every path through an input pin of a partition passes a leaf load of that
  # pin's net inside the partition, and every path through an output pin a
  # leaf load outside it. The worst slack at those loads is therefore the worst
  # path across that boundary. Clock network pins are left out, since their
  # slack is that of every path launched below them.
  proc boundary_loads {pin inside} {
    set prefix "[get_full_name [$pin instance]]/"
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || ![$other is_load] || [sta::is_clock $other]} {
        continue
      }
      if {[string match $prefix* [get_full_name $other]] == $inside} {
        lappend loads $other
      }
    }
    $connected finish
    return $loads
  }

  proc worst_pin {pins property} {
    set worst ""
    set worst_slack ""
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {$slack eq "" || ![string is double -strict $slack]} {
        continue
      }
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst $pin
      }
    }
    return [list $worst $worst_slack]
  }

  set boundary_worst {}
  foreach instance [dict keys $partitions] {
    foreach {side direction inside} {in input 1 out output 0} {
      set loads {}
      foreach pin [get_pins -filter "direction == $direction" $instance/*] {
        lappend loads {*}[boundary_loads $pin $inside]
      }
      foreach {check property} {setup slack_max hold slack_min} {
        lassign [worst_pin $loads $property] pin slack
        if {$pin eq ""} {
          fail "no timed path crosses $instance $side ($check)"
          continue
        }
        figure ${check}_${instance}_${side}_${corner}_ps $slack
        dict set boundary_worst $check $instance,$side [list $slack $pin]
      }
    }
  }

  # Worst boundary paths
  foreach {check delay} {setup max hold min} {
    if {![dict exists $boundary_worst $check]} {
      continue
    }
    set ranked [lsort -real -index 1 [lmap {key value} [dict get $boundary_worst $check] {list $key [lindex $value 0] [lindex $value 1]}]]
    lassign [lindex $ranked 0] key slack pin
    note "worst $check across a boundary: $key, [format %.1f $slack] ps"
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $pin -format full_clock_expanded -fields {slew cap} -digits 1
    puts $report [sta::redirect_string_end]
  }

  # Clock arrivals
  # One derate for every pin: each arrival is the late arrival of the rising
  # edge. It counts from the clock edge at the clk pin and includes the SDC's
  # driving cell there (the clk (in) line of a path report). The SRAMs'
  # clock pins count as register clock pins, as in all_registers.
  set registers [all_registers -clock_pins]
  set arrivals {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {[llength $arrivals] < [llength $registers]} {
    fail "[expr {[llength $registers] - [llength $arrivals]}] register clock pins have no clock arrival"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  figure clock_insertion_${corner}_ps $latest
  figure clock_earliest_${corner}_ps $earliest
  figure clock_skew_${corner}_ps [expr {$latest - $earliest}]
  note "[llength $arrivals] register clock pins"
  note "latest $latest_pin [format %.1f $latest] ps"
  note "earliest $earliest_pin [format %.1f $earliest] ps"

  # Arrivals by level, for finding where the skew comes from
  foreach level [concat ula_top [dict keys $partitions]] {
    set level_times {}
    foreach item $arrivals {
      lassign $item name arrival
      set owner [lindex [split $name /] 0]
      if {![dict exists $partitions $owner]} {
        set owner ula_top
      }
      if {$owner eq $level} {
        lappend level_times $arrival
      }
    }
    if {[llength $level_times]} {
      note [format "  %-10s %6d pins, %7.1f to %7.1f ps" $level [llength $level_times] \
        [tcl::mathfunc::min {*}$level_times] [tcl::mathfunc::max {*}$level_times]]
    }
  }

  # Taps
  # A partition's clock pin is hierarchical, so its arrival is read at the
  # leaf loads of its net inside the partition, the latest of them.
  set taps {}
  foreach instance [dict keys $partitions] {
    set tap ""
    set connected [[get_pins $instance/clk] connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_leaf] || ![$load is_load] || ![string match $instance/* [get_full_name $load]]} {
        continue
      }
      set arrival [get_property $load arrival_max_rise]
      if {[string is double -strict $arrival] && ($tap eq "" || $arrival > $tap)} {
        set tap $arrival
      }
    }
    $connected finish
    if {$tap eq ""} {
      fail "no clock arrival inside $instance/clk"
      continue
    }
    figure tap_${instance}_${corner}_ps $tap
    lappend taps $tap
  }
  if {[llength $taps] == [dict size $partitions]} {
    figure tap_spread_${corner}_ps [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  }

  # Worst paths of the whole design
  sta::redirect_string_begin
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  puts $report [sta::redirect_string_end]

} message]} {
  stop "error in the analysis: $message"
}

note "complete"
close $report
exit [expr {[llength $failures] > 0}]
