# Netlist of a layout database

source flow/settings.tcl
read_db $::env(NETLIST_DB)

# Leave out the taps, which have no signal pins
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
