# Synthesis of the release 1.1 patch logic by gatesyn, with the cells and rules of the 1.0 netlist
source flow/cells.tcl
set out $::env(SYNTH_OUT)

read_liberty $::env(LIB_SLOW)
read_lef $::env(TECH_LEF)
set_dont_use $dont_use_cells
set_design_rules -same_polarity
set_layout_estimate -no_port_buffers

read_rtl -top cfpd_lags_patch eco/lags/cfpd_lags_patch.sv
synthesize -period 12.195
report_cell_usage > $out/cells.txt
write_netlist $out/cfpd_lags_patch.v
