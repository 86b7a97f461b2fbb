# Global placement and scan stitching by location

source flow/common/open.tcl
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-M5

# Keep-outs at the macros' pin-channel mouths
# Where a channel meets the logic band, every net of its macro turns into the
# band. A partial blockage in front of each mouth thins the cells out there
# during global placement. It is removed again before the database is
# written, so that legalization and repair in later stages never read it.
set mouth_blockages {}
if {[info exists channel_mouth]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_middle [expr {[[[ord::get_db_block] getCoreArea] yCenter]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round([dict get $channel_mouth west] * $dbu)}]
    set x1 [expr {[$box xMin] + round([dict get $channel_mouth east] * $dbu)}]
    set depth [expr {round([dict get $channel_mouth depth] * $dbu)}]
    if {[$box yMin] > $core_middle} {
      set y0 [expr {[$box yMin] - $depth}]
      set y1 [$box yMin]
    } else {
      set y0 [$box yMax]
      set y1 [expr {[$box yMax] + $depth}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setMaxDensity [dict get $channel_mouth density]
    lappend mouth_blockages $blockage
  }
}

# Timing-driven global placement
# Pins are already fixed by the floorplan.
global_placement -density $place_density -timing_driven -routability_driven -skip_io \
  -pad_left 1 -pad_right 1
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan chains by location
# Flops are walked in a serpentine through bands 5.4 um high, west to east in
# even bands and back in odd ones, and the walk is cut into equal chains. The
# first flop of chain k takes scan_in[k], each later flop the QN of the one
# before, and scan_out[k] moves from its tie net to the last QN. Chains invert
# at every flop because SDFH has only QN.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set walk {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend walk [list $row $key $inst]
}
set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
set flop_count [llength $walk]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
  error "$flop_count flops need chains of $chain_length, over $scan_chain_limit"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lmap entry [lrange $walk [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {lindex $entry 2}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}

write_db $::env(STAGE_OUTPUT)
