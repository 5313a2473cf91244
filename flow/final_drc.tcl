source flow/load.tcl
set build $::env(BUILD_DIR)
read_def $build/final.def
set_thread_count $::env(PNR_THREADS)

# router rules on the final layout
# The clock-width stage redraws clock wires after the last detailed route,
# so the router's own report of the finish stage does not cover them. The
# router's checker is run again on the DEF that the GDS is streamed from.
drt::check_drc -output_file $build/final_drc.rpt
