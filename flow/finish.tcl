source flow/load.tcl
set build $::env(BUILD_DIR)
read_db $build/fill.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/dont_use.tcl
# repair settings of the tools in use
source $::env(PNR_SETTINGS)
source flow/report.tcl
set_thread_count $::env(PNR_THREADS)
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# timing on the filled layout's parasitics
# The router's own extraction puts the long clock nets behind some clock
# gates at a third of the resistance that the open extractor finds, and
# leaves the metal fill out. Sign-off agrees with the open extractor, so
# this repair times on its file of the filled layout, with the capacitance
# scaled to each corner.
read_spef -corner slow $build/fill_slow.spef
read_spef -corner fast $build/fill_fast.spef
report_clock_slacks $build/finish_before_slack.rpt

# cells and nets before repair
proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                               [$inst getLocation] [$inst getOrient]]
    }
    lsort $terminals
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_terminals $net]
}

# transmit bus margins
# The transmit bus keeps the margins that it had on run rtl-19 (+1.44 ns
# setup and +0.11 ns hold at sign-off). Its port buffers are now kept from
# the hold repairs, which had turned 31 of them into delay cells, and the
# earlier repairs take area back from its long wires where the slack is
# large. For the closing repair its clock's uncertainties are raised by
# the difference between TX_SETUP_MARGIN or TX_HOLD_MARGIN and this stage's
# own margins, from the constraints' 0.20 ns setup and 0.05 ns hold, and
# set back after it.
set_clock_uncertainty -setup [expr {0.20 + $::env(TX_SETUP_MARGIN) - $::env(FINISH_SETUP_MARGIN)}] [get_clocks tx_clk]
set_clock_uncertainty -hold [expr {0.05 + $::env(TX_HOLD_MARGIN) - $::env(FINISH_HOLD_MARGIN)}] [get_clocks tx_clk]

# tree buffers on slow nets
# The tree stage sizes its buffers on estimated wires. On run rtl-26 a
# sg13g2_buf_2 on 970 um of extracted wire gave its net 0.46 ns of slew at
# the slow corner and clocked 14 flops of the SACK queue 0.59 ns after the
# mean, and another gave u_sack_1's clock pins 0.63 ns, over the macro's
# 0.595 ns. A tree buffer whose net has a pin over CLOCK_NET_SLEW ns at the
# slow corner takes the next size, in up to three rounds.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
foreach round {1 2 3} {
    set round_resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst_slew 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew }
        }
        if {$driver eq "" || $worst_slew <= $::env(CLOCK_NET_SLEW)} continue
        set size [lsearch -exact $buffer_sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
            puts [format "finish: %s left at %.3f ns of slew (%s)" [$net getName] $worst_slew [[$driver getMaster] getName]]
            continue
        }
        set larger [lindex $buffer_sizes [expr {$size + 1}]]
        replace_cell [get_cells [$driver getName]] $larger
        lappend resized [format "%s to %s (%.3f ns)" [$driver getName] $larger $worst_slew]
        incr round_resized
    }
    if {!$round_resized} break
}
puts "finish: [llength $resized] tree buffers sized up for slew: [join $resized {, }]"

# closing repair
# the metal fill is taken off for the repair and drawn again after it.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(FINISH_SETUP_MARGIN)

# input port buffers
# Setup repair in the earlier stages can take out the buffer that placement
# put behind an input port, which leaves the port's wire on the logic, as
# on tx_rst_n in run rtl-15. Such a port gets a buffer again.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    if {$loads eq ""} continue
    set name [get_full_name $port]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name port_buffer -net_name ${name}_buffered
    lappend port_buffers $name
}
puts "finish: [llength $port_buffers] input ports buffered again: [join $port_buffers {, }]"

# read registers ahead of their macro
# The tree stage clocks each macro ahead of its read registers, but routing
# moves the arrivals by up to 0.2 ns, and on trial margin-2 six macros ended
# behind an early read register. A read register that is clocked before its
# macro port, or whose read misses the setup margin, gets a buffer on its
# clock pin where every path that it starts keeps 0.3 ns or more. Two more
# rounds take the registers that are still early. The hold repair below
# sees the new clocks.
# Every register is on a port path in shift, where scan_en is timed, and
# sign-off holds those registers' clock arrivals near their mean. On run
# rtl-24 stacked buffers clocked 179 read registers up to 0.96 ns after
# the mean at the slow corner. A register therefore takes no buffer whose
# arrival, with the largest step that a buffer has added so far, would pass
# the mean by more than LEAD_SKEW_LIMIT ns; routing moves arrivals by up to
# 0.2 ns more.
set register_clocks [all_registers -clock clk -clock_pins -edge_triggered]
set arrivals [lmap pin $register_clocks { get_property $pin arrival_max_rise }]
set arrival_sum 0.0
foreach arrival $arrivals { set arrival_sum [expr {$arrival_sum + $arrival}] }
set clock_mean [expr {$arrival_sum / [llength $arrivals]}]
set lead_limit [expr {$clock_mean + $::env(LEAD_SKEW_LIMIT)}]
set lead_step 0.3
set lead_capped {}
puts [format "finish: mean clock arrival %.3f ns over %d register clock pins, read registers held under %.3f ns" \
          $clock_mean [llength $arrivals] $lead_limit]
set lead_skews {}
foreach round {1 2 3} {
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $macro]
        foreach port {A B} {
            set macro_clock [get_pins -quiet $name/${port}_CLK]
            set data [get_pins -quiet $name/${port}_DOUT*]
            if {$macro_clock eq "" || $data eq ""} continue
            set macro_arrival [get_property $macro_clock arrival_max_rise]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction == input"]
            foreach register [get_cells -quiet -of_objects $loads] {
                set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
                set read [get_pins -quiet [get_full_name $register]/D]
                if {$clock_pin eq "" || $read eq ""} continue
                if {[get_property $clock_pin arrival_max_rise] >= $macro_arrival
                    && [get_property $read slack_max] >= $::env(FINISH_SETUP_MARGIN)} continue
                set outputs [get_pins -quiet -of_objects $register -filter "direction == output"]
                if {$outputs eq ""} continue
                set room [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
                if {$room < 0.3} continue
                set arrival [get_property $clock_pin arrival_max_rise]
                if {$arrival + $lead_step > $lead_limit} {
                    lappend lead_capped [get_full_name $register]
                    continue
                }
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -buffer_name lead_skew
                set lead_step [tcl::mathfunc::max $lead_step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]]
                lappend lead_skews [get_full_name $register]
            }
        }
    }
}
puts "finish: [llength $lead_skews] read registers clocked later: [join $lead_skews {, }]"
puts [format "finish: largest step of one buffer %.3f ns; %d times a register was left at its arrival: %s" \
          $lead_step [llength $lead_capped] [join [lsort -unique $lead_capped] {, }]]

# clock wires above the new buffers
# A leaf net that now drives one of these buffers, whatever registers it
# still drives, and the net between two buffers of one register are above
# the last stage, so they take the double rule of the tree stage (on run
# rtl-20, 51 nets were routed without it). They are routed again below,
# since their pins changed.
set ruled {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            assign_ndr -ndr clock_double -net [$net getName]
            lappend ruled [$net getName]
            break
        }
    }
}
puts "finish: [llength $ruled] clock nets above the new buffers take the double rule"

repair_timing -hold -hold_margin $::env(FINISH_HOLD_MARGIN) -setup_margin $::env(FINISH_SETUP_MARGIN)
# an end that only a pin inside the setup margin can pad is mended last
repair_timing -hold -hold_margin 0
set_clock_uncertainty -setup 0.20 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
detailed_placement
check_placement -verbose

# wires of the changed nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terminals $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "finish: wires of $rerouted changed nets taken off"
global_route -end_incremental
detailed_route -output_drc $build/finish_drc.rpt -verbose 1
check_antennas -report_file $build/finish_antenna.rpt

# filler cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# metal fill
density_fill -rules $build/fill.json

write_db $build/finish.odb
write_def $build/finish.def

# reports
# parasitics of the unchanged nets are the open extractor's, and the
# repaired nets' are estimates from their global routes.
report_clock_slacks $build/finish_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/finish_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/finish_hold.rpt
report_design_area > $build/finish_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish_electrical.rpt
