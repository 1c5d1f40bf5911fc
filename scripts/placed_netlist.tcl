# Netlist of a placed database

read_db $::env(CHECK_LAYOUT)

# Write every instance with its connections
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_LAYOUT)"
