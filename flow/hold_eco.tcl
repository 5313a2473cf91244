# hold and setup repair on the routed database, one corner a session
#
# The closing repair times with the slow and the fast corner in one session.
# On run rtl-23 it left every hold path at +0.15 ns or more, but the finished
# layout timed one corner a session, as sign-off times it, held two ends
# into u_front.u_ingress.spare_data from west_tdata at -0.009 ns at the fast
# corner, and sign-off found the same -0.009 ns. This stage times the
# closing stage's layout in sessions of one corner each, on the open
# extractor's parasitics of that layout scaled to the corner:
#
#   HOLD_ECO_STEP=find, HOLD_ECO_CORNER=fast, typ, then slow
#       lists each end whose hold slack is under HOLD_ECO_MARGIN at that
#       corner; the slow session also lists the setup slack of every end
#       that any corner listed.
#   HOLD_ECO_STEP=apply
#       puts one delay cell on each listed end whose setup slack at the slow
#       corner leaves room for it, then repairs setup at the slow corner to
#       SETUP_ECO_MARGIN ns, routes the changed nets, and fills again
#       (hold_eco_first).
#   HOLD_ECO_STEP=setup
#       times that layout on its own extracted parasitics at the slow
#       corner and, where it misses setup, repairs setup once more in the
#       same way (hold_eco).
#
# The setup repair: on run rtl-25 the closing stage left 12 ends of the
# sequencer's row flags at up to -0.019 ns on the extracted slow corner,
# which its own timing, with the repaired nets on global-route estimates,
# read at -0.021 ns. The apply session times the slow corner alone on the
# extracted parasitics, so that the repair sees the wires that sign-off
# sees; the nets that it changes are estimated from their global routes.
# Hold at the fast corner is judged again by the finished layout's reports.
#
# The result is judged by the reports of the finished layout, which time it
# one corner a session (finish_slack_CORNER.rpt).
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set build $::env(BUILD_DIR)
set step $::env(HOLD_ECO_STEP)
set corner [expr {$step eq "find" ? $::env(HOLD_ECO_CORNER) : "slow"}]
set source [expr {$step eq "setup" ? "hold_eco_first" : "finish"}]
set result [expr {$step eq "setup" ? "hold_eco" : "hold_eco_first"}]
set margin $::env(HOLD_ECO_MARGIN)

set cell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macro_lib.lib
}
read_db $build/$source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/dont_use.tcl
source flow/report.tcl
set_thread_count $::env(PNR_THREADS)

# list files: one "pin slack" pair a line
proc read_list {file} {
    set pairs [dict create]
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (-?[0-9.eE+-]+)$} $line -> pin slack]} { error "hold_eco: unparsed line '$line' in $file" }
        dict set pairs $pin $slack
    }
    close $input
    return $pairs
}

if {$step eq "find"} {
    read_spef $build/[dict get {slow finish_slow.spef typ finish.spef fast finish_fast.spef} $corner]
    # the port budgets count from the clock arrivals, which the parasitics
    # change, so the constraints are read again
    source flow/layout_sdc.tcl
    set_propagated_clock [all_clocks]
    report_clock_slacks $build/hold_eco_before_$corner.rpt

    set out [open $build/hold_eco_$corner.txt w]
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
        incr count
    }
    close $out
    puts "hold_eco: $count ends under $margin ns of hold slack at the $corner corner"

    if {$corner eq "slow"} {
        set ends [dict create]
        foreach listed {fast typ slow} {
            dict for {pin slack} [read_list $build/hold_eco_$listed.txt] { dict set ends $pin 1 }
        }
        set out [open $build/hold_eco_setup.txt w]
        foreach pin [dict keys $ends] {
            set slack [get_property [get_pins $pin] slack_max]
            # an end that no path reaches for setup has no limit here
            if {$slack eq "" || $slack > 1e10} { set slack 1e10 }
            puts $out "$pin $slack"
        }
        close $out
        puts "hold_eco: setup slack of [dict size $ends] listed ends at the slow corner"
    }
    exit 0
}

if {$step ni {apply setup}} { error "hold_eco: no step called $step" }

# ends and the delay that each needs
# The need is the margin less the worst hold slack over the corners. The
# delay cell adds about 0.08 to 0.12 ns at the fast corner, which covers
# the needs seen so far, and 0.18 to 0.35 ns at the slow corner, so an end
# takes it only where its slow setup slack keeps HOLD_ECO_SETUP_ROOM ns
# beside it. An end that needs more, or has no room, is reported and left.
set hold [dict create]
foreach listed [expr {$step eq "apply" ? {fast typ slow} : {}}] {
    dict for {pin slack} [read_list $build/hold_eco_$listed.txt] {
        if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
    }
}
set setup [expr {$step eq "apply" ? [read_list $build/hold_eco_setup.txt] : [dict create]}]
set delay_cell sg13g2_dlygate4sd1_1
set most_need 0.07
set padded {}
set left {}
dict for {pin slack} $hold {
    set need [expr {$margin - $slack}]
    if {![dict exists $setup $pin]} { error "hold_eco: no setup slack listed for $pin" }
    set room [dict get $setup $pin]
    if {$need > $most_need || $room < $::env(HOLD_ECO_SETUP_ROOM)} {
        lappend left [format "%s (hold %+.4f ns, setup %+.3f ns)" $pin $slack $room]
        continue
    }
    lappend padded [list $pin $slack $room]
}

# the slow corner's extracted parasitics, for the setup repair
read_spef $build/${source}_slow.spef
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
source $::env(PNR_SETTINGS)
report_clock_slacks $build/${source}_extracted_slack.rpt

# a first round that meets setup on its own extraction is kept as it is
if {$step eq "setup"} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
    if {$worst >= 0.0} {
        puts [format "hold_eco: the first round's extracted slow setup is %+.4f ns, no second round" $worst]
        file copy -force $build/hold_eco_first.odb $build/hold_eco.odb
        file copy -force $build/hold_eco_first.def $build/hold_eco.def
        exit 0
    }
    puts [format "hold_eco: the first round's extracted slow setup is %+.4f ns, second round" $worst]
}

# the closing stage's cells and nets, to reroute only what changes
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

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
remove_fillers
global_route -start_incremental
if {![llength $padded]} {
    puts "hold_eco: no end padded"
}
foreach end $padded {
    lassign $end pin slack room
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name hold_eco
    puts [format "hold_eco: %s on %s (hold %+.4f ns, slow setup %+.3f ns)" $delay_cell $pin $slack $room]
}

# setup at the slow corner
set worst_before [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_ECO_MARGIN)
set worst_after [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "hold_eco: slow setup %+.4f ns before the setup repair, %+.4f ns after it (estimates on changed nets)" \
          $worst_before $worst_after]
# near misses that the repair leaves
# On run rtl-25 the setup repair reached +0.002 ns on its estimates and
# left one end of the sequencer at -0.003 ns on the extracted layout. Each
# register whose setup slack is still under SETUP_ECO_MARGIN then gets a
# buffer (sg13g2_buf_1, about 0.25 ns at the slow corner) on its clock pin,
# as the closing stage gives the SRAM read registers, where every path that
# it starts keeps 0.3 ns and its clock stays within SETUP_SKEW_LIMIT ns of
# the registers' mean arrival, under sign-off's 0.6 ns for the registers on
# port paths in shift.
set register_clocks [all_registers -clock clk -clock_pins -edge_triggered]
set arrival_sum 0.0
foreach pin $register_clocks { set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}] }
set skew_limit [expr {$arrival_sum / [llength $register_clocks] + $::env(SETUP_SKEW_LIMIT)}]
set skewed {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_ECO_MARGIN) -group_path_count 1000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[catch {get_cells -quiet -of_objects $end} register] || $register eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq ""} continue
    set outputs [get_pins -quiet -of_objects $register -filter "direction == output"]
    if {$outputs eq ""} continue
    set room [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$room < 0.3 || $arrival + 0.25 > $skew_limit} {
        puts [format "hold_eco: %s left at %+.4f ns (room %.3f ns, clock %.3f ns)" [get_full_name $end] [get_property $path slack] $room $arrival]
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin -buffer_name setup_skew
    lappend skewed [get_full_name $register]
    puts [format "hold_eco: %s clocked later, from %+.4f ns (room %.3f ns, clock %.3f ns)" [get_full_name $end] [get_property $path slack] $room $arrival]
}
puts "hold_eco: [llength $skewed] registers clocked later for setup"
# the nets that now drive one of these buffers take the tree's double rule
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match setup_skew* [[$iterm getInst] getName]]} {
            assign_ndr -ndr clock_double -net [$net getName]
            break
        }
    }
}

detailed_placement
check_placement -verbose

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
puts "hold_eco: wires of $rerouted changed nets taken off"
global_route -end_incremental
detailed_route -output_drc $build/hold_eco_drc.rpt -verbose 1
check_antennas -report_file $build/hold_eco_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
density_fill -rules $build/fill.json
foreach end $left {
    puts "hold_eco: left $end"
}
puts "hold_eco: [llength $padded] ends padded, [llength $left] left"

write_db $build/$result.odb
write_def $build/$result.def
