# cfpd revision with the coherence port on the north edge, scan shift mode
source constraints/cfpd_shift.sdc
source eco/settings.tcl

# Narrowed budgets of the sample and coherence ports
set sample_inputs [get_ports {smp_valid smp_data* smp_frame_start smp_tile_start}]
set coherence_outputs [get_ports {coh_valid coh_value* coh_pixel*}]
set_input_delay {*}$clk_ports -max $sample_input_budget $sample_inputs
set_output_delay {*}$clk_ports -max $coherence_output_budget $coherence_outputs
