source flow/load.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
read_db $build/hold_eco.odb
set block [ord::get_db_block]
set_thread_count $::env(VIEWS_THREADS)

# abstract
write_abstract_lef -bloat_occupied_layers $views/written/rcp.lef

# physical-only cells
# fill, decap and antenna cells drive nothing and have no place in the
# logical netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical || [$master isBlock]} continue
    set outputs [lmap term [$master getMTerms] {
        expr {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"}
    }]
    if {1 ni $outputs} { lappend physical [$master getName] }
}
puts "views: physical-only cells [lsort $physical]"

# netlists
write_verilog -remove_cells $physical $views/rcp.v
write_verilog -include_pwr_gnd $views/rcp_pg.v
