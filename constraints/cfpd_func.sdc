# cfpd, functional mode
source /opt/signoff/sdc.tcl

# Clocks
set clk_period 10.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan held off
# scan_en is low in functional mode, which selects the data input of every scan flop and opens no clock gate.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional mode, so every reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# Slew limit
# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell can drive. The flow's copy of that view drops the
# limit, and this design-wide one holds those pins instead.
set_max_transition 1.0 [current_design]

# Port budgets, counted from the mean clock arrival at the registers. In a session that holds one corner (sign-off,
# and the flow's final timing and views) the mean is a number, which each delay carries: an input arrives its budget
# after the mean, and an output must leave its budget before the next one. In a session that holds several corners (the
# layout steps) there is no one number, and the delays count from the register clock pin nearest the mean at all of
# them; the layout tool times that pin's path with the clock derates, which puts every port path up to 0.25 ns below
# sign-off's reading, on the safe side. Before the tree the mean is 0.
proc port_timing {clock} {
    if {[catch {mean_clock_arrival $clock} mean]} {
        return [list [at_mean_arrival $clock] 0.0]
    }
    return [list [list -clock $clock] $mean]
}
lassign [port_timing clk] clk_ports clk_mean
lassign [port_timing ring_clk] ring_ports ring_mean

# Samples, coherence, reset and the clk scan chains
set clk_inputs [get_ports {rst_n smp_valid smp_data* smp_frame_start smp_tile_start coh_ready scan_en scan_mode}]
set clk_outputs [get_ports {smp_ready coh_valid coh_value* coh_pixel*}]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend clk_inputs [get_ports scan_in[$chain]]
    lappend clk_outputs [get_ports scan_out[$chain]]
}
set input_budget 4.9
set output_budget 4.3
set_input_delay {*}$clk_ports -max [expr {$input_budget + $clk_mean}] $clk_inputs
set_input_delay {*}$clk_ports -min [expr {0.0 + $clk_mean}] $clk_inputs
set_output_delay {*}$clk_ports -max [expr {$output_budget - $clk_mean}] $clk_outputs
set_output_delay {*}$clk_ports -min [expr {0.0 - $clk_mean}] $clk_outputs

# Register ring and the ring_clk scan chain
set ring_budget 40.0
set_input_delay {*}$ring_ports -max [expr {$ring_budget + $ring_mean}] [get_ports {ring_in ring_rst_n}]
set_input_delay {*}$ring_ports -min [expr {0.0 + $ring_mean}] [get_ports {ring_in ring_rst_n}]
set_output_delay {*}$ring_ports -max [expr {$ring_budget - $ring_mean}] [get_ports ring_out]
set_output_delay {*}$ring_ports -min [expr {0.0 - $ring_mean}] [get_ports ring_out]
set_input_delay {*}$ring_ports -max [expr {$input_budget + $ring_mean}] [get_ports scan_in[8]]
set_input_delay {*}$ring_ports -min [expr {0.0 + $ring_mean}] [get_ports scan_in[8]]
set_output_delay {*}$ring_ports -max [expr {$output_budget - $ring_mean}] [get_ports scan_out[8]]
set_output_delay {*}$ring_ports -min [expr {0.0 - $ring_mean}] [get_ports scan_out[8]]

# Asynchronous resets
# rst_n is asynchronous to both clocks and enters each domain through a reset synchronizer. Its paths get one clk period beyond the port's budget.
set_max_delay [expr {$input_budget + $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizers take rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is timed against ring_clk, but it reaches the clk domain only through a reset synchronizer, so that way also gets one clk period beyond the ring budget.
set_max_delay [expr {$ring_budget + $clk_period}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
# The same synchronizer takes ring_rst_n at any clk edge, so that way has no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]

# Crossings between clk and ring_clk
# A ring request and its answer cross as held fields announced by a toggle through a two-flop synchronizer. The fields must settle within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds for the answer going back to the ring.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
