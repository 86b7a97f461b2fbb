# Placement repair and legalization

source flow/common/open.tcl
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-M5
estimate_parasitics -placement

# Global placement stops at 10% overflow, and on the slice it left cells over
# the bottom of a fakeram next to its read-data pins, 40 um from the nearest
# row. Legalization may move a cell 30 um across and 60 um up or down.
set legalize_reach {30 60}

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Slew, capacitance and fanout
repair_design

# Setup, in two rounds with legalization between them
# SLVT is opened to repair_timing alone, which swaps it in on failing paths.
# The margin covers what legalization loses. On the slice a single round
# stopped at -91 ps on the timer expiry path, and a second round after
# legalization ended at +4 ps.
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
