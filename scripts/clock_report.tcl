set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)

# one corner per session
# the timer's pin properties give the worst over all corners, so each
# corner is loaded alone.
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
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(PNR_THREADS)

# parasitics
# Routed layouts are extracted with the kit's rules, and the capacitance is
# scaled to the corner as the sign-off corners take it: maximum at slow,
# minimum at fast, nominal at typical.
set parasitics $::env(CLOCK_PARASITICS)
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        set spef $build/${stage}_clock.spef
        if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $spef
        }
        set file [open $spef]
        set header [read $file 4096]
        close $file
        if {![regexp -line {^\*C_UNIT 1 PF$} $header]} { error "clock report: $spef does not give capacitance in 1 PF" }
        set scale [dict get [list slow $::env(RC_SCALE_SLOW) typ 1 fast $::env(RC_SCALE_FAST)] $corner]
        set scaled $build/${stage}_clock_$corner.spef
        exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
        read_spef $scaled
        file delete $scaled
    }
    default { error "clock report: no parasitics called $parasitics" }
}

# slack of this corner
# with the derates of the constraints, before they are taken off below, so
# that the finished layout's figures can be set beside sign-off's. The
# constraints are read again first, because the port budgets count from the
# clock arrivals, which the parasitics change.
source flow/layout_sdc.tcl
set_propagated_clock [all_clocks]
source flow/report.tcl
report_clock_slacks $build/${stage}_slack_$corner.rpt

# insertion delay is reported without the derates
unset_timing_derate

# sinks by clock
# register clock pins are the flops' and the SRAMs'. Clock gates are not
# sinks: their latches are timed as gating checks.
set slew_limit 0.150
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $::env(MACROS) ? "sram" : "flop"}]
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] [list $pin $kind]
    }
}
if {![dict size $sinks]} { error "clock report: no register clock pins found in $database" }

proc summary {arrivals} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%6d  %7.3f  %7.3f  %7.3f  %7.3f" [llength $arrivals] $low $mean $high [expr {$high - $low}]
}

set out [open $build/${stage}_clock_$corner.rpt w]
puts $out "stage $stage, corner $corner, parasitics from $parasitics, no derates"
puts $out ""
puts $out [format "%-7s %-12s %6s  %7s  %7s  %7s  %7s" clock sinks pins "min ns" "mean ns" "max ns" "spread"]
set worst [dict create flop {0.0 ""} sram {0.0 ""}]
set latest_pins {}
set over 0
foreach clock [dict keys $sinks] {
    set all {}
    set flops {}
    set latest {0.0 ""}
    foreach sink [dict get $sinks $clock] {
        lassign $sink pin kind
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        lappend all $arrival
        if {$kind eq "flop"} { lappend flops $arrival }
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$kind eq "flop" && $slew > $slew_limit} { incr over }
        if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
    }
    puts $out [format "%-7s %-12s %s" $clock "flops, SRAMs" [summary $all]]
    puts $out [format "%-7s %-12s %s" $clock "flops" [summary $flops]]
    lappend latest_pins [format "latest %s clock pin %.3f ns at %s" $clock {*}$latest]
}
puts $out ""
puts $out [join $latest_pins \n]
puts $out ""
foreach kind {flop sram} {
    lassign [dict get $worst $kind] slew pin
    puts $out [format "worst %s clock pin slew %.1f ps at %s" $kind [expr {1000 * $slew}] $pin]
}
puts $out [format "flop clock pins over %.0f ps: %d" [expr {1000 * $slew_limit}] $over]

# clock buffers and nets with a non-default rule
set ruled 0
set buffers 0
set is_buffer [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $is_buffer $master]} {
        set cells [get_lib_cells -quiet $master]
        dict set is_buffer $master [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
    }
    if {[dict get $is_buffer $master]} { incr buffers }
}
puts $out "clock buffers: $buffers"
puts $out "clock nets with a non-default rule: $ruled"
close $out

# slow-corner limit of the tree stage
if {[info exists ::env(CLOCK_SLOW_LIMIT)] && $corner eq "slow"} {
    lassign [dict get $worst flop] slew pin
    if {$slew > $::env(CLOCK_SLOW_LIMIT)} {
        error [format "clock report: %s reaches %.1f ps at the slow corner, over the limit of %.1f ps" \
            $pin [expr {1000 * $slew}] [expr {1000 * $::env(CLOCK_SLOW_LIMIT)}]]
    }
}
