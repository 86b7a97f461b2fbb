# Top fill, final checks, the final database, DEF, netlist and extracted timing
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)
set final [file rootname $::env(STAGE_OUTPUT)]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
set failures {}

# Net names that are also instance names
# A Verilog netlist can't hold a wire and an instance of one name, so such a
# net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Fill
# Every free site of every row gets a filler, so that the wells and rails run
# through. Decaps are left out, since cells placed after routing can break
# spacing to the wires next to them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# Supplies of the clock tree's buffers
# global_connect skips dont_touch cells and would leave the supply pins of
# the H-tree's buffers and pads on no net (sign-off's grid and ir checks on
# ula_top_final_1). Nothing is repaired after this stage, so dont_touch goes.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# Placement, antennas and routes
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.txt]
if {$antenna_nets} {
  lappend failures "check_antennas: $antenna_nets nets"
}
if {![design_is_routed]} {
  lappend failures "the database has no detailed routes"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] final check failures"
}

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# Extracted timing at each corner
# The kit has one set of extraction rules, so one SPEF serves every corner,
# and it is read for each corner on its own.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
  read_spef -corner $corner $final.spef
}
# Timed in func, with scan_en held low as sign-off's func mode holds it
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_case_analysis 0 [get_ports scan_en]
proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set out [open $final.txt w]
foreach corner $corners {
  puts $out [format "%-4s setup %.1f ps, hold %.1f ps, top registers' insertion %.1f ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min] [mean_clock_arrival clk $corner]]
}
close $out
report_tns -digits 1 >> $final.txt
report_clock_skew -setup -digits 1 >> $final.txt
report_clock_skew -hold -digits 1 >> $final.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $final.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final.txt
puts [read [open $final.txt]]

# scan_en in shift
# No stage repairs scan_en's paths, since each holds it low. A session of its
# own times them in shift, as sign-off does, and a miss keeps the database
# under another name, so that the stage fails.
set shift_command [list env SIGNOFF_MODE=shift STAGE_INPUT=$::env(STAGE_OUTPUT) STAGE_SPEF=$final.spef \
  STAGE_OUTPUT=${final}_shift.txt openroad -no_init -no_splash -exit -threads [ord::thread_count] \
  $::env(TOP_FLOW)/shift_timing.tcl]
if {[catch {exec {*}$shift_command > $reports/6_final_shift.log 2>@1}]} {
  file rename -force $::env(STAGE_OUTPUT) ${final}_scan_en.odb
  error "scan_en misses in shift, see ${final}_shift.txt and $reports/6_final_shift.log"
}
puts [read [open ${final}_shift.txt]]
