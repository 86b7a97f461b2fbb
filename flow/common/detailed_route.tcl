# Detailed route on M2 to M5 from the global route's guides

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5

# The guides of the global route are in the database.
if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) has no global routes"
}
set route_args [list -verbose 1 -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Violations that the router leaves
# On the encapsulator the router ended with a short between a write-data net
# and the edge of its SRAM. The net's driver, a repair buffer, stood in the
# row below the SRAM, flush with the SRAM's pin edge, so the wire came up
# along that edge and had no room to turn onto the pin; two reroutes of the
# net alone left the same short. In a round, a cell of a net that the report
# pairs with a macro is moved out of reach of that macro's edge
# (macro_clearance), the moved cells are legalized with every other cell
# locked, and their nets get new guides. Then the nets named in the report
# lose their wires and the router runs again, at most three rounds.
set macro_clearance 2.5
proc violation_sources {report} {
  set nets {}
  set pairs {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {srcs:(.*)} $line -> srcs]} continue
    set line_nets {}
    set line_insts {}
    foreach source $srcs {
      if {[regexp {^net:(\S+)} $source -> name] && $name ni {VDD VSS}} {
        lappend line_nets $name
        dict set nets $name 1
      } elseif {[regexp {^inst:(\S+)} $source -> name]} {
        lappend line_insts $name
      }
    }
    foreach inst $line_insts {
      foreach name $line_nets {
        dict set pairs "$inst $name" 1
      }
    }
  }
  close $handle
  return [list [dict keys $nets] [dict keys $pairs]]
}
proc clear_macro_edges {block pairs clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($clearance * $dbu)}]
  set moved {}
  foreach pair $pairs {
    lassign $pair inst_name net_name
    set macro [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$macro eq "NULL" || $net eq "NULL" || ![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set cell [$inst getBBox]
      # Only a cell beside the macro's west or east edge, within reach in x
      # and level with the macro or within reach above or below it, moves.
      if {[$cell yMax] < [$box yMin] - $reach || [$cell yMin] > [$box yMax] + $reach} continue
      lassign [$inst getLocation] x y
      if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $reach - [$cell dx]}]
      } elseif {[$cell xMin] < [$box xMax] + $reach && [$cell xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $reach}]
      } else {
        continue
      }
      $inst setLocation $x $y
      lappend moved $inst
      puts [format "moved %s to %.3f um from %s" [$inst getName] $clearance $inst_name]
    }
  }
  return $moved
}
set block [ord::get_db_block]
set reroute_rounds 0
set moved_cells 0
while {[drt::detailed_route_num_drvs] && $reroute_rounds < 3} {
  lassign [violation_sources $reports/5_route_drc.rpt] names pairs
  global_route -start_incremental
  set moved [clear_macro_edges $block $pairs $macro_clearance]
  if {[llength $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst in $moved || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
    }
    incr moved_cells [llength $moved]
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  incr reroute_rounds
}
check_placement -verbose

# Antennas, as after the global route
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.txt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Verdict
# A database with router violations is kept under another name, so that the
# stage fails and its target is never taken as done.
set violations [drt::detailed_route_num_drvs]
set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
puts $out "router_violations $violations"
puts $out "antenna_rounds    $antenna_rounds"
puts $out "reroute_rounds    $reroute_rounds"
puts $out "moved_cells       $moved_cells"
close $out
puts "figure router_violations $violations"
if {$violations} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_violations.odb
  error "$violations router violations, see $reports/5_route_drc.rpt"
}
write_db $::env(STAGE_OUTPUT)
