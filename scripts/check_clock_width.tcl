# Clock nets above the last buffer stage must be routed at twice the
# minimum width on Metal1 to Metal5. Every wire segment of those nets is
# measured on the final layout.
#
# usage: make check-clock-width [CHECK_DEF=file.def]
# make reads the clock-width stage's final.def unless CHECK_DEF names another.
# to see it pass and then fail on one net, clear the tapers and give every
# clock net the rule, then taper the Metal5 wires of the root net:
#   sed -e 's/ TAPER//' -e '/+ USE CLOCK$/s/$/ + NONDEFAULTRULE clock_double/' finish.def > clean.def
#   sed '/^    - clknet_0_clk /,/;$/s/NEW Metal5 (/NEW Metal5 TAPER (/' clean.def > narrow.def

set build $::env(BUILD_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/finish.def"}]
set report_file $build/clock_width.rpt
if {![file readable $layout]} {
    puts "FAIL cannot read $layout"
    exit 1
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# least widths
set least {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set width [$layer getMinWidth]
    if {$width <= 0} { set width [$layer getWidth] }
    dict set least $name $width
}

# tree stages
# A load passes the clock on if it is a buffer or an inverter, or if one of
# its outputs drives a clock net, as a clock gate's does. A net is above the
# last stage if one of its loads passes the clock on, whatever else it
# drives, and a leaf net if every load ends the tree (a register, a latch
# or a macro).
set repeaters [dict create]
proc passes_clock {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeaters $master]} {
        set cell [get_lib_cells -quiet */$master]
        dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {[dict get $::repeaters $master]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} { lappend roots $net }
}
if {![llength $roots]} {
    puts "FAIL no clock port found in $layout"
    exit 1
}

set upper {}
set leaves 0
set queue $roots
set seen [dict create]
for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set stages 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
            incr stages
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    if {$stages} { lappend upper $net } else { incr leaves }
}

set unreached 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $seen $net]} { incr unreached }
}

# segment widths
# Each wire segment's width is read across its direction of travel from the
# shape that the wire decodes to. Via pads and the router's patches are not
# wires and are left out.
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
set total 0
set narrow_total 0
set narrow_unruled 0
set narrow_count 0
set unrouted {}
set unruled {}
set narrow_nets [dict create]
set layer_total [dict create]
set layer_narrow [dict create]
set details [open $report_file w]
puts $details "net layer x_um y_um width_um least_um length_um"
foreach net $upper {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
        continue
    }
    set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {!$ruled} { lappend unruled [$net getName] }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x0 [$point getX]
        set y0 [$point getY]
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set x1 [$point getX]
            set y1 [$point getY]
            set box [$shape cget -shape]
            set layer [[$shape cget -layer] getName]
            if {![$box isVia] && [dict exists $least $layer]} {
                if {$y0 == $y1 && $x0 != $x1} {
                    set width [$box getDY]
                } elseif {$x0 == $x1 && $y0 != $y1} {
                    set width [$box getDX]
                } else {
                    set width [expr {min([$box getDX], [$box getDY])}]
                }
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                set total [expr {$total + $length}]
                dict incr layer_total $layer $length
                set bar [expr {2 * [dict get $least $layer]}]
                if {$width < $bar} {
                    incr narrow_count
                    set narrow_total [expr {$narrow_total + $length}]
                    if {!$ruled} { set narrow_unruled [expr {$narrow_unruled + $length}] }
                    dict incr layer_narrow $layer $length
                    dict incr narrow_nets [$net getName]
                    puts $details [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$net getName] $layer \
                        [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] \
                        [um $width] [um [dict get $least $layer]] [um $length]]
                }
            }
            set x0 $x1
            set y0 $y1
        }
    }
}
close $details

# summary
puts [format "clock nets: %d above the last stage, %d leaf nets, %d clock nets not reached from a clock port" \
    [llength $upper] $leaves $unreached]
puts [format "measured %.1f um of wire on %d nets above the last stage" [um $total] [llength $upper]]
foreach layer [dict keys $least] {
    if {![dict exists $layer_total $layer]} continue
    set narrow [expr {[dict exists $layer_narrow $layer] ? [dict get $layer_narrow $layer] : 0}]
    puts [format "  %-7s %10.1f um, %9.1f um narrower than %.2f um" $layer [um [dict get $layer_total $layer]] \
        [um $narrow] [um [expr {2 * [dict get $least $layer]}]]]
}
puts [format "narrow: %.1f um in %d segments on %d nets (each in %s)" [um $narrow_total] $narrow_count \
    [dict size $narrow_nets] $report_file]
puts [format "  %.1f um on %d nets with a non-default rule, %.1f um on %d nets without one" \
    [um [expr {$narrow_total - $narrow_unruled}]] [expr {[llength $upper] - [llength $unruled]}] \
    [um $narrow_unruled] [llength $unruled]]

set failures 0
if {[llength $unruled]} {
    incr failures
    puts "FAIL [llength $unruled] nets above the last stage carry no non-default rule, first: [lrange $unruled 0 4]"
}
if {[llength $unrouted]} {
    incr failures
    puts "FAIL [llength $unrouted] nets above the last stage have no routed wire, first: [lrange $unrouted 0 4]"
}
if {$unreached} {
    incr failures
    puts "FAIL $unreached clock nets are not reached from a clock port, so their stage is unknown"
}
if {$narrow_count} {
    incr failures
    set lines [open $report_file]
    gets $lines
    set segments [split [string trim [read $lines]] "\n"]
    close $lines
    foreach line [lrange [lsort -real -decreasing -index 6 $segments] 0 9] {
        lassign $line name layer x y width bar length
        puts "FAIL $name $layer at ($x, $y) is $width um wide over $length um, below [expr {2 * $bar}] um"
    }
    puts "FAIL [format %.1f [um $narrow_total]] um of wire above the last stage is below twice the least width"
}
if {![llength $upper] || $total == 0} {
    incr failures
    puts "FAIL no wire was measured"
}
if {$failures} {
    puts "check_clock_width: $failures failed"
    exit 1
}
puts "check_clock_width: all passed"
