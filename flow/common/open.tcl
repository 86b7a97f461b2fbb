# Level, kit paths and Liberty views for one stage

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# Liberty by corner
# Standard cells are read ahead of the SRAMs so that they set the ps and fF
# units of the SDC. The SRAMs have only their typical view at every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner_files {ss SS tt TT ff FF}
set liberty_dir $platform/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_files $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_args $liberty_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty {*}$corner_args $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty {*}$corner_args $liberty_dir/$macro.lib
  }
}

# Database of the stage before
if {[info exists ::env(STAGE_INPUT)] && [file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
}
