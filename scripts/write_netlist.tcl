# Netlist of a placed or routed level

# Read the kit, the partition's abstract and the layout
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [split [string trim $::env(NETLIST_LEFS)]] { read_lef $lef }
read_def $::env(NETLIST_DEF)

# Write the netlist
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"
