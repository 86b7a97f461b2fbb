# Top pin placement
source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_RESULTS)/2_2_partitions.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Ports by name pattern, in the order of their names with bits ascending
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# The edge of a port, from the settings
proc edge_of {name} {
  foreach {side patterns} $::top(pin_sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  error "no edge for port $name"
}

# Pins evenly spaced along the edge of the first, between two points on it.
# place_pin moves each onto a track of its layer.
proc place_along {names from to} {
  global die_width die_height
  set side [edge_of [lindex $names 0]]
  set horizontal [expr {$side in {west east}}]
  set layer_name [expr {$horizontal ? $::top(pin_layer_horizontal) : $::top(pin_layer_vertical)}]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set count [llength $names]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    if {[edge_of $name] ne $side} {
      error "$name is not on the $side edge"
    }
    set along [expr {$from + $index * $step}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set size [expr {$horizontal ? [list 0.4 $width] : [list $width 0.4]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    # place_pin snaps a pin to a track and the die edge, a fraction of a
    # micron. A pin further along the edge than that has been pushed aside by
    # another pin at the same place, as when the step above comes out as 0
    # in integer division and all 84 register port pins ask for one point.
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set placed [ord::dbu_to_microns [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
    if {abs($placed - $along) > 0.5} {
      error [format "pin %s stands at %.3f um along the %s edge, not at %.3f um" $name $placed $side $along]
    }
    incr index
  }
}

# Legs on the west edge
# Leg 0 takes the north quarter and leg 3 the south quarter, each in the
# order valid, ready, descriptor bits.
set quarter [expr {$die_height / 4}]
for {set leg 0} {$leg < 4} {incr leg} {
  set top_edge [expr {$die_height - $leg * $quarter - 2}]
  set bottom_edge [expr {$top_edge - $quarter + 4}]
  place_along [ports [list leg${leg}_valid leg${leg}_ready leg${leg}_desc*]] $top_edge $bottom_edge
}

# Egress on the east edge
# The order runs north like the encapsulator's output pins, so that no bit
# crosses the egress strip. The reverse order overflows the strip at global
# routing.
place_along [ports {egr_valid egr_ready egr_desc* egr_hdr*}] 3 [expr {$die_height - 3}]

# Register port on the north edge, above the merge strip and the register hub
lassign $::top(register_pins_um) from to
place_along [ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*}] $from $to

# Clock at the middle of the south edge, reset beside it
place_along clk [expr {$die_width / 2}] [expr {$die_width / 2}]
place_along rst_n [expr {$die_width / 2 - 6}] [expr {$die_width / 2 - 6}]

# Scan at the foot of the vertical channel
# The slices' scan pins face the horizontal channel, and the top's own
# chains start and end in its strips.
lassign $::top(scan_pins_um) from to
place_along [ports {scan_en scan_in* scan_out*}] $from $to

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a pin: $unplaced"
}

write_db $::env(TOP_RESULTS)/2_3_pins.odb
