source flow/load.tcl
set build $::env(BUILD_DIR)
read_db $build/place_scan.odb
set block [ord::get_db_block]
source flow/layout_sdc.tcl
source $platform/setRC.tcl
source flow/dont_use.tcl
source flow/report.tcl
set_thread_count $::env(PNR_THREADS)

# repair
source $::env(PNR_SETTINGS)
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(PLACE_SETUP_MARGIN)

# detailed placement
detailed_placement
improve_placement

# second repair
# setup repair sizes down drivers that have slack, and the placement
# improvement stretches some wires, so a few nets into the macros then miss
# their input slew limit (0.6 ns). The electrical repair runs once more on
# the legal placement, and setup repair after it takes back the buffers
# that it puts on late paths.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(PLACE_SETUP_MARGIN)

# port buffers
# Later hold repairs size cells down to add delay. On run rtl-19 that took
# west_tvalid's buffer from buf_16 to buf_1 in front of 68 fF, on a port
# whose other branches are setup-critical. Each port buffer is sized here
# for the load that it drives, at most 15 fF a unit of drive, and kept from
# the later repairs.
set sized {}
set kept 0
foreach port [get_ports -filter "direction == input || direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] != 1} continue
    set cell [get_cells -of_objects $pins]
    if {![regexp {^sg13g2_buf_([0-9]+)$} [get_property $cell ref_name] -> drive]} continue
    set load [get_property [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] capacitance]
    foreach size {1 2 4 8 16} {
        if {$load <= 0.015 * $size} break
    }
    if {$size > $drive} {
        replace_cell $cell sg13g2_buf_$size
        lappend sized [format "%s buf_%d" [get_full_name $port] $size]
    }
    set_dont_touch $cell
    incr kept
}
puts "place: $kept port buffers kept, [llength $sized] sized up: [join $sized {, }]"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_slacks $build/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_design_area > $build/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

write_db $build/place.odb
write_def $build/place.def
