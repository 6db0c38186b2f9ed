# Libraries, design and constraints of a layout step; the step sets previous to the step it starts from
source flow/cells.tcl
source flow/settings.tcl
source flow/lib.tcl
set build $::env(FLOW_BUILD)

define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB)

if {$previous eq ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $build/$previous.odb
}

set_mode func
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
# A tie cell beside some cells breaks a poly spacing rule, so it keeps a free site on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
# and2_0's nitride poly cut has a finger 0.16 um in from its left edge, which comes closer than 0.27 um (npc.2) to
# the cut of an abutting o21ai_0 or clkbuf_1, so it keeps a free site on each side too.
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
set repair_design_options {}
run_hook constraints
