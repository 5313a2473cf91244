set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set macros $env(MACROS)

# libraries
# the cells' slow Liberty goes first because it sets the units; the
# macros' slow views follow.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl
set_dont_use $env(SYNTH_DONT_USE)

# settings
set_thread_count $env(SYNTH_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the context file, record queue and stream tables are flop arrays by design,
# well over the default limit for arrays built from registers.
set_memory_limit 262144

# design
set parameters {}
if {[info exists env(CONTEXT_ENTRIES)] && $env(CONTEXT_ENTRIES) ne ""} {
    lappend parameters -parameter CONTEXT_ENTRIES=$env(CONTEXT_ENTRIES)
}
read_rtl -top $env(TOP) {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it
# is. A folder from an earlier run is removed first.
file delete -force $out/synth_stages
synthesize -stages $out/synth_stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
write_netlist $out/synth.v

# cell counts
set counts [dict create cells 0 registers 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0]
foreach cell [get_cells *] {
    dict incr counts cells
    switch -glob [get_property $cell ref_name] {
        RM_IHPSG13_* { dict incr counts macros }
        sg13g2_dfrbp* - sg13g2_sdfrbp* { dict incr counts registers }
        sg13g2_slgcp* { dict incr counts clock_gates }
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_inv_* { dict incr counts inverters }
        sg13g2_tie* { dict incr counts ties }
    }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/synth_counts.rpt w]
dict for {name count} $counts {
    puts $report [format "%-12s %7d" $name $count]
}
close $report
