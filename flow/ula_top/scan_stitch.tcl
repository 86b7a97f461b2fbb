# Scan chains through the top's own flops
#
# After global placement the scan flops are ordered along a serpentine, in
# bands 10 um wide from west to east, walked north and south in turn, and cut
# into equal chains. The top's cells stand in vertical strips, so a band holds
# one strip or channel. Chain k starts at scan_in[k] and ends at scan_out[k],
# in place of the tie cell that the RTL left on that port. The kit's scan flop
# has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set band_width [ord::microns_to_dbu 10.0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$x / $band_width}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend flops [list $band $along $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains $::top(scan_chains)
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::top(scan_max_length)} {
  error "$count scan flops need chains of $length, over $::top(scan_max_length)"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$::top(scan_first_bit) + $chain}]
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [port_net "scan_in\[$bit\]"]
  foreach member $members {
    set flop [lindex $member 2]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  # Chain end
  # The RTL ties the port low through a buffer. The tie and the buffer go,
  # and the port moves to the last flop's output.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set net [$port getNet]
  set dropped {}
  while {$net ne "NULL"} {
    lappend dropped $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      odb::dbInst_destroy $driver
      break
    } elseif {[string match BUF* $driver_master]} {
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    } else {
      error "scan_out\[$bit\] is driven by [$driver getName] ($driver_master), not a tie"
    }
  }
  $port connect $previous
  foreach net $dropped {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "Scan chain $chain: [llength $members] flops, scan_in\[$bit\] to scan_out\[$bit\]"
}
