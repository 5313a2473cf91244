source flow/load.tcl
set build $::env(BUILD_DIR)
read_db $build/place.odb
set block [ord::get_db_block]
source flow/layout_sdc.tcl
source $platform/setRC.tcl
source flow/dont_use.tcl
# repair settings of the tools in use
source $::env(PNR_SETTINGS)
source flow/report.tcl
set_thread_count $::env(PNR_THREADS)
estimate_parasitics -placement

# clock gates across macro rows
# A gate whose registers lie in two channels has its gated tree routed
# through the gaps between the macros, which the tree builder takes as
# straight wires. On run rtl-25 each odd-half gate of the record store
# clocked about 46 registers in channel T and 21 in channel S, and routing
# put them up to 1.4 ns after the mean clock arrival. Such a gate gets a
# copy in each further channel, which clocks that channel's registers.
# Registers in the corridor, east of it, or between the macros of a row
# stay on the gate.
source $build/floorplan_vars.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc channel_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {$x >= $::corridor_x0} { return "" }
    if {$y < $::channel_s_top} { return S }
    if {$y >= $::channel_t_bottom && $y < $::channel_t_top} { return T }
    if {$y >= $::channel_p_bottom} { return P }
    return ""
}
set copied {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        set channel [channel_of [$iterm getInst]]
        if {$channel ne ""} { dict lappend groups $channel $iterm }
    }
    if {[dict size $groups] < 2} continue
    set home [channel_of $inst]
    if {![dict exists $groups $home]} {
        set home [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[dict map {channel pins} $groups { llength $pins }]]] 0]
    }
    dict for {channel pins} $groups {
        if {$channel eq $home} continue
        set copy [odb::dbInst_create $block $master "[$inst getName]_$channel"]
        foreach name {CLK GATE SCE} {
            [$copy findITerm $name] connect [[$inst findITerm $name] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_$channel"]
        $net setSigType [$gated getSigType]
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $copy setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $copy setPlacementStatus PLACED
        lappend copied "[$inst getName] $channel [llength $pins]"
    }
}
global_connect
detailed_placement
puts "cts: [llength $copied] clock gate copies for registers in another channel"
foreach line $copied { puts "cts: copy $line" }

# clock trees
# the kit's fanout limit of 8 binds the tree too. SRAM clock pins are sinks
# of the same tree as the flops, so that both are balanced together.
# A leaf whose sinks lie on both sides of a macro row is routed around the
# macros, which the tree's estimates do not see, so a leaf spans less than
# a macro row with its halos. The leaves aim at four fifths of the clock pin
# slew limit, and the stage's clock report checks the limit. A hard limit
# on the leaves' slew took 0.03 ns more setup slack after the routed repair.
# The skew bound and the slew aim are options of the tree builder in use,
# kept with the tool settings.
source $::env(CTS_OPTIONS)
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_LEAF_SPAN) \
    {*}$::cts_tool_options -apply_ndr none

# constraints behind the tree
# the constraints are read again, so that the port budgets count from the
# mean clock arrival.
set ::clock_tree_built 1
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early clock at the macros
# A macro's read data leave little of the cycle, so its clock pins must be
# reached no later than its earliest read register. The tree builder
# balances them only to its skew bound: on run rtl-19 u_hold_6 was clocked
# 0.13 ns after its earliest read register here, and 0.66 ns after it at
# sign-off. A macro whose earliest read register leads it by less than
# lead_min has its clock pins moved up the tree, to the first net that the
# clock reaches lead_min or more ahead of that register and that has room
# for them under the fanout limit of 8. The move is kept within what the
# macro's input paths can give with the placement margin in hand.
set lead_min 0.1
set fanout_limit 8
set moved {}
set late {}
proc clock_arrival {iterm} {
    get_property [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] arrival_max_rise
}
proc inputs_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && !is_clock"]
    set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
    set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] - $::env(PLACE_SETUP_MARGIN) : 0.0}]
    set clock_pins {}
    set registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} { lappend clock_pins $iterm }
        if {[string match {?_DOUT*} [[$iterm getMTerm] getName]]} {
            foreach load [inputs_of $net] { lappend registers [[$load getInst] findITerm CLK] }
        }
    }
    if {![llength $registers]} continue
    set earliest [tcl::mathfunc::min {*}[lmap iterm $registers { clock_arrival $iterm }]]
    set macro_arrival [tcl::mathfunc::max {*}[lmap iterm $clock_pins { clock_arrival $iterm }]]
    if {$earliest - $macro_arrival >= $lead_min} continue
    set net [[lindex $clock_pins 0] getNet]
    set chosen ""
    while {$chosen eq ""} {
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
        if {$driver eq ""} break
        set input [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
        set net [$input getNet]
        set arrival [clock_arrival $input]
        if {$macro_arrival - $arrival > $room} break
        set lead [expr {$earliest - $arrival}]
        if {$lead >= $lead_min && [llength [inputs_of $net]] + [llength $clock_pins] <= $fanout_limit} { set chosen $net }
    }
    if {$chosen eq ""} {
        lappend late [format "%s %.2f ns" [$inst getName] [expr {$earliest - $macro_arrival}]]
        continue
    }
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $chosen
    }
    lappend moved [format "%s %.2f ns" [$inst getName] $lead]
}
puts "cts: [llength $moved] macros clocked early: [join $moved {, }]"
puts "cts: [llength $late] macros left behind their earliest read register: [join $late {, }]"
estimate_parasitics -placement

# clock wires
# every clock net above the last buffer stage is routed at twice the
# minimum width, with twice the spacing. A net is above the last stage if
# it drives a cell that passes the clock on (a buffer, an inverter or a
# clock gate, whose output drives a clock net), whatever else it drives:
# the macro clock pins moved up the tree above sit on such nets. Nets that
# drive only registers, latches and macros keep the default rule.
create_ndr -name clock_double -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set out [$iterm getNet]
        if {$out eq "NULL"} continue
        if {[$out getSigType] eq "CLOCK"} { return 1 }
        foreach load [$out getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} { return 1 }
        }
    }
    return 0
}
set ruled 0
set mixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set stages 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [drives_clock $inst]} { incr stages } else { incr sinks }
    }
    if {$stages == 0} continue
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
    if {$sinks > 0} { incr mixed }
}
puts "cts: $ruled clock nets above the last buffer stage get the double rule, $mixed of them also drive sinks"

# timing repair
repair_timing -setup -skip_pin_swap -setup_margin $::env(PLACE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_slacks $build/cts_slack.rpt
report_clock_skew > $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold.rpt
report_design_area > $build/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt

write_db $build/cts.odb
write_def $build/cts.def
