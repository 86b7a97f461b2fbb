# Bump sites of the top's supplies, as sign-off's power sources
#
# Each rail has bumps on a square lattice of the bump pitch, centred on the
# die, and the two lattices are offset by half a pitch in both directions. A
# bump feeds every M9 strap of its net under its pad, at three points along
# the strap, so that the pad's width counts in the drop.
source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_RESULTS)/2_4_pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch $::top(bump_pitch_um)
set half_pad [expr {$::top(bump_pad_um) / 2}]

# M9 strap centre lines of one net
proc straps {net_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::top(supply_top_layer)} {
        continue
      }
      lappend found [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $found]
}

# Sites along one axis at half the bump pitch, centred on the die. Even
# sites belong to VDD and odd ones to VSS.
proc sites {length parity} {
  global pitch half_pad
  set step [expr {$pitch / 2}]
  set count [expr {int(($length - 2 * $half_pad) / $step) + 1}]
  set start [expr {($length - ($count - 1) * $step) / 2}]
  set found {}
  for {set i $parity} {$i < $count} {incr i 2} {
    lappend found [expr {$start + $i * $step}]
  }
  return $found
}

set lines {}
foreach {net parity} {VDD 0 VSS 1} {
  set strap_x [straps $net]
  set points {}
  set bumps 0
  foreach x [sites $die_width $parity] {
    foreach y [sites $die_height $parity] {
      incr bumps
      foreach strap $strap_x {
        if {abs($strap - $x) > $half_pad} {
          continue
        }
        foreach dy [list [expr {-0.75 * $half_pad}] 0 [expr {0.75 * $half_pad}]] {
          lappend points [format {["%s", %.3f, %.3f]} $::top(supply_top_layer) $strap [expr {$y + $dy}]]
        }
      }
    }
  }
  puts "$net: $bumps bumps, [llength $points] source points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(TOP_BUMPS) w]
puts $file "# Bump sites of the top's supplies, written by flow/ula_top/bumps.tcl from the grid"
puts $file "# A bump pitch of $pitch um on each rail, pads of $::top(bump_pad_um) um"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
