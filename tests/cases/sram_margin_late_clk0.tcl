# A fault that the SRAM margin report must refuse: the clk0 gate of one ensemble SRAM takes 0.6 ns in every scene, so
# its macro clock arrives well after its input registers' clock and hold at its pins misses the bar.
set gate u_ingest.u_ens0.u_macro_gate.u_cell
foreach scene [sta::scenes] {
    set_assigned_delay -scene [$scene name] -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 0.6
}
