# Channel widths between the partitions of the final top
source checks/databases.tcl

set max_channel_um 10.0
set partitions_expected {ula_slice 4 ula_encap 1}

set block [level_block channels ula_top]
if {$block eq ""} {
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failures {}

set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach {master count} $partitions_expected {
  set found [llength [lsearch -all [lmap inst $partitions {[$inst getMaster] getName}] $master]]
  if {$found != $count} {
    lappend failures "$found instances of $master, not $count"
  }
}

# A channel is the gap between two facing partitions with no third one in it.
# Each pair is taken once, with b east or north of a.
set widest 0.0
set channels 0
foreach a $partitions {
  foreach b $partitions {
    if {$a eq $b} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$q xMin] >= [$p xMax] && [$q yMin] < [$p yMax] && [$q yMax] > [$p yMin]} {
      set gap_box [list [$p xMax] [expr {max([$p yMin], [$q yMin])}] [$q xMin] [expr {min([$p yMax], [$q yMax])}]]
      set gap [expr {double([$q xMin] - [$p xMax]) / $dbu}]
      set direction east
    } elseif {[$q yMin] >= [$p yMax] && [$q xMin] < [$p xMax] && [$q xMax] > [$p xMin]} {
      set gap_box [list [expr {max([$p xMin], [$q xMin])}] [$p yMax] [expr {min([$p xMax], [$q xMax])}] [$q yMin]]
      set gap [expr {double([$q yMin] - [$p yMax]) / $dbu}]
      set direction north
    } else {
      continue
    }
    lassign $gap_box x0 y0 x1 y1
    set between 0
    foreach c $partitions {
      set r [$c getBBox]
      if {$c ne $a && $c ne $b && [$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    puts [format "channels: %s to %s of %s, %.3f um" [$b getName] $direction [$a getName] $gap]
    if {$gap > $max_channel_um + 0.0005} {
      lappend failures [format "%.3f um between %s and %s" $gap [$a getName] [$b getName]]
    }
  }
}
if {$channels == 0} {
  lappend failures "no two partitions face each other"
}

puts "figure channels_count $channels"
puts [format "figure channel_max_um %.3f" $widest]
if {[llength $failures]} {
  puts "channels: FAIL [join $failures {; }] (at most $max_channel_um um)"
  exit 1
}
puts [format "channels: PASS %d channels, the widest %.3f um, at most %g um" $channels $widest $max_channel_um]
