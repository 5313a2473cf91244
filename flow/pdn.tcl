source flow/load.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
source $build/floorplan_vars.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

# supply connections
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps
# 10 um straps of each rail every 80 um cover 25% of TopMetal1, the layer's
# least density. The rail via stacks are two cuts wide, so that they take
# few of the Metal2 to Metal5 tracks under the straps.
set strap_width 10.0
set strap_pitch 80.0
set strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 \
    -min_width_layers {Metal2 Metal3 Metal4 Metal5}

# SRAM straps
# Metal5 straps cross each macro every 20 um, so that both of its VDD pin
# bands (VDD! and VDDARRAY!) and VSS! get several, and reach the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# trunks
# one TopMetal1 trunk per rail runs along the core's east-west center line,
# under the chip's TopMetal2 taps: VDD just north of the line, VSS just
# south of it.
set trunk_width 20.0
set trunk_gap 5.0
set core [$block getCoreArea]
set trunk_offset [expr {($trunk_width + $trunk_gap) / 2.0}]
set trunk_y [dict create VDD [expr {$center_y + $trunk_offset}] VSS [expr {$center_y - $trunk_offset}]]
set topmetal1 [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
# each trunk is also the block's pin of its rail.
dict for {name y} $trunk_y {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set y0 [dbu [expr {$y - $trunk_width / 2}]]
    set y1 [dbu [expr {$y + $trunk_width / 2}]]
    odb::dbSBox_create $swire $topmetal1 [$core xMin] $y0 [$core xMax] $y1 STRIPE
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 [$core xMin] $y0 [$core xMax] $y1
    $pin setPlacementStatus FIRM
}

# bridges
# a strap that meets the other rail's trunk is cut 3 um clear of it, and
# its two ends are joined by a Metal5 bridge under the trunk, with a TopVia1
# array 8 um long at each end. The rail via stacks under the bridge lose
# their TopVia1 and end on the bridge instead, through two Via4 cuts, since
# a single cut may not join metal as wide as the bridge. The bridge runs
# 1 um past each landing, so that it also joins the stacks there.
set clearance 3.0
set landing 8.0
set bridge_width 10.0
set strap_via [$block findVia via5_6_10000_4000_4_11_840_840]
set template [$strap_via getViaParams]
set cut_pitch [expr {[$template getXCutSize] + [$template getXCutSpacing]}]
set columns [expr {int(($bridge_width * $dbu - 2 * [$template getXBottomEnclosure] + [$template getXCutSpacing]) / $cut_pitch)}]
set rows [expr {int(($landing * $dbu - 2 * [$template getYTopEnclosure] + [$template getYCutSpacing]) / $cut_pitch)}]
$template setNumCutCols $columns
$template setNumCutRows $rows
set bridge_via [odb::dbVia_create $block "bridge_via_${columns}x${rows}"]
$bridge_via setViaGenerateRule [$strap_via getViaGenerateRule]
$bridge_via setViaParams $template

set double_via4 ""
set bridges 0
foreach {name other} {VDD VSS VSS VDD} {
    set net [$block findNet $name]
    set cut_low [dbu [expr {[dict get $trunk_y $other] - $trunk_width / 2 - $clearance}]]
    set cut_high [dbu [expr {[dict get $trunk_y $other] + $trunk_width / 2 + $clearance}]]
    set span_low [expr {$cut_low - [dbu [expr {$landing + 1.0}]]}]
    set span_high [expr {$cut_high + [dbu [expr {$landing + 1.0}]]}]
    set straps {}
    set stack_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] <= $span_low || [$box yMin] >= $span_high} continue
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDX] < [$box getDY]} {
                if {[$box yMax] > $cut_low && [$box yMin] < $cut_high} { lappend straps [list $swire $box] }
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] ne [$bridge_via getName]} {
                lappend stack_vias [list [$box xCenter] [$box yCenter] $swire $box]
            }
        }
    }
    foreach strap $straps {
        lassign $strap swire box
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set kept {}
        foreach entry $stack_vias {
            lassign $entry x y stack_swire stack_box
            if {$x <= $x0 || $x >= $x1 || $y <= $span_low || $y >= $span_high} {
                lappend kept $entry
                continue
            }
            set via [$stack_box getBlockVia]
            if {[$via getTopLayer] eq $topmetal1} {
                odb::dbSBox_destroy $stack_box
            } elseif {[$via getTopLayer] eq $metal5 && [[$via getViaParams] getNumCutCols] == 1} {
                if {$double_via4 eq ""} {
                    set params [$via getViaParams]
                    $params setNumCutCols 2
                    set double_via4 [odb::dbVia_create $block "rail_via4_2cut"]
                    $double_via4 setViaGenerateRule [$via getViaGenerateRule]
                    $double_via4 setViaParams $params
                }
                odb::dbSBox_destroy $stack_box
                odb::dbSBox_create $stack_swire $double_via4 $x $y STRIPE
            }
        }
        set stack_vias $kept
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $topmetal1 $x0 $y0 $x1 $cut_low STRIPE
        odb::dbSBox_create $swire $topmetal1 $x0 $cut_high $x1 $y1 STRIPE
        set x [expr {($x0 + $x1) / 2}]
        set half [expr {[dbu $bridge_width] / 2}]
        odb::dbSBox_create $swire $metal5 [expr {$x - $half}] $span_low [expr {$x + $half}] $span_high STRIPE
        odb::dbSBox_create $swire $bridge_via $x [expr {$cut_low - [dbu $landing] / 2}] STRIPE
        odb::dbSBox_create $swire $bridge_via $x [expr {$cut_high + [dbu $landing] / 2}] STRIPE
        incr bridges
    }
}
puts "pdn: $bridges straps bridged under the other rail's trunk"

# tap points
# the chip's TopMetal2 lands five taps per rail on the trunks, at
# x = (2i+1) W/10 of the die width W.
set die [$block getDieArea]
set taps [open $build/taps.txt w]
dict for {name y} $trunk_y {
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {(2 * $i + 1) * [$die dx] / 10.0 / $dbu}]
        puts $taps [format "%s TopMetal1 %.2f %.2f" $name $x $y]
    }
}
close $taps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
write_def $build/pdn.def
