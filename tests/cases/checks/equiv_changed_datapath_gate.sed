# A netlist whose ingest NAND gate taking beat_count[0] onto address bit 4 of u_ens0 to u_ens3 is a NOR gate
s/sky130_fd_sc_hd__nand3_\([0-9]*\) \\u_ingest\._0396_ /sky130_fd_sc_hd__nor3_\1 \\u_ingest._0396_ /
