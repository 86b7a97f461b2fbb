# H-tree from the clock pin to one tap per partition
#
# The root buffer stands at the south end of the vertical channel, and the
# trunk runs north to the crossing of the channels. There two centre buffers
# drive, one the arms along the horizontal channel to the west and east tap
# buffers, the other the branch east to the encapsulator's tap buffer. Each
# centre buffer drives about 145 um of wire, so the two see alike loads. A
# west or east tap buffer drives the clock pins of the two slices on either
# side of the channel, and the encapsulator's tap buffer stands in the merge
# strip beside its clock pin. The top's register tree hangs on the trunk
# at the crossing too.
#
# It reads block, clock_port and partition_pins (the partitions' clock pins,
# already off the clock net), and sets htree_buffers and htree_nets.

set dbu [$block getDbUnitsPerMicron]
set htree_buffers {}
set htree_nets {}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc htree_net {name} {
  global htree_nets
  set net [clock_net $name]
  lappend htree_nets $net
  return $net
}

# A buffer at a point in um, driven from a net
proc clock_buffer {name master_name input x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc htree_buffer {name master_name input x y} {
  global htree_buffers
  set buffer [clock_buffer $name $master_name $input $x $y]
  lappend htree_buffers $buffer
  return $buffer
}

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc inst_box {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# Channels from the partitions' places
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
lassign [inst_box u_slice0] - - west_column_east south_row_north
lassign [inst_box u_slice1] east_column_west - east_column_east -
lassign [inst_box u_slice2] - north_row_south - -
set channel_x [expr {($west_column_east + $east_column_west) / 2}]
set channel_y [expr {($south_row_north + $north_row_south) / 2}]

set pins_by_inst {}
foreach iterm $partition_pins {
  dict set pins_by_inst [[$iterm getInst] getName] $iterm
}
set encap_pin ""
foreach iterm $partition_pins {
  if {[[[$iterm getInst] getMaster] getName] eq $::top(encap_master)} {
    set encap_pin $iterm
  }
}
lassign [inst_box [[$encap_pin getInst] getName]] encap_west - - -
set merge_x [expr {($east_column_east + $encap_west) / 2}]

# Cells
# SLVT, as the partitions' own trees, so that the tree's delay follows the
# partitions' across the corners.
set htree_cells {
  root    BUFx16f_ASAP7_75t_SL
  centre  BUFx12f_ASAP7_75t_SL
  tap     BUFx8_ASAP7_75t_SL
}

# Root and trunk
set port_net [$clock_port getNet]
set root [htree_buffer clock_htree_root [dict get $htree_cells root] $port_net \
  $channel_x [expr {$core_bottom + 0.3}]]
set trunk [htree_net clock_htree_trunk]
[$root findITerm Y] connect $trunk
lappend htree_nets $port_net

# Centre buffers at the crossing
set arms_buffer [htree_buffer clock_htree_arms [dict get $htree_cells centre] $trunk $channel_x $channel_y]
set arms [htree_net clock_htree_arms_net]
[$arms_buffer findITerm Y] connect $arms
set branch_buffer [htree_buffer clock_htree_branch [dict get $htree_cells centre] $trunk $channel_x $channel_y]
set branch [htree_net clock_htree_branch_net]
[$branch_buffer findITerm Y] connect $branch

# Tap buffers
# West and east, each on the horizontal channel between its column's two
# slices, under their clock pins.
foreach {side south north} {west u_slice0 u_slice2 east u_slice1 u_slice3} {
  lassign [pin_centre [dict get $pins_by_inst $south]] pin_x -
  set tap [htree_buffer clock_tap_$side [dict get $htree_cells tap] $arms $pin_x $channel_y]
  set net [htree_net clock_tap_${side}_net]
  [$tap findITerm Y] connect $net
  foreach name [list $south $north] {
    [dict get $pins_by_inst $name] connect $net
  }
}
lassign [pin_centre $encap_pin] - pin_y
set tap [htree_buffer clock_tap_encap [dict get $htree_cells tap] $branch $merge_x $pin_y]
set net [htree_net clock_tap_encap_net]
[$tap findITerm Y] connect $net
$encap_pin connect $net

# Register tree on the trunk
# The register tree's root leaves the clock port's net for a buffer on the
# trunk at the crossing, where pads can go in ahead of it.
set register_root [htree_buffer clock_register_root [dict get $htree_cells tap] $trunk $channel_x $channel_y]
set register_net [htree_net clock_register_root_net]
[$register_root findITerm Y] connect $register_net
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq $root} continue
  $iterm disconnect
  $iterm connect $register_net
}

# Repeaters of the pin's wire
# The register tree is built from the clock pin on the south edge, so the
# builder puts repeaters on the long wire from the pin to the tree's first
# buffer. From the crossing they are a detour (one 65 um south of the
# crossing costs some 55 ps on a trial of the first full pass). A buffer
# on the register root's net that drives one load goes, and its load moves
# onto that net.
set repeaters 0
while 1 {
  set repeater ""
  foreach iterm [$register_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $register_root || [$iterm isOutputSignal]} continue
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap load [[$output getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
    if {[llength $loads] == 1 && [[$output getNet] getBTerms] eq ""} {
      set repeater $inst
      break
    }
  }
  if {$repeater eq ""} break
  set output_net [[$repeater findITerm Y] getNet]
  set load [lindex [lmap load [$output_net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}] 0]
  $load disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output_net
  $load connect $register_net
  incr repeaters
}
puts "repeaters taken off the register root's net: $repeaters"

puts [format "H-tree: root at %.1f %.1f um, crossing at %.1f %.1f um, encapsulator tap at %.1f %.1f um" \
  $channel_x $core_bottom $channel_x $channel_y $merge_x $pin_y]
