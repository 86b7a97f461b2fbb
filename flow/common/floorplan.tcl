# Floorplan: scan flops, core, macro rows, pins, taps and power grid

source flow/common/open.tcl

# Netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(STAGE_INPUT)
link_design $level
read_sdc constraints/$level.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers
# Placement repair rebuffers with real wires, so ABC's buffers go first.
remove_buffers

# Scan flops
# Synthesis is barred from DFFHQx4, which has no scan twin, so every flop is a
# DFFHQN and becomes the SDFH of the same drive and Vt. odb cannot swap masters
# with more pins, so each flop is made anew under its own name. The SDFH keeps
# QN = !D while SE is low.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "[$inst getName]: $master has no scan replacement"
  }
}
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"
if {[llength $flops] > $scan_chains * $scan_chain_limit} {
  error "[llength $flops] flops exceed $scan_chains chains of $scan_chain_limit"
}

# Tie cells at the macros
# Synthesis leaves one tie cell for each constant, so a single net would hold
# the write masks of every register file, 257 pins across the encapsulator.
# Each macro gets its own tie cell for each constant that it reads.
set tie_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        dict lappend tied [[$driver getInst] getMaster] $iterm
      }
    }
  }
  dict for {tie_master iterms} $tied {
    incr tie_count
    set tie [odb::dbInst_create $block $tie_master "macro_tie_$tie_count"]
    set net [odb::dbNet_create $block "macro_tie_net_$tie_count"]
    foreach output [$tie getITerms] {
      if {[[$output getMTerm] getSigType] eq "SIGNAL"} {
        $output connect $net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
puts "macro tie cells: $tie_count"

# Core from the specification's utilization
# Standard cells after scan and the macros, over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270

# The core is at least as wide as its longest macro row with pin channels.
set row_width 0.0
foreach {row orientation items} $macro_rows {
  set width 0.0
  foreach item $items {
    set item [lindex [split $item :] 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && ([$master getName] eq $item || [string match $item [$inst getName]])} {
        set width [expr {$width + [dict get $pin_channels [$master getName]] + double([$master getWidth]) / $dbu + $site_width}]
        break
      }
    }
  }
  set row_width [expr {max($row_width, $width)}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(max(sqrt($core_area / $core_aspect), $row_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks, M1 to M5
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Macro rows
# Each macro has its pin channel on its pin side, the west side unless it is
# mirrored about the y axis (MY or R180). Rows sit at the core's south and
# north edges, moved inwards by the few nm that put the macro pins on M4
# tracks. Pins stand 0.06 um from a macro's lower edge at a multiple of the
# track pitch, which is its upper edge when the macro is mirrored about the
# x axis (MX or R180).
proc macro_row_y {row height orientation} {
  upvar core_y0 core_y0 core_y1 core_y1
  set pitch 0.048
  set offset 0.012
  set pin_offset [expr {$orientation in {MX R180} ? $height - 0.06 : 0.06}]
  if {$row eq "south"} {
    set pin [expr {ceil(($core_y0 + $pin_offset - $offset) / $pitch) * $pitch + $offset}]
  } else {
    set pin [expr {floor(($core_y1 - $height + $pin_offset - $offset) / $pitch) * $pitch + $offset}]
  }
  return [expr {$pin - $pin_offset}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $macro_names]] {dict get $macro_names $name}]
set placed {}
set channel_boxes {}
set row_depth {south 0.0 north 0.0}
set row_gap {}
foreach {row orientation items} $macro_rows {

  # A "|" splits a row into groups. The first group starts at the west edge,
  # the last ends at the east edge, and the free width is shared equally by
  # the gaps between groups, which are left to logic and pins.
  set groups {{}}
  foreach entry $items {
    if {$entry eq "|"} {
      lappend groups {}
    } else {
      lset groups end [concat [lindex $groups end] [list $entry]]
    }
  }
  set row_macros {}
  set row_orientations {}
  set row_groups {}
  set group_index 0
  foreach group $groups {
    foreach entry $group {
      lassign [split $entry :] item item_orientation
      lappend row_orientations [expr {$item_orientation eq "" ? $orientation : $item_orientation}]
      lappend row_groups $group_index
      set found ""
      foreach inst $macros {
        if {$inst in $placed} continue
        if {[[$inst getMaster] getName] eq $item || [string match $item [$inst getName]]} {
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        error "macro row $row: nothing left for $item"
      }
      lappend placed $found
      lappend row_macros $found
    }
    incr group_index
  }
  set group_widths [lrepeat [llength $groups] 0.0]
  foreach inst $row_macros group $row_groups {
    set master [$inst getMaster]
    lset group_widths $group [expr {[lindex $group_widths $group] + [dict get $pin_channels [$master getName]] \
      + double([$master getWidth]) / $dbu + $site_width}]
  }
  set free [expr {$core_width - [tcl::mathop::+ {*}$group_widths]}]
  set gap [expr {[llength $groups] > 1 ? $free / ([llength $groups] - 1) : 0.0}]

  # With spread_channels set, a row of one group shares its free width among
  # its pin channels instead of leaving it at the east end.
  set widening 0.0
  if {[info exists spread_channels] && $spread_channels && [llength $groups] == 1} {
    set widening [expr {floor($free / [llength $row_macros] / $site_width) * $site_width}]
  }

  set x $core_x0
  set group_start $core_x0
  set current_group 0
  foreach inst $row_macros macro_orientation $row_orientations group $row_groups {
    set master [$inst getMaster]
    set channel [expr {[dict get $pin_channels [$master getName]] + $widening}]
    if {$group != $current_group} {
      set group_start [expr {$group_start + [lindex $group_widths $current_group] + $gap}]
      set next_start [expr {floor($group_start / $site_width) * $site_width}]
      if {$current_group == 0} {
        set high [expr {$macro_orientation in {MY R180} ? $next_start : $next_start + $channel}]
        dict set row_gap $row [list $x $high]
      }
      set x $next_start
      set current_group $group
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [macro_row_y $row $height $macro_orientation]
    if {$macro_orientation in {MY R180}} {
      set x [expr {ceil($x / $site_width) * $site_width}]
      set channel_x0 [expr {$x + $width}]
      set next_x [expr {$x + $width + $channel}]
    } else {
      set x [expr {ceil(($x + $channel) / $site_width) * $site_width}]
      set channel_x0 [expr {$x - $channel}]
      set next_x [expr {$x + $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
    lappend channel_boxes [list [expr {round($channel_x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($channel_x0 + $channel) * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    dict set row_depth $row [expr {max([dict get $row_depth $row], $height)}]
    set x $next_x
  }
  if {$x > $core_x0 + $core_width + 0.001} {
    error [format "macro row %s needs %.2f um of %.2f" $row [expr {$x - $core_x0}] $core_width]
  }
}
if {[llength $placed] != [llength $macros]} {
  error "[expr {[llength $macros] - [llength $placed]}] macros are in no row"
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}

# Rows, taps and well ties
# Rows stop at the macro halo, and the stubs left in a pin channel go, so the
# channels stay free for routing. The channel at the core's west edge has a
# halo on one side only. Taps every 25 um in a checkerboard leave every cell
# within 13 um of a tap.
#
# A row shorter than the M5 strap pitch may lie between two straps and keep
# rails that reach no strap (a 1.9 um row at the foot of a macro on the
# encapsulator), so rows under min_row_width go too.
#
# Where the straps stay out of the pin channels (clear_pin_channels), a row
# that only reaches into a channel goes as well, since no strap would feed
# its rails. Such rows lie at the channel's ends, where a macro is moved a
# few nm onto the M4 tracks.
set min_row_width 6.0
set clear_channels [expr {[info exists clear_pin_channels] && $clear_pin_channels}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($min_row_width * $dbu)} {
    odb::dbRow_destroy $row
    continue
  }
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    set reach [expr {round($macro_halo * $dbu)}]
    if {$clear_channels} {
      set within_y [expr {[$box yMax] > $y0 && [$box yMin] < $y1}]
    } else {
      set within_y [expr {[$box yMin] >= $y0 && [$box yMax] <= $y1}]
    }
    if {[$box xMin] >= $x0 - $reach && [$box xMax] <= $x1 && $within_y} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface
# A range is a share of the logic band on the west and east edges, a share of
# the north or south edge, or the gap in that edge's macro row. Bus bits keep
# their order along the edge. West and east pins are on M4, north and south
# pins on M5.
set band_y0 [expr {$core_y0 + [dict get $row_depth south] + $macro_halo}]
set band_y1 [expr {$core_y1 - [dict get $row_depth north] - $macro_halo}]
set edge_names {west left east right north top south bottom}
foreach {edge range names} $pin_groups {
  lassign $range from to
  if {$range eq "gap"} {
    lassign [dict get $row_gap [dict get {north north south south} $edge]] low high
    set low [expr {$low + $macro_halo}]
    set high [expr {$high - $macro_halo}]
  } elseif {$edge in {west east}} {
    set low [expr {$band_y0 + $from * ($band_y1 - $band_y0)}]
    set high [expr {$band_y0 + $to * ($band_y1 - $band_y0)}]
  } else {
    set low [expr {$from * $die_width}]
    set high [expr {$to * $die_width}]
  }
  set pins {}
  foreach name $names {
    lappend pins {*}[lsort -dictionary [lmap port [get_ports $name] {get_name $port}]]
  }
  set_io_pin_constraint -group -order -pin_names $pins \
    -region [dict get $edge_names $edge]:[format "%.3f-%.3f" $low $high]
}

# The clock pin stands alone at a share of its edge, on a track.
lassign $clock_pin edge share
if {$edge in {north south}} {
  set clock_x [expr {round(($share * $die_width - 0.012) / 0.048) * 0.048 + 0.012}]
  set clock_y [expr {$edge eq "north" ? $die_height : 0.0}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x $clock_y] -pin_size {0.024 0.4} -force_to_die_boundary
} else {
  set clock_x [expr {$edge eq "east" ? $die_width : 0.0}]
  set clock_y [expr {round(($share * $die_height - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk -layer M4 -location [list $clock_x $clock_y] -pin_size {0.4 0.024} -force_to_die_boundary
}

# Pins may stand on neighbouring tracks: the encapsulator's 450 east pins
# have only the 42 um of its logic band.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# Power grid
# M1 and M2 rails under the cells and M5 straps, which are also the supply
# pins. The straps cross the macros, which block only M1 to M4, and drop onto
# their M4 supply bars. The default pitch matches the straps that the top
# drops onto, and the pitches that partitions set divide it.
#
# A partition may set supply_straps to carry more current up to the top. The
# deck limits an M5 strap to 0.48 um and bars even multiples of 24 nm, so
# more metal comes from more straps per pitch, not from wider ones.
if {![info exists supply_straps]} {
  set supply_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $supply_straps width] \
  -spacing [dict get $supply_straps spacing] -pitch [dict get $supply_straps pitch] \
  -offset [dict get $supply_straps offset]
add_pdn_connect -grid core -layers {M1 M2}

# The rails need no more cuts than a 0.12 um strap takes. Across a wider
# strap, pdngen fills the whole crossing (11 columns on 0.408 um), and the
# stacks' M3 pads then cut every M3 track under the strap at each rail.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# With the rows' halo as the grid's halo, the short rows below a register
# file keep rails that reach no strap (PDN-0179), so the macro grid has no
# halo.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

# Straps over the pin channels
# With clear_pin_channels set, the straps stop at the macros' pin channels.
# The wires to the macro pins run along a channel on M3 and M5, and dense
# straps would take half of M5 from them. An M5 obstruction covers each
# channel while the grid is built.
set channel_obstructions {}
if {$clear_channels} {
  set m5 [[$db getTech] findLayer M5]
  foreach channel $channel_boxes {
    lappend channel_obstructions [odb::dbObstruction_create $block $m5 {*}$channel]
  }
}

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db $::env(STAGE_OUTPUT)
