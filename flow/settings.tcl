# Floorplan and scan targets of cfpd, which the flow builds to and the floorplan check holds it to

# Outline
set utilization 0.48
# Taps, repair and the clock tree add up to ten points to the starting utilization.
set utilization_growth 0.10
set aspect_ratio 1.5
set core_margin 10.0

# SRAMs
# The unused port's pins lie on the far long edge of each macro, so the rows stand in from the core edge for their tie cells.
set row_standoff 20.0
set west_margin 20.0
set pair_channel 60.0
set pair_gap 40.0
set macro_halo 3.0
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins meet the tracks without overflow.
set macro_y_pitch 6.9
set macro_y_offset 0.8
# The ensemble rows face the band, and each pair is mirrored about its shared channel.
set sram_orientations {
    u_ens0 MY u_ens1 R0 u_ens2 MY u_ens3 R0
    u_ens4 R180 u_ens5 MX u_ens6 R180 u_ens7 MX
    u_flt0 MY u_flt1 R0
}
set tap_distance 14.0

# Pins by edge, in the order in which they are placed
set pin_edges {
    west {smp_valid smp_ready smp_frame_start smp_tile_start smp_data*}
    east {coh_valid coh_ready coh_value* coh_pixel*}
    south {scan_in* scan_en scan_mode rst_n clk ring_clk ring_rst_n ring_in ring_out scan_out*}
}
# The clock pins stand in the gap between the middle pair of the south row, so that both trees start near the middle of the
# die rather than at its south-east corner.
set clock_pins {clk ring_clk}
set pin_pitch 2.72
set pin_layers {west met3 east met3 south met2}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Scan chains
set clk_chains 8
set ring_chains 1
# Flops of the synchronizer wrappers, by name; no chain may end on one, as the scan output would read its first stage.
set synchronizer_flops {_sync\.stage}
