# Timing set-up of the top's ECO sessions (hold_recovery.tcl, eco.tcl,
# fix.tcl, hold.tcl) on a routed database: extracted wires, then the SDC
# with the tree built, scan_en held low as for the repairs at global route,
# the partitions' boundary margins, and the hold margin of their repairs.
# The clock tree's buffers and pads keep the dont_touch of the tree stage.
read_db $::env(STAGE_INPUT)
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
set eco_routing_layers [list -signal M2-$::top(signal_top_layer) -clock M6-$::top(signal_top_layer)]
set_routing_layers {*}$eco_routing_layers
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/cell_use.tcl
set block [ord::get_db_block]
set eco_platform $::env(PLATFORM_DIR)

source $::env(TOP_FLOW)/strips.tcl
close_strips

# Without estimates the repairs would time the nets they change on wire
# load models (EST-0027); this also gives the global router the block's
# routes, on which its increments build. Extracted parasitics read after
# it time every net with a wire.
estimate_parasitics -global_routing
# The wires are extracted in a session of its own (extract_spef.tcl), since
# these sessions write databases that keep the wires as they are.
set eco_timing_spef $reports/[file rootname [file tail $::env(STAGE_OUTPUT)]]_timing.spef
file delete $eco_timing_spef
set ::env(EXTRACT_DB) $::env(STAGE_INPUT)
set ::env(EXTRACT_RULES) $eco_platform/rcx_patterns.rules
set ::env(EXTRACT_SPEF) $eco_timing_spef
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/common/extract_spef.tcl \
  > $reports/[file rootname [file tail $::env(STAGE_OUTPUT)]]_extract.log 2>@1
if {![file exists $eco_timing_spef]} {
  error "extraction of $::env(STAGE_INPUT) wrote no SPEF"
}
set eco_input_spef $eco_timing_spef
proc read_eco_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_eco_spef $eco_timing_spef

# The SDC goes in once the wires are extracted: its port budgets refer to
# the register nearest the mean clock arrival. Read before the extraction,
# it takes one that the routed tree clocks 16.8 ps later at FF than the one
# that sign-off takes, and the leg inputs' hold at FF reads +4.8 ps where
# sign-off's timing gives -12.0 ps (the ECO database of ula_top_final_6).
# The SPEF is read again after it, for its set_load.
read_sdc $::env(TOP_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(TOP_FLOW)/boundary_margins.tcl
read_eco_spef $eco_timing_spef

# Hold margin
# eco_steps.tcl repairs hold to 2 ps. The clock's hold uncertainty is raised
# by 3 ps for these sessions, for the reroute against the estimates; the
# partitions' clock pins keep their own.
set_clock_uncertainty -hold [expr {8 + 3}] [get_clocks clk]

# Repairs on guides read back from the database
# The resizer rebuilds each net's global route from the guides read back
# from the database. On some nets it finds no route to one of the pins and
# stops (RSZ-0074), and connecting the net's driver again does not change
# that. Such a net is held with dont_touch while the repair runs again, for
# at most ten nets, and released after it, so the repair leaves only those
# nets as they are.
proc with_route_retry {command} {
  set held {}
  while {[llength $held] < 10} {
    set ::route_retry_log ""
    if {![catch {uplevel 1 [list tee -variable ::route_retry_log $command]} message]} {
      foreach name $held {
        unset_dont_touch [get_nets $name]
      }
      if {[llength $held]} {
        puts "repair left out [llength $held] nets without a route tree: $held"
      }
      return
    }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $::route_retry_log -> name] || $name in $held} {
      error $message
    }
    set_dont_touch [get_nets $name]
    lappend held $name
    puts "repair stopped on net $name (RSZ-0074), held for the repair"
  }
  error "repair stopped with RSZ-0074 on ten nets: $held"
}
