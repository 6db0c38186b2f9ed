# Region of the coherence port registers, after the scan swap has made the flops anew
set region [odb::dbRegion_create [block] coherence_port]
lassign $coherence_region x0 y0 x1 y1
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region coherence_port]
set count 0
foreach inst [[block] getInsts] {
    if {[regexp $coherence_cells [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    error "coherence_region: no cell matches $coherence_cells"
}
puts "coherence_region: $count cells in ($x0, $y0) to ($x1, $y1)"
