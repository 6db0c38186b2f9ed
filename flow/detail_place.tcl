# Repair and detailed placement of cfpd
set previous global
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port that switches gets a buffer of its own at the pin.
buffer_ports -inputs -outputs

# Limits first, with the scan controls free so that their buffer trees are sized too
free_scan_controls
repair_design {*}$repair_design_options -slew_margin 20 -cap_margin 20
hold_scan_controls
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage placed
save_stage placed
