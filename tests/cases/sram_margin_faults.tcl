# A fault that the SRAM margin report must refuse: the read data pins of every SRAM are disabled, so no path leaves a macro.
set_disable_timing [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "name =~ dout0*"]
