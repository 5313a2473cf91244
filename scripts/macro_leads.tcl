# clock lead of each macro over its read registers, on the finished layout
# at the slow corner, with the open extractor's parasitics of the filled
# layout. A lead below zero means that a read register is clocked before
# its macro.
source flow/load.tcl
set build $::env(BUILD_DIR)
read_db $build/hold_eco.odb
set ::clock_tree_built 1
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $build/fill_slow.spef

set report [open $build/macro_leads.rpt w]
puts $report [format "%-32s %4s %8s %8s %8s %8s %8s" macro port clock earliest mean lead read]
set behind 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    foreach port {A B} {
        set macro_clock [get_pins -quiet $name/${port}_CLK]
        set data [get_pins -quiet $name/${port}_DOUT*]
        if {$macro_clock eq "" || $data eq ""} continue
        set arrival [get_property $macro_clock arrival_max_rise]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == input"]
        set registers [lmap cell [get_cells -quiet -of_objects $loads] {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$pin eq ""} continue
            get_property $pin arrival_max_rise
        }]
        if {![llength $registers]} continue
        set earliest [tcl::mathfunc::min {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set reads [find_timing_paths -path_delay max -through $data -group_path_count 1]
        set read [expr {[llength $reads] ? [format %.3f [get_property [lindex $reads 0] slack]] : "-"}]
        if {$earliest < $arrival} { incr behind }
        puts $report [format "%-32s %4s %8.3f %8.3f %8.3f %8.3f %8s" $name $port $arrival $earliest $mean \
                          [expr {$earliest - $arrival}] $read]
    }
}
puts $report "macro ports clocked after a read register: $behind"
close $report
puts "macro_leads: $behind macro ports clocked after a read register ($build/macro_leads.rpt)"
