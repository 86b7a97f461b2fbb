# ECO steps on a routed database, for a partition or the top: slew, setup
# and hold misses on extracted wires. The caller has read the database, the
# SDC and the wire RC, and sets block, reports, corners, slvt_cells,
# eco_platform, eco_route_args, eco_slew_margin and eco_setup_margin; to
# route only the changed nets, eco_route_changed_only, eco_lefs and
# eco_routing_layers as well; to keep every unchanged wire as routed and
# route only the changed nets among them, eco_keep_wires.
# eco_after_global_route, if set, is a script that runs once the changed
# nets have their global routes.
# eco_repair set to 0 leaves every miss to the threshold stage.

# Extracted parasitics, read for each corner as in the final stage. A
# caller that keeps wires as routed extracts in a session of its own and
# gives the SPEF as eco_input_spef (extract_spef.tcl).
if {[info exists eco_input_spef]} {
  set spef $eco_input_spef
} elseif {[info exists eco_keep_wires] && $eco_keep_wires} {
  # extract_parasitics rewrites the wires in memory and drops the router's
  # patches (extract_spef.tcl), which a route that keeps the unchanged
  # wires would then take as faults. The database is extracted in a session
  # of its own.
  set spef $reports/5_2_eco_input.spef
  file delete $spef
  set ::env(EXTRACT_DB) $::env(STAGE_INPUT)
  set ::env(EXTRACT_RULES) $eco_platform/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/common/extract_spef.tcl \
    > $reports/5_2_eco_extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $::env(STAGE_INPUT) wrote no SPEF"
  }
} else {
  set spef $reports/5_2_eco_input.spef
  extract_parasitics -ext_model_file $eco_platform/rcx_patterns.rules
  write_spef $spef
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

proc timing_summary {} {
  set lines {}
  foreach corner $::corners {
    set setup [get_property [lindex [find_timing_paths -corner $corner -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1] 0] slack]
    lappend lines [format "%-4s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  lappend lines "slew violations [sta::max_slew_violation_count]"
  lappend lines "capacitance violations [sta::max_capacitance_violation_count]"
  return [join $lines \n]
}

source flow/common/port_ties.tcl

set before [timing_summary]
puts "before the ECO\n$before"

# Misses left to the threshold stage
# A level whose ECO settings clear eco_repair takes no repair here, which
# would add or move cells and route the block again. Its database passes
# through as it was read, since the extraction above has rewritten the
# wires in memory, and the threshold stage then swaps cells in place.
if {[info exists eco_repair] && !$eco_repair} {
  if {[split_port_nets $block]} {
    error "output ports share a net: with eco_repair off, the global-route stage must give them tie cells"
  }
  set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
  puts $out "before the ECO\n$before"
  puts $out "no repair: the database passes through to the threshold stage"
  puts $out "router_violations 0"
  close $out
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  exit
}

# Netlist before the edits
proc net_connections {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [net_connections $net]
}

# Route guides of every net as the route stage wrote them
# The incremental global route below writes guides for every net, not only
# for those that the edits change. On the slice the detailed router then
# reads 322,064 guides against the route stage's 334,694, and the full
# reroute on them stands at 1,745 faults after ten iterations against the
# route stage's 125 (ula_slice_final_15_eco and ula_slice_final_15). Where
# the caller sets eco_restore_guides, each unchanged net therefore gets its
# guides back as they were read, with their flags. The encapsulator's and
# the top's full reroutes converge on the incremental route's guides, and
# keep them.
proc saved_guides {block} {
  set saved {}
  foreach net [$block getNets] {
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}
proc restore_guides {block saved changed_nets} {
  set restored 0
  set count 0
  dict for {name guides} $saved {
    if {[dict exists $changed_nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    # A new guide goes in front of the net's list, so they are made in
    # reverse to keep the order as read.
    $net clearGuides
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $to_term
      incr count
    }
    incr restored
  }
  return [list $restored $count]
}
proc guide_count {block} {
  set count 0
  foreach net [$block getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}
set restore_guides [expr {[info exists eco_restore_guides] && $eco_restore_guides}]
if {$restore_guides} {
  set route_stage_guides [saved_guides $block]
}
puts "ECO: [guide_count $block] route guides read"

# Repairs
# The wires are extracted. The caller's margins cover what the reroute of
# every net below moves, and a block that meets them comes through
# unchanged. SLVT and the hold cells are opened as in the stages before.
global_route -start_incremental
puts "ECO: [split_port_nets $block] tie cells for output ports that shared a net"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
set_dont_use $slvt_cells
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2 -setup_margin $eco_setup_margin
set_dont_use $hold_cells

# Cells and nets that changed
set new_insts {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_insts $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set pins [net_connections $net]
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins} {
    dict set changed_nets [$net getName] $net
  }
}
foreach inst [concat $new_insts $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# A hold repair that gives up can leave the net it tried without its wire,
# with the same pins (merge_in_desc[156] on ula_top_final_25), so such nets
# are routed again as well.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $changed_nets [$net getName]]} {
    dict set changed_nets [$net getName] $net
    incr unwired
  }
}
puts "ECO: [llength $new_insts] new cells, [llength $resized] resized, [dict size $changed_nets] nets to reroute,\
  $unwired of them for a lost wire"

# Legalization of the changed cells only
# Unchanged cells are locked, so that only new and resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || $inst in $resized || [$inst isFixed]} continue
  if {[[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus LOCKED
  lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Reroute
# The changed nets get new guides and lose their wires. The caller picks one
# of three routes:
# - the default: every wire goes and the whole block is routed again on the
#   guides (the encapsulator, the slice, and the top's ECO and closing ECO);
# - eco_keep_wires: the router routes the changed nets among the wires that
#   the route stage left (the top's hold ECO). On the slice's layout it meets
#   pins without an access point and holds about 25,000 violations after
#   five iterations (ula_slice_final_15). The wires are extracted in a
#   session of their own (above), since with the wires extracted in the ECO
#   session itself the route starts from 180,000 violations on the
#   encapsulator (ula_encap_eco_1) and 542,000 on the slice (ula_slice_eco_3);
# - eco_route_changed_only: every unchanged net is held as fixed metal and
#   only the changed nets are routed (held_wires.tcl). No level uses it,
#   because the router keeps no corner spacing against held metal
#   (ula_top_final_10).
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A few overflowing gcells are left to the detailed route: the top's ECO
# left one on M2 of 6.5 million resources (ula_top_final_25), and the
# incremental route stopped on it without -allow_congestion (GRT-0116).
global_route -end_incremental -allow_congestion -verbose
puts "ECO: [guide_count $block] route guides after the incremental global route"
if {$restore_guides} {
  lassign [restore_guides $block $route_stage_guides $changed_nets] restored_nets restored_guides
  unset route_stage_guides
  puts "ECO: guides of $restored_nets unchanged nets restored ($restored_guides guides),\
    [guide_count $block] route guides in all"
}
if {[info exists eco_after_global_route]} {
  eval $eco_after_global_route
}
set after_placement [timing_summary]
set route_args [concat [list -verbose 1 -output_drc $reports/5_2_eco_drc.rpt -drc_report_iter_step 10] $eco_route_args]

# The router can stop with DRT-1231, a pin without an access point (on the
# encapsulator's routed block read back from its database). That pin's net
# loses its wires and the router runs again, for at most five such pins.
proc route_around_access {route_args} {
  set block [ord::get_db_block]
  for {set tries 0} {$tries < 5} {incr tries} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    # The database keeps the escapes of bus bits in some instance names
    # (s4_deliver_data\[62\]$_DFF_P_ on the slice) and not in others.
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      set pin_name [string map {\\ ""} $pin_name]
      set inst [$block findInst [file dirname $pin_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for $pin_name"
    }
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    puts "no access point at $pin_name: net [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "five pins without an access point"
}

set violations 0
if {![dict size $changed_nets]} {
  # Nothing to route
} elseif {[info exists eco_route_changed_only] && $eco_route_changed_only} {
  # Only the changed nets are routed, every other wire held as it is
  # (held_wires.tcl), so that the tree's wires and the paths that met
  # their margins keep their extraction.
  source flow/common/held_wires.tcl
  set violations [route_changed_nets $changed_nets [concat $new_insts $resized] $eco_lefs $eco_routing_layers \
    [concat [list -verbose 1 -drc_report_iter_step 10] $eco_route_args] $reports]
} elseif {[info exists eco_keep_wires] && $eco_keep_wires} {
  # Only the changed nets lost their wires (above). The router routes them
  # on their new guides among the wires that the route stage left, and
  # may move a neighbour's wire where it must. Faults that it leaves get
  # the route stage's rounds.
  source flow/common/route_rounds.tcl
  set keepouts [macro_edge_keepouts $block]
  route_around_access $route_args
  lassign [reroute_rounds $block $reports/5_2_eco_drc.rpt $route_args 3] eco_rounds eco_moved_cells
  remove_keepouts $keepouts
  puts "ECO: $eco_rounds reroute rounds, $eco_moved_cells cells moved from macro edges"
  set violations [layout_faults $reports/5_2_eco_drc.rpt]
} else {
  # Every wire goes and the whole block is routed again on the guides.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy $wire
    }
  }
  # The router's own iterations come first. Faults that they leave get the
  # route stage's rounds (route_rounds.tcl), each of which starts the router
  # again on the routed block with the wires near the faults taken off.
  # Keep-outs beside the macros' edges, as in the route stage, go in
  # before the first run of the router.
  source flow/common/route_rounds.tcl
  set keepouts [macro_edge_keepouts $block]
  route_around_access $route_args
  lassign [reroute_rounds $block $reports/5_2_eco_drc.rpt $route_args 3] eco_rounds eco_moved_cells
  remove_keepouts $keepouts
  puts "ECO: $eco_rounds reroute rounds, $eco_moved_cells cells moved from macro edges"
  set violations [layout_faults $reports/5_2_eco_drc.rpt]
}

# Verdict
# As after detailed routing, a database with router violations is kept under
# another name, so that the stage fails.
set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
puts $out "before the ECO\n$before"
puts $out "after the edits, on extracted and estimated wires\n$after_placement"
puts $out "new cells [llength $new_insts], resized [llength $resized], nets rerouted [dict size $changed_nets]"
puts $out "router_violations $violations"
close $out
if {$violations} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_violations.odb
  error "$violations router violations, see $reports/5_2_eco_drc.rpt"
}
write_db $::env(STAGE_OUTPUT)
