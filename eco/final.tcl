# Fillers and the final database of the revision, written before any extraction
set previous antenna
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Plain fillers only, as in the base: decap cells placed after routing can break spacing to the wires.
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

save_stage final
