# A netlist whose first two-input NAND gate is a NOR gate
0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /
