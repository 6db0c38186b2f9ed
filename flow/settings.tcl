# Floorplan and scan targets of cfpd, which the flow builds to and the floorplan check holds it to

# Outline, fixed at RTL freeze
# The derivation (cells with their scan twins, taps and SRAMs at 48% of the core, 3:2) is in the specification.
set die_size {3329.48 2230.4}
set core_box {10.12 10.88 3319.36 2219.52}
set utilization 0.48
# Taps, repair and the clock tree add up to ten points to the starting utilization.
set utilization_growth 0.10

# SRAMs, by lower-left corner in um and orientation
# Ensemble halves stand in a north row (u_ens0 to u_ens3) and a south row (u_ens4 to u_ens7), with their port-0 pins facing
# the band between them, and each pair is mirrored about its shared channel. The filtered SRAMs stand side by side in the
# band. Top edges sit 0.8 um above a multiple of 6.9 um, where their pins meet the tracks without overflow, and the rows
# stand 20 um in from the core edge for the tie cells of the unused port.
set sram_places {
    u_ens0 {30.36 1778.46 MY}
    u_ens1 {773.72 1778.46 R0}
    u_ens2 {1496.84 1778.46 MY}
    u_ens3 {2240.2 1778.46 R0}
    u_ens4 {30.36 32.76 R180}
    u_ens5 {773.72 32.76 MX}
    u_ens6 {1496.84 32.76 R180}
    u_ens7 {2240.2 32.76 MX}
    u_flt0 {1496.84 902.16 MY}
    u_flt1 {2240.2 902.16 R0}
}
set row_standoff 20.0
set macro_y_pitch 6.9
set macro_halo 3.0
set tap_distance 14.0

# Pins: edge, layer, centre of the first pin along the edge and pitch in um, then the ports in order
# Samples enter on the west edge level with the band, the coherence output leaves on the east edge level with the north
# row, and resets, the ring and scan sit on the south edge below the east column. The clocks enter from the south edge in
# the gap between the middle SRAMs of the south row, so that both trees start near the middle of the die.
set pin_rows {
    {west met3 1044.82 2.72 {smp_valid smp_ready smp_frame_start smp_tile_start smp_data*}}
    {east met3 1941.74 2.72 {coh_valid coh_ready coh_value* coh_pixel*}}
    {south met2 2950.67 14.26 {scan_in* scan_en scan_mode rst_n ring_rst_n ring_in ring_out scan_out*}}
    {south met2 1466.71 20.24 {clk ring_clk}}
}

# Coherence port and skid registers, kept in the macro-free north-east corner between the base's east pins and the
# revision's north pins, so that coh_ready and the outputs are short reaches in both revisions. The normalizer's result
# travels to them from register to register. Box in um.
set coherence_cells {^u_output\.}
set coherence_region {3170.0 2000.0 3310.0 2210.0}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Scan chains
set clk_chains 8
set ring_chains 1
# Flops of the synchronizer wrappers, by name; no chain may end on one, as the scan output would read its first stage.
set synchronizer_flops {_sync\.stage}
