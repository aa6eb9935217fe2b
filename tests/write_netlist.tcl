# Netlist of a placed database, for the scan shift bench
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
