# Power grid of cfpd: met1 rails, met4 stripes, met5 straps over the SRAM rings, supply pins on met5
set previous floorplan
source flow/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run east to west over the whole die, so the chip grid feeds them at both ends.
set stripe_pitch 54.28
set strap_pitch 54.4
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $stripe_pitch -offset [expr {$stripe_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each SRAM has its own met4 ring, which the met5 straps cross and join.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
save_stage grid
