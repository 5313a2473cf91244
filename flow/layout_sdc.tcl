# layout constraints
# the layout is timed with the func constraints, but with scan_en and
# test_mode left free: the scan paths then get hold repair, and the reset
# bypass gets a buffered tree. Sign-off holds test_mode by mode, and
# scan_en in func and mbist.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

# reset bypass
# With test_mode free, each raw reset also reaches every flop of its domain
# through the synchronizers' test bypass, which only scan shift at 50 MHz
# uses. Those paths get the shift period, and only the wires from the reset
# ports to the synchronizer flops, as the floorplan lists them, keep the
# bound of one functional period.
source $::env(BUILD_DIR)/reset_synchronizers.tcl
set shift_period 20.0
foreach {port clock} {rst_n clk tx_rst_n tx_clk} {
    set_max_delay -ignore_clock_latency $shift_period -from [get_ports $port]
    set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports $port] \
        -to [get_cells [dict get $reset_synchronizers $port]]
}

# scan enable
# Sign-off times scan_en in shift, where the tester's 8 ns of the 20 ns
# period leave its tree 12 ns to every scan flop and clock gate. The layout
# has the functional clocks, so the same 12 ns is a bound from the port
# without clock latency, which also covers the transmit domain's flops.
# Its hold check does not depend on the period, so it keeps shift's
# minimum input delay, which the hold repairs then see.
set_max_delay -ignore_clock_latency [expr {$shift_period - 0.4 * $shift_period}] -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]
