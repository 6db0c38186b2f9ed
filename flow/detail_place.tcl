# Repair and detailed placement of cfpd
set previous global
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Limits first; the hook lets scan_en, which case analysis holds, get its buffer tree too.
repair_design {*}$repair_design_options
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage placed
save_stage placed
