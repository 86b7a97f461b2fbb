# Encapsulator constraints, in ps and fF

# Mode
# Sign-off names the mode. The flow times func with scan_en left free, so that
# hold repair also covers the scan shift paths. Sign-off holds scan_en low in
# func and times it as data in shift.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set clock_period [dict get {func 1111 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en falls for each capture cycle, so only func may hold it
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # scan_en changes only between shift cycles 10 ns apart, so the flow gives
  # its paths nine functional cycles and keeps their hold check at the edge
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Port drivers and loads
# Timing views for the top are written without drivers, because
# write_timing_model would count the clock driver into every arc.
set_load 5 [all_outputs]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Partition port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
