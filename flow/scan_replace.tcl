source flow/common.tcl
load_design $::env(BUILD)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# DFFHQN to SDFH of the same drive and threshold
# SDFH has the same QN output, so the logic behind each flop is unchanged.
# Each SI starts on its own QN, which keeps the placer free of chain nets
# until the chains are stitched by location after global placement.
set flops [lmap inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach flop $flops {
    regexp {^DFFHQNx(\d)_(.*)$} [[$flop getMaster] getName] -> drive flavor
    set master [$db findMaster SDFHx${drive}_$flavor]
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets QN]
}
puts "[llength $flops] flops replaced by scan flops"

check_constraints
write_db $::env(BUILD)/scan.odb
