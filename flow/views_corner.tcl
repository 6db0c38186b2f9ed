# Parasitics and Liberty view of the final cfpd at one corner. Each corner runs in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output.
source flow/cells.tcl
source flow/lib.tcl
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF)
set corner $::env(VIEW_CORNER)

# Library and parasitics of the corner
switch $corner {
    slow { set cell_lib $::env(LIB_SLOW); set rules max }
    typical { set cell_lib $::env(LIB_TYPICAL); set rules nom }
    fast { set cell_lib $::env(LIB_FAST); set rules min }
}
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_db $build/final.odb

file copy -force $build/spef/final.$rules.spef $handoff/cfpd_$corner.spef
read_spef $handoff/cfpd_$corner.spef

# The view's constraints leave out the port drivers and the derates, which the level above sets for itself.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -digits 3 -group_path_count 1
write_timing_model -library_name cfpd_$corner $handoff/cfpd_$corner.lib
