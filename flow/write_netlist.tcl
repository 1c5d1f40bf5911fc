# Netlist of a placed stage

set block_name $::env(NETLIST_BLOCK)
source flow/$block_name/setup.tcl
rve_read_libraries slow
read_db $::env(NETLIST_LAYOUT)
set block [ord::get_db_block]

# Take off the ports that the reference leaves out, keeping their nets as inner wires
set dropped 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
            break
        }
    }
}
puts "netlist: dropped $dropped ports matching $::env(NETLIST_DROP_PORTS)"

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
