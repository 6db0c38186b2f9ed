# A stitched netlist whose chain 3 starts at scan_in[2]
s/(scan_in\[3\])/(scan_in[2])/g
