# laypnr, after the constraints of each layout step

# Steps and reports aim at sign-off's timing.
set_signoff_aim

# Repair also buffers the nets of ports under case analysis, such as scan_en.
lappend repair_design_options -case_ports
