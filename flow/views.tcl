# Hand-off views of cfpd that do not depend on a corner: netlist, LEF abstract and the constraints as resolved
source flow/cells.tcl
source flow/lib.tcl
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb

write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__fill_*] $handoff/cfpd.v
write_abstract_lef -bloat_occupied_layers $handoff/cfpd.lef

# Constraints as resolved on the final layout at the slow corner, so that port delays refer to a register clock pin near
# the mean arrival
read_spef -name slow $handoff/cfpd_slow.spef
set ::clock_tree_built 1
set_mode func
define_scene func_slow -mode func -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)] -spef slow
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc -mode func $handoff/cfpd_func.sdc

read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)] -spef slow
set_mode shift
set_propagated_clock [all_clocks]
write_sdc -mode shift $handoff/cfpd_shift.sdc
