# Netlist of a database for the four-state run
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
