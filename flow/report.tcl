# timing summary
# one line per clock for setup and hold, and as many for the recovery and
# removal checks of the resets and for the bounds on scan_en, which form
# groups of their own.
proc report_clock_slacks {file} {
    set out [open $file w]
    foreach group {clk tx_clk asynchronous scan_enable} {
        foreach {side label} {max setup min hold} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_group $group -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
                incr failing
            }
            set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} { set worst [get_property [lindex $paths 0] slack] }
            puts $out [format "%-12s %-5s worst %8s ns  total %10.3f ns  failing %d" $group $label $worst $total $failing]
        }
    }
    close $out
}
