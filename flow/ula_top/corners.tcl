# Liberty by corner: the kit's cells and the partitions' views
#
# Standard cells are read first so that they set the ps and fF units of the
# SDC. CORNERS lists ss, tt and ff; with one corner the session has no named
# corners, as sign-off times it.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner_files {ss SS tt TT ff FF}
set view_roles {ss slow tt typical ff fast}
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_files $corner]
  set role [dict get $view_roles $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_args $liberty_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty {*}$corner_args $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $::env(SLICE_VIEWS)/ula_slice_$role.lib
  read_liberty {*}$corner_args $::env(ENCAP_VIEWS)/ula_encap_$role.lib
}
