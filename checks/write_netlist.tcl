# Verilog netlist of a database, for the checks that simulate or count cells
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "write_netlist: FAIL missing database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
  exit 1
}
read_db $::env(CHECK_ODB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: $::env(CHECK_ODB) to $::env(CHECK_NETLIST)"
