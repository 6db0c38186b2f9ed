# cfpd revision with the coherence port on the north edge, scan shift mode
source constraints/cfpd_shift.sdc
source eco/settings.tcl

# Narrowed budgets of the sample and coherence ports
set sample_inputs [get_ports {smp_valid smp_data* smp_frame_start smp_tile_start}]
set coherence_outputs [get_ports {coh_valid coh_value* coh_pixel*}]
set_input_delay {*}$clk_ports -max [expr {$sample_input_budget + $clk_mean}] $sample_inputs
set_output_delay {*}$clk_ports -max [expr {$coherence_output_budget - $clk_mean}] $coherence_outputs
