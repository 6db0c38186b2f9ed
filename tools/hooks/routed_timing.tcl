# laypnr, on the routed design: timing repair with extraction and routing in each round, then a trace of the wires

repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin 0.05 -hold_margin 0.03 \
    -design_args {-slew_margin 20 -cap_margin 20}
check_wiring
