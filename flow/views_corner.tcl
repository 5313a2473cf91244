# one corner alone
# Each corner's view is written in a session of its own. With several
# corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the chip level.
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}

set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}

read_db $build/hold_eco.odb
set_thread_count $::env(VIEWS_THREADS)

# parasitics of this corner
read_spef $views/rcp_$corner.spef

# timing model
# The functional constraints are read from a copy without set_driving_cell,
# because the model would otherwise count the slow buffer's delay into
# every input arc. The copy's sourced files are found from its own folder.
set ::clock_tree_built 1
set root [pwd]
cd $views/timing
read_sdc constraints/rcp_func.sdc
cd $root
set_propagated_clock [all_clocks]

# scan_en is freed from the functional case analysis, so that the model
# carries its setup and hold arcs to both clocks for the chip's scan shift.
unset_case_analysis [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rcp_$corner -cell_name rcp $views/written/rcp_$corner.lib
