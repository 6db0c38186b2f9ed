# Synthesis of cfpd by gatesyn; make passes the inputs in the environment
source flow/cells.tcl
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
set_thread_count $::env(THREADS)
foreach lib [list $::env(LIB_SLOW) $::env(SRAM_LIB)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $dont_use_cells

# Registers keep their names and polarity for the equivalence checks, and every cell is named by its unit
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design and constraints
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$::env(TOP).v
