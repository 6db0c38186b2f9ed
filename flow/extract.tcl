# Parasitics of a routed stage of cfpd at each corner, from the kit's extraction rules
set stage $::env(EXTRACT_STAGE)
set build $::env(FLOW_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build/$stage.def

# The technology LEF gives no via resistance, so each cut gets the kit's figure in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
file mkdir $build/spef
foreach rules {max nom min} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/spef/$stage.$rules.spef.new
    file rename -force $build/spef/$stage.$rules.spef.new $build/spef/$stage.$rules.spef
}
