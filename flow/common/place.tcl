# Placement repair and legalization

source flow/common/open.tcl
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-M5
estimate_parasitics -placement

# Global placement stops at 10% overflow and can leave cells over the
# bottom of a fakeram next to its read-data pins, 40 um from the nearest
# row (the slice). Legalization may move a cell 30 um across and 60 um up
# or down.
set legalize_reach {30 60}

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Slew, capacitance and fanout
repair_design

# Padding for the buffers that drive macro pins, where the level sets it
# A macro's pins lie along its pin channel, where no row reaches, so the
# legalizer stacks their buffers at the nearest row ends, the channel's
# mouth, and the router can jam there.
if {[info exists macro_driver_padding]} {
  set macro_drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend macro_drivers [$inst getName]
          break
        }
      }
    }
  }
  puts "[llength $macro_drivers] macro pin drivers padded by $macro_driver_padding sites"
  set_placement_padding -instances [get_cells $macro_drivers] \
    -left $macro_driver_padding -right $macro_driver_padding
}

# Setup, in two rounds with legalization between them
# SLVT is opened to repair_timing alone, which swaps it in on failing paths.
# The margin covers what legalization loses. On the slice a single round
# stops at -91 ps on the timer expiry path, and a second round after
# legalization reaches +4 ps.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 30 -repair_tns 100
detailed_placement -max_displacement $legalize_reach
repair_timing -setup -setup_margin 30 -repair_tns 100
set_dont_use $slvt_cells

# Legalization
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/common/report.tcl
write_db $::env(STAGE_OUTPUT)
