# supply stacks at the corridor's top rows, sourced by flow/eco.tcl
#
# The transmit bus's port buffers stand in the top rows of the pass-through
# corridor, each driving a long wire down to the first stage, and draw about
# thirty times the block's mean current there. With one single-cut rail
# stack per rail every 80 um, that current ran along the top rails to stacks
# up to 300 um away, and the rails carried up to 0.63 of the LEF's DC limit
# (run rtl-18). Stacks added where the routed layout left room all fell
# outside the corridor, whose vertical tracks the bus's own wires fill, and
# drew still more current along the rails to them (trial stacks-1).
#
# So in each band of rows in STACK_BANDS (y0:y1 in um, and the stack pitch
# as a third field where it differs from STACK_PITCH), the 30 um between
# each pair of TopMetal1 straps within STACK_REACH um of the corridor hold
# four fingers, of the two rails in turn, so that each rail has TopMetal1
# at least every 20 um. A VSS strap's fingers join it by an arm at the
# band's top and a VDD strap's by one at the band's bottom, each arm
# crossing the other rail's fingers, which stop short of it. Every rail of
# the strap's net in the band gets a rail stack (Metal1 to TopMetal1) at
# every pitch under the strap and its fingers. A strap that ends inside a
# band, as at the core's top, is drawn on to the band's top. The signal
# wires in the bands are taken off, and the incremental routers route those
# nets again around the stacks.
#
# Procedures: supply_stacks_add before global_route -start_incremental,
# supply_stacks_nets for the nets whose wires go.

proc supply_stacks_dbu {value} {
    return [expr {int(round($value * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

proc supply_stacks_add {build} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    source $build/floorplan_vars.tcl
    set reach_x0 [supply_stacks_dbu [expr {$corridor_x0 - $::env(STACK_REACH)}]]
    set reach_x1 [supply_stacks_dbu [expr {$corridor_x1 + $::env(STACK_REACH)}]]
    set finger_gap [supply_stacks_dbu 2.5]
    set arm_height [supply_stacks_dbu 3.0]
    # a VDD strap and the next VSS strap stand 40 um apart (flow/pdn.tcl)
    set rail_distance [supply_stacks_dbu 40.0]
    set ::supply_stacks_areas {}
    set topmetal1 [$tech findLayer TopMetal1]
    set metal1 [$tech findLayer Metal1]

    # the grid's own rail stack: its vias and patches (the small DRCFILL
    # shapes that give each pad its least area) are copied. TopVia1 gets one
    # cut with the least enclosures, in place of the strap's two-cut via whose
    # TopMetal1 spans the whole strap.
    set stack ""
    foreach swire [[$block findNet VSS] getSWires] {
        set at [dict create]
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            dict lappend at [join [$sbox getViaXY] ,] [[$via getBottomLayer] getName] $via
        }
        dict for {point vias} $at {
            if {[llength $vias] == 10 && [dict exists $vias Metal1] && [dict exists $vias Metal5]} {
                set stack [list {*}[split $point ,] $vias $swire]
                break
            }
        }
        if {$stack ne ""} break
    }
    if {$stack eq ""} { error "supply_stacks: no rail stack of the grid found to copy" }
    lassign $stack stack_x stack_y vias stack_swire
    set patches {}
    foreach sbox [$stack_swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "DRCFILL"} continue
        if {[$sbox xMin] <= $stack_x && $stack_x <= [$sbox xMax] && [$sbox yMin] <= $stack_y && $stack_y <= [$sbox yMax]} {
            lappend patches [list [$sbox getTechLayer] [expr {[$sbox xMin] - $stack_x}] [expr {[$sbox yMin] - $stack_y}] \
                                 [expr {[$sbox xMax] - $stack_x}] [expr {[$sbox yMax] - $stack_y}]]
        }
    }
    set strap_via [dict get $vias Metal5]
    set top_via [$block findVia stack_topvia1_1x1]
    if {$top_via eq "NULL"} {
        set params [$strap_via getViaParams]
        $params setNumCutCols 1
        $params setNumCutRows 1
        # TopVia1's least TopMetal1 enclosure (technology LEF)
        $params setXTopEnclosure [supply_stacks_dbu 0.42]
        $params setYTopEnclosure [supply_stacks_dbu 0.42]
        set top_via [odb::dbVia_create $block stack_topvia1_1x1]
        $top_via setViaGenerateRule [$strap_via getViaGenerateRule]
        $top_via setViaParams $params
    }
    set stack_vias [list [dict get $vias Metal1] [dict get $vias Metal2] [dict get $vias Metal3] \
                        [dict get $vias Metal4] $top_via]
    # half the TopMetal1 pad of the new TopVia1
    set top_reach 0
    foreach box [$top_via getBoxes] {
        if {[$box getTechLayer] eq $topmetal1} {
            set top_reach [expr {max($top_reach, -[$box xMin], [$box xMax], -[$box yMin], [$box yMax])}]
        }
    }
    puts "supply_stacks: stack copied from ([expr {$stack_x / 1000.0}], [expr {$stack_y / 1000.0}]), [llength $patches] patches"

    set straps 0
    set stacks 0
    foreach band $::env(STACK_BANDS) {
        lassign [split $band :] band_y0 band_y1 band_pitch
        set pitch [supply_stacks_dbu [expr {$band_pitch eq "" ? $::env(STACK_PITCH) : $band_pitch}]]
        set band_y0 [supply_stacks_dbu $band_y0]
        set band_y1 [supply_stacks_dbu $band_y1]
        lappend ::supply_stacks_areas [list [expr {$reach_x0 - $rail_distance}] $band_y0 \
                                           [expr {$reach_x1 + $rail_distance}] $band_y1]
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            set strap_boxes {}
            set rails {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} continue
                    set layer [$sbox getTechLayer]
                    if {$layer eq $topmetal1 && [$sbox getDX] < [$sbox getDY] && [$sbox getDX] <= [supply_stacks_dbu 10.5] \
                            && [$sbox xMin] >= $reach_x0 && [$sbox xMax] <= $reach_x1 \
                            && [$sbox yMin] < $band_y0 && [$sbox yMax] > $band_y0} {
                        lappend strap_boxes [list $swire [$sbox xMin] [$sbox xMax] [$sbox yMax]]
                    } elseif {$layer eq $metal1 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                        if {$y >= $band_y0 && $y <= $band_y1} { lappend rails [list [$sbox xMin] $y [$sbox xMax]] }
                    }
                }
            }
            foreach strap $strap_boxes {
                lassign $strap swire x0 x1 strap_y1
                # a strap that ends inside the band is drawn on to the band's
                # top, above the core where the band reaches past it, so
                # that the VSS arm clears the top rails and the VDD fingers
                # reach them
                set y1 $band_y1
                if {$strap_y1 < $band_y1} {
                    odb::dbSBox_create $swire $topmetal1 $x0 [expr {$strap_y1 - $arm_height}] $x1 $band_y1 STRIPE
                }
                set width [expr {$x1 - $x0}]
                # a multiple of 10 nm, so that the stacks at the fingers' centers stay on the grid
                set finger_width [expr {($rail_distance - $width - 5 * $finger_gap) / 40 * 10}]
                if {$name eq "VSS"} {
                    set finger_y0 [expr {$band_y0 + $arm_height + $finger_gap}]
                    set finger_y1 $y1
                    set arm_y0 [expr {$y1 - $arm_height}]
                    set arm_y1 $y1
                } else {
                    set finger_y0 $band_y0
                    set finger_y1 [expr {$y1 - $arm_height - $finger_gap}]
                    set arm_y0 $band_y0
                    set arm_y1 [expr {$band_y0 + $arm_height}]
                }
                set pieces [list [list $x0 $band_y0 $x1 $y1]]
                foreach side {-1 1} {
                    set edge [expr {$side < 0 ? $x0 : $x1}]
                    foreach k {1 3} {
                        set near [expr {$edge + $side * ($finger_gap + $k * ($finger_width + $finger_gap))}]
                        set far [expr {$near + $side * $finger_width}]
                        set finger [list [expr {min($near, $far)}] $finger_y0 [expr {max($near, $far)}] $finger_y1]
                        odb::dbSBox_create $swire $topmetal1 {*}$finger STRIPE
                        lappend pieces $finger
                    }
                }
                set reach [expr {$finger_gap + 3 * ($finger_width + $finger_gap) + $finger_width}]
                odb::dbSBox_create $swire $topmetal1 [expr {$x0 - $reach}] $arm_y0 [expr {$x1 + $reach}] $arm_y1 STRIPE
                incr straps
                set existing [expr {($x0 + $x1) / 2}]
                # where the band's pitch is below the default, the grid's own
                # stack under the strap, two TopVia1 cuts wide, gives way to
                # the band's single-cut ones, since at 1.2 um beside it their
                # TopVia1 cuts and Metal5 pads broke the spacing rules
                set replace [expr {$pitch < [supply_stacks_dbu $::env(STACK_PITCH)]}]
                if {$replace} {
                    set replaced {}
                    foreach rail $rails {
                        set y [lindex $rail 1]
                        if {$y - $top_reach >= $band_y0 && $y + $top_reach <= $y1} { lappend replaced $y }
                    }
                    foreach grid_swire [$net getSWires] {
                        foreach sbox [$grid_swire getWires] {
                            if {![$sbox isVia]} continue
                            lassign [$sbox getViaXY] via_x via_y
                            if {$via_x == $existing && $via_y in $replaced} { odb::dbSBox_destroy $sbox }
                        }
                    }
                }
                foreach piece $pieces {
                    lassign $piece px0 py0 px1 py1
                    set center [expr {($px0 + $px1) / 2}]
                    set steps [expr {(($px1 - $px0) / 2 - $top_reach) / $pitch}]
                    foreach rail $rails {
                        lassign $rail rx0 y rx1
                        if {$y - $top_reach < $py0 || $y + $top_reach > $py1} continue
                        for {set step -$steps} {$step <= $steps} {incr step} {
                            set x [expr {$center + $step * $pitch}]
                            if {($x == $existing && !$replace) || $x < $rx0 || $x > $rx1} continue
                            foreach via $stack_vias {
                                odb::dbSBox_create $swire $via $x $y STRIPE
                            }
                            foreach patch $patches {
                                lassign $patch layer a b c d
                                odb::dbSBox_create $swire $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] \
                                    [expr {$y + $d}] DRCFILL
                            }
                            incr stacks
                        }
                    }
                }
            }
        }
    }
    puts "supply_stacks: $straps straps with fingers, $stacks rail stacks added"
}

# signal nets with a wire in a band of the stacks
proc supply_stacks_nets {} {
    set margin [supply_stacks_dbu 1.0]
    set names {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        set near {}
        foreach area $::supply_stacks_areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
                lappend near [list $x0 [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
            }
        }
        if {$near eq ""} continue
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            foreach area $near {
                lassign $area x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend names [$net getName] }
    }
    return $names
}
