# Netlist of a saved step without taps and fillers, as the hand-off netlist is written: NETLIST_STAGE names the step
source flow/cells.tcl
read_db $::env(FLOW_BUILD)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $::env(NETLIST_OUT)
