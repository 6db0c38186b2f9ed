# Pin shapes and cell places of a saved step (DUMP_STAGE), as tables for the pin check and the change count
source flow/lib.tcl
set build $::env(FLOW_BUILD)
set stage $::env(DUMP_STAGE)
read_db $build/$stage.odb

set out [open $build/reports/$stage.pins.tsv.new w]
foreach port [[block] getBTerms] {
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set edges [lmap edge {xMin yMin xMax yMax} {format %.3f [microns [$box $edge]]}]
            puts $out [join [list [$port getName] [[$box getTechLayer] getName] {*}$edges [$bpin getPlacementStatus]] \t]
        }
    }
}
close $out
file rename -force $build/reports/$stage.pins.tsv.new $build/reports/$stage.pins.tsv

set out [open $build/reports/$stage.cells.tsv.new w]
foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]] \
        [$inst getOrient]] \t]
}
close $out
file rename -force $build/reports/$stage.cells.tsv.new $build/reports/$stage.cells.tsv
