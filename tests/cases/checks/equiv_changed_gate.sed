# A netlist whose first two-input NAND gate of the register ring is a NOR gate
0,/sky130_fd_sc_hd__nand2_\([0-9]*\) \\u_ring\./s//sky130_fd_sc_hd__nor2_\1 \\u_ring./
