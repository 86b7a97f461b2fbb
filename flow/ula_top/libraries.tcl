# Liberty of the cells and the partition views, at SS
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach liberty $::env(TOP_LIBS) {
  read_liberty $liberty
}
