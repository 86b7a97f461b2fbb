# Placement repair and legalization

source flow/common/open.tcl
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-M5
estimate_parasitics -placement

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
detailed_placement
repair_timing -setup -setup_margin 30 -repair_tns 100
set_dont_use $slvt_cells

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/common/report.tcl
write_db $::env(STAGE_OUTPUT)
