# laypnr, after the constraints of each layout step

# Steps and reports time by the Liberty tables and the constraints' derates alone, as sign-off does. The tool's forecast
# of another sign-off (late data at 1.15 where clock gates stand, doubled coupling) read setup up to 2.9 ns worse than
# sign-off on the same layout, and early coupling drove hold repair.
set_signoff_aim -off

# Repair also buffers the nets of ports under case analysis, such as scan_en.
lappend repair_design_options -case_ports
