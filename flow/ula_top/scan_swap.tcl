# Scan flops for the top's own registers
#
# Synthesis maps the registers to DFFHQNx*, and the kit's scan twin of each
# is SDFHx* with the same D, CLK and QN pins plus SE and SI. odb can't swap
# masters whose pins differ, so each flop is rebuilt under its own name. SE
# goes to scan_en and SI stays open until the chains are stitched after global
# placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "Scan flops: $swapped"
