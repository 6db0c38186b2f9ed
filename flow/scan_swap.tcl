# Scan flops: every flip-flop becomes its mux-D twin, with scan_en on SCE and SCD left for the stitching
set previous grid
source flow/setup.tcl

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive] || ![dict exists $scan_pairs $family]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_pairs $family]_$drive]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

save_stage scan
