source flow/load.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_db $build/hold_eco.odb
set_thread_count $::env(VIEWS_THREADS)

# parasitics of both corners
# the port budgets count from the register nearest the mean clock arrival,
# which is chosen on the extracted layout as in sign-off.
read_spef -corner slow $views/rcp_slow.spef
read_spef -corner fast $views/rcp_fast.spef

# constraints of the mode
set ::clock_tree_built 1
read_sdc constraints/rcp_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/written/rcp_$mode.sdc
