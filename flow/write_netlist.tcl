source flow/load.tcl
set build $::env(BUILD_DIR)
set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# physical-only cells
# fill, decap and antenna cells drive nothing and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical || [$master isBlock]} continue
    set outputs [lmap term [$master getMTerms] {
        expr {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"}
    }]
    if {1 ni $outputs} { lappend physical [$master getName] }
}
puts "netlist: physical-only cells [lsort $physical]"

# netlist of the stage
write_verilog -remove_cells $physical $build/$stage.v
