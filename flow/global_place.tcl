# Global placement of cfpd, with the scan chains stitched between a first and a second pass
set previous scan
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/coherence_region.tcl
source flow/sram_interface.tcl

set density 0.62
global_placement -timing_driven -density $density
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density

estimate_parasitics -placement
report_stage global
save_stage global
