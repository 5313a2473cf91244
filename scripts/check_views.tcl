set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set slew $::env(CHECK_SLEW)

# final netlist and its parasitics at one corner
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

read_verilog $views/rcp.v
link_design rcp
set_thread_count $::env(VIEWS_THREADS)
read_spef $views/rcp_$corner.spef

# constraints of the timing views
# ::clock_tree_built is left unset, so the port budgets count from the clock
# edge at the port and the sampled ports below can take a zero delay.
set root [pwd]
cd $views/timing
read_sdc constraints/rcp_func.sdc
cd $root
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_transition $slew [all_inputs]

# The timing views leave the clock uncertainty to the chip, so it is taken
# out here too.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

# The reset ports' bound of one period is left out, because the views
# carry their recovery check against the clock as it stands in the layout.
unset_path_exceptions -setup -from [get_ports {rst_n tx_rst_n}]

# sampled ports of every interface
set inputs {
    west_tdata[0] west_tdata[255] west_tuser[9] west_tvalid
    east_tready east_desc_ready
    south_tready
    txbus_in[0] txbus_in[287]
    scan_in[0] scan_in[17] scan_en test_mode
    rst_n tx_rst_n
}
set outputs {
    west_tready
    east_tdata[0] east_tdata[255] east_tvalid east_desc_data[63] east_desc_valid
    south_tdata[0] south_tdata[63] south_tvalid south_tlast
    txbus_out[0] txbus_out[287]
    scan_out[0] scan_out[17]
}
set transmit_ports {txbus_in[0] txbus_in[287] txbus_out[0] txbus_out[287] scan_in[17] scan_out[17] tx_rst_n}

foreach port [concat $inputs $outputs] {
    if {[llength [get_ports -quiet $port]] != 1} {
        error "no port $port in the netlist"
    }
}
foreach port $inputs {
    set clock [expr {$port in $transmit_ports ? "tx_clk" : "clk"}]
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port $outputs {
    set clock [expr {$port in $transmit_ports ? "tx_clk" : "clk"}]
    set_output_delay 0 -clock $clock [get_ports $port]
}

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "corner $corner slew $slew"

# setup and hold at the inputs
# Each figure is what the port's Liberty check holds: the data's arrival
# against the capture edge at the port, with the block's derates. Only
# registers of the port's own clock are taken, because scan_en reaches both
# clock domains and the view keeps an arc to each clock.
foreach port $inputs {
    set clock [expr {$port in $transmit_ports ? "tx_clk" : "clk"}]
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set period [get_property [get_property $end endpoint_clock] period]
            set value [expr {[get_property $end arrival] - [get_property $end required] + $period}]
            puts $figures "$port setup $edge $value $clock"
        } else {
            puts $figures "$port setup $edge none $clock"
        }

        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min -group_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set value [expr {[get_property $end required] - [get_property $end arrival]}]
            puts $figures "$port hold $edge $value $clock"
        } else {
            puts $figures "$port hold $edge none $clock"
        }
    }
}

# clock to output and clock latency
# The views carry delays without derates, since the chip derates them
# itself, so these are read with the derates taken off.
unset_timing_derate

foreach port $outputs {
    foreach edge {rise fall} {
        foreach {delay name} {max late min early} {
            set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
            if {[llength $ends]} {
                puts $figures "$port $name $edge [get_property [lindex $ends 0] arrival]"
            } else {
                puts $figures "$port $name $edge none"
            }
        }
    }
}

foreach clock {clk tx_clk} {
    with_output_to_variable report "report_clock_latency -clock $clock -digits 5"
    set edge ""
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> } $line -> found]} {
            set edge $found
        } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            puts $figures "$clock latency_min $edge $early"
            puts $figures "$clock latency_max $edge $late"
        }
    }
}

close $figures
