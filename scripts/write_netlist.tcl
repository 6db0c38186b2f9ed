# Netlist of a saved layout step
read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST_OUT)
