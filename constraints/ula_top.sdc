# Rajang-ULA top constraints, in ps and fF

# Mode
# Sign-off names the mode, as does the final stage's check of scan_en. func
# holds scan_en low and shift times it as data. Without a mode scan_en is left
# free, so that repair_design buffers its net, and each stage of the flow then
# holds it low for timing repair.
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
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew into the partitions
# The partitions' views give their input pins no slew limit, so without a
# limit here the nets that reach only partitions went unrepaired: up to
# 595 ps at SS on the configuration bus of ula_top_final_3, while each
# partition is timed with its inputs driven by a BUFx4. The kit's cell limit
# of 320 ps is set on the whole design.
set_max_transition 320 [current_design]

# On-chip variation
# Both partitions come with slow, typical and fast views, so no instance at
# this level needs the larger derate of a typical-only view.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Fixed header fields
# The encapsulator drives the fixed fields of the outer header (the
# interface's header table) from constants, not flops, so its view has no arc
# on those 156 pins and the egress registers behind them would be
# unconstrained. Case analysis gives each pin its value, as msb, lsb and value
# of each field of out_hdr.
set fixed_fields {
  351 344 0x45   337 336 0x0   319 304 0x0000 303 288 0x4000
  279 272 17     175 160 2152  143 128 0x0000 127 120 0x34
  119 112 0xFF   63 48 0x0000  47 40 0x00     39 32 0x85
  31 24 0x01     23 16 0x10    15 14 0x0      7 0 0x00
}
foreach {msb lsb value} $fixed_fields {
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    set_case_analysis [expr {($value >> ($bit - $lsb)) & 1}] [get_pins "u_encap/out_hdr\[$bit\]"]
  }
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# F1-U legs
set leg_inputs [get_ports {leg*_valid leg*_desc[*]}]
set leg_outputs [get_ports {leg*_ready}]
set_input_delay {*}$outside -max 500 $leg_inputs
set_input_delay {*}$outside -min 0 $leg_inputs
set_output_delay {*}$outside -max 500 $leg_outputs
set_output_delay {*}$outside -min 0 $leg_outputs

# Egress
set egress_inputs [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_desc[*] egr_hdr[*]}]
set_input_delay {*}$outside -max 610 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 610 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$outside -max 555 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 555 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Reset and scan
# rst_n reaches all 3,150 registers of the top through a buffer tree from the
# south edge, which took about 700 ps at global routing, so it gets 300 ps
# outside. The scan ports carry data only in shift, where they take 45% of
# the period. In func they get 100 ps, which leaves the wire from the south
# edge and the partitions' pin budgets the rest of the cycle.
set reset_delay [dict get {func 300 shift 4500} $mode]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set scan_delay [dict get {func 100 shift 4500} $mode]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
