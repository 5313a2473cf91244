source flow/load.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# core size
# cells and macros fill 62% of a 3:2 core. The cells count as they are
# placed: plain flops as their scan twins, and a tie cell for every pin that
# a tie drives, since placement gives each load its own.
source flow/scan_cells.tcl
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
    }
    set copies 1
    if {$name in {sg13g2_tiehi sg13g2_tielo}} {
        set copies 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
    }
    set placed_area [expr {$placed_area + $copies * [master_area $master]}]
}
set utilization 0.62
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site $found }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
} else {
    set core_width [expr {sqrt(1.5 * $placed_area / $utilization)}]
}
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_width / 1.5 / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core %.2f x %.2f um, %.0f um2 placed, %.1f%% of the core" \
    $core_width $core_height $placed_area [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# margins of whole sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]

# tracks
# the cells' pins lie on 0.48 um columns and 0.42 um rows, which the
# platform's own track file misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0.0 -y_pitch 0.42 -y_offset 0.0
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.46 -y_pitch 2.28 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0
align_tracks

# macro rows
set macro_rows {
    R1 R0 {u_hold_0 u_hold_1 u_hold_2 u_hold_3}
    R2 MX {u_hold_4 u_hold_5 u_hold_6 u_hold_7}
    R3 R0 {u_context_0 u_context_1 u_bitmap_0 u_bitmap_1}
    R4 MX {u_bitmap_2 u_bitmap_3 u_sack_0 u_sack_1}
    R5 R0 {u_ssn_0 u_ssn_1 u_ssn_2 u_ssn_3}
    R6 MX {u_reorder_0 u_reorder_1 u_link_0 u_link_1}
}

proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

set row_band {}
set row_insts {}
foreach {row orient wrappers} $macro_rows {
    set insts [lmap wrapper $wrappers { find_macro $wrapper }]
    set band 0.0
    foreach inst $insts {
        set band [expr {max($band, [um [[$inst getMaster] getHeight]])}]
    }
    dict set row_band $row $band
    dict set row_insts $row $insts
}
set in_rows [llength [concat {*}[dict values $row_insts]]]
set all_macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$in_rows != $all_macros} { error "floorplan: $all_macros macros, $in_rows of them in the rows" }

# rows R2 and R3, and R4 and R5, stand back to back. The pair gap is twice
# the halo, so no cell row is left between them, but north-south wires
# through the row gaps can jog there on Metal3 and Metal5. Macros in a row
# stand at least 40 um apart, two halos and 20 um of wires.
set halo 10.0
set pair_gap [expr {2 * $halo}]
set macro_gap 40.0

# the three channels share the height that the rows leave in the plan's
# ratio P : T : S = 340 : 760 : 220.
set free_height [expr {$core_height - [tcl::mathop::+ {*}[dict values $row_band]] - 2 * $pair_gap}]
set channel_p [expr {$free_height * 340.0 / 1320.0}]
set channel_t [expr {$free_height * 760.0 / 1320.0}]
set channel_s [expr {$free_height * 220.0 / 1320.0}]

set top $core_y1
dict set row_top R1 $top
set top [expr {$top - [dict get $row_band R1]}]
set channel_p_top $top
set top [expr {$top - $channel_p}]
set channel_p_bottom $top
dict set row_top R2 $top
set top [expr {$top - [dict get $row_band R2] - $pair_gap}]
dict set row_top R3 $top
set top [expr {$top - [dict get $row_band R3]}]
set channel_t_top $top
set top [expr {$top - $channel_t}]
set channel_t_bottom $top
dict set row_top R4 $top
set top [expr {$top - [dict get $row_band R4] - $pair_gap}]
dict set row_top R5 $top
set top [expr {$top - [dict get $row_band R5]}]
set channel_s_top $top
set top [expr {$top - $channel_s}]
set channel_s_bottom $top
dict set row_top R6 $top

if {$center_y < $channel_t_bottom + 20 || $center_y > $channel_t_top - 20} {
    error "floorplan: the center line y = $center_y misses channel T ($channel_t_bottom to $channel_t_top)"
}

# pass-through corridor
# 200 um wide, ending 240 um short of the east edge, east of every row.
set corridor_x1 [expr {$core_x1 - 240.0}]
set corridor_x0 [expr {$corridor_x1 - 200.0}]

# the four inner rows, which stand between two channels, are spread from
# the west edge to the corridor with equal gaps, so that their gaps are
# wide and those of the back-to-back pairs overlap. R1 and R6 at the die
# edges carry no north-south wires and are packed from the west with the
# least gap, leaving room east of R6 for the south pins. R0 macros face the
# channel below with their pin edge, MX macros the channel above, so each
# row is aligned on its channel side.
set grid [$tech getManufacturingGrid]
set spread_rows {R2 R3 R4 R5}
foreach {row orient wrappers} $macro_rows {
    set insts [dict get $row_insts $row]
    set widths [lmap inst $insts {um [[$inst getMaster] getWidth]}]
    set gap $macro_gap
    if {$row in $spread_rows} {
        set room [expr {$corridor_x0 - $halo - $core_x0 - [tcl::mathop::+ {*}$widths]}]
        set gap [expr {max($macro_gap, floor($room / ([llength $insts] - 1)))}]
    }
    set x $core_x0
    set band_top [dict get $row_top $row]
    set band_bottom [expr {$band_top - [dict get $row_band $row]}]
    foreach inst $insts width $widths {
        set height [um [[$inst getMaster] getHeight]]
        if {$orient eq "R0"} {
            set y $band_bottom
        } else {
            set y [expr {$band_top - $height}]
        }
        set x_dbu [expr {int(round($x * $dbu / $grid)) * $grid}]
        set y_dbu [expr {int(round($y * $dbu / $grid)) * $grid}]
        $inst setOrient $orient
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $gap}]
    }
    set row_end [expr {$x - $gap}]
    if {$row_end > $corridor_x0 - $halo + 0.01} {
        error "floorplan: row $row ends at $row_end, inside the corridor from $corridor_x0"
    }
    puts [format "row %s: %d macros, gaps %.1f um, east end %.1f um" $row [llength $insts] $gap $row_end]
    dict set row_east $row $row_end
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# the 40 um gaps between the macros of R1 and R6 hold 20 um of cell rows
# shut in by the die edge, and with each rail's straps 80 um apart only one
# rail may have a via stack there. Cells in such a gap saw the block's worst
# drop (22.7 mV at peak on rtl-21), so the gaps are kept free of cells.
set pockets 0
foreach {row orient wrappers} $macro_rows {
    if {$row in $spread_rows} continue
    set boxes [lsort -integer -index 0 [lmap inst [dict get $row_insts $row] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set y0 [expr {min([lindex $left 1], [lindex $right 1])}]
        set y1 [expr {max([lindex $left 3], [lindex $right 3])}]
        odb::dbBlockage_create $block [lindex $left 2] $y0 [lindex $right 0] $y1
        incr pockets
    }
}
puts "floorplan: $pockets macro gaps of the edge rows blocked"

# pins
set west_pins [get_ports -filter "direction == input" west_*]
lappend west_pins {*}[get_ports -filter "direction == output" west_*]
set_io_pin_constraint -pin_names $west_pins -region left:$channel_p_bottom-$channel_p_top
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_en scan_in*}] \
    -region left:$channel_t_bottom-$channel_t_top
set_io_pin_constraint -pin_names [get_ports {east_tvalid east_tdata* east_tkeep* east_tlast east_tuser* east_tready}] \
    -region right:$channel_p_bottom-$channel_p_top
set_io_pin_constraint -pin_names [get_ports east_desc_*] \
    -region right:$channel_s_bottom-$channel_s_top
set_io_pin_constraint -pin_names [get_ports scan_out*] \
    -region right:$channel_t_bottom-$channel_t_top
set_io_pin_constraint -pin_names [get_ports {txbus_in* tx_rst_n}] \
    -region top:$corridor_x0-$corridor_x1
set_io_pin_constraint -pin_names [get_ports txbus_out*] \
    -region bottom:$corridor_x0-$corridor_x1
set south_x0 [expr {[dict get $row_east R6] + $halo}]
set_io_pin_constraint -pin_names [get_ports south_*] \
    -region bottom:$south_x0-[expr {$corridor_x0 - $halo}]

# clk enters on the center line, tx_clk in the middle of the corridor
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal3 -location [list [um [$die xMin]] $center_y] -force_to_die_boundary
place_pin -pin_name tx_clk -layer Metal2 \
    -location [list [expr {($corridor_x0 + $corridor_x1) / 2.0}] [um [$die yMax]]] -force_to_die_boundary
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

# pass-through stages
# stage 1 is the set of flops that txbus_in loads, stage 2 the set that
# drives txbus_out. Each is held in the corridor's part of its channel.
proc stage_flops {ports direction} {
    set flops {}
    foreach port $ports {
        set net [[$::block findBTerm [get_name $port]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} continue
            if {[$iterm getIoType] eq $direction} { lappend flops $inst }
        }
    }
    return $flops
}

proc hold_in_region {name flops x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [expr {int($x0 * $::dbu)}] [expr {int($y0 * $::dbu)}] \
        [expr {int($x1 * $::dbu)}] [expr {int($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops { $group addInst $flop }
}

foreach {name ports direction channel_bottom channel_top} [list \
        tx_stage_1 [get_ports txbus_in*] INPUT $channel_p_bottom $channel_p_top \
        tx_stage_2 [get_ports txbus_out*] OUTPUT $channel_s_bottom $channel_s_top] {
    set flops [stage_flops $ports $direction]
    hold_in_region $name $flops $corridor_x0 [expr {$channel_bottom + $halo}] $corridor_x1 [expr {$channel_top - $halo}]
    puts "region $name: [llength $flops] flops"
}

# reset synchronizers
# Every core unit has its own synchronizer, which the placer keeps beside the
# flops it releases. The transmit one is held at the middle of the corridor,
# between the two pass-through stages that it releases.
proc reset_flops {port} {
    set flops {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    return $flops
}
set corridor_x [expr {($corridor_x0 + $corridor_x1) / 2.0}]
set flops [reset_flops tx_rst_n]
hold_in_region tx_reset $flops \
    [expr {$corridor_x - 20}] [expr {$center_y - 20}] [expr {$corridor_x + 20}] [expr {$center_y + 20}]
puts "region tx_reset: [llength $flops] flops"

# the flops that each raw reset clears directly, for the layout constraints
set record [open $build/reset_synchronizers.tcl w]
puts $record [list set reset_synchronizers [dict create \
    rst_n [lmap flop [reset_flops rst_n] {$flop getName}] \
    tx_rst_n [lmap flop [reset_flops tx_rst_n] {$flop getName}]]]
close $record

# sram read registers
# Every read port of a macro feeds its own register with no logic between,
# because the slow-corner clock-to-output leaves about 0.5 ns of the cycle.
# Each register is held in a strip along the macro's pin edge, the first
# five cell rows beyond the halo, and the strip is cut into pieces about
# 100 um wide so that a register sits under its own pin. The read nets are
# marked dont_touch once the scan flops are in, so that no repair puts a
# buffer on them.
set read_rows 5
set read_piece 100.0
set read_nets {}
proc row_edge {y direction} {
    set rows [expr {($y - $::core_y0) / $::row_height}]
    set rows [expr {$direction eq "down" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
    return [expr {$::core_y0 + $rows * $::row_height}]
}
set read_regions 0
foreach {row orient wrappers} $macro_rows {
    foreach wrapper $wrappers {
        set macro [find_macro $wrapper]
        set box [$macro getBBox]
        if {$orient eq "R0"} {
            set strip_y1 [row_edge [expr {[um [$box yMin]] - $halo}] down]
            set strip_y0 [expr {$strip_y1 - $read_rows * $row_height}]
        } else {
            set strip_y0 [row_edge [expr {[um [$box yMax]] + $halo}] up]
            set strip_y1 [expr {$strip_y0 + $read_rows * $row_height}]
        }
        set x0 [um [$box xMin]]
        set width [um [$box getDX]]
        set pieces [expr {max(1, int(round($width / $read_piece)))}]
        set piece_flops [lrepeat $pieces {}]
        foreach iterm [$macro getITerms] {
            if {![string match {?_DOUT*} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set loads [lmap load [$net getITerms] {
                if {[$load isInputSignal]} { set load } else { continue }
            }]
            set load [lindex $loads 0]
            if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isSequential]
                || [[$load getMTerm] getName] ne "D"} {
                error "floorplan: $wrapper [[$iterm getMTerm] getName] does not feed one register's D alone"
            }
            set pin [$iterm getBBox]
            set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set piece [expr {min($pieces - 1, int(($x - $x0) / ($width / $pieces)))}]
            lset piece_flops $piece [concat [lindex $piece_flops $piece] [list [$load getInst]]]
            lappend read_nets $net
        }
        for {set piece 0} {$piece < $pieces} {incr piece} {
            set flops [lindex $piece_flops $piece]
            if {![llength $flops]} continue
            hold_in_region "read_${wrapper}_$piece" $flops \
                [expr {$x0 + $piece * $width / $pieces}] $strip_y0 \
                [expr {$x0 + ($piece + 1) * $width / $pieces}] $strip_y1
            incr read_regions
        }
    }
}
puts "sram read registers: [llength $read_nets] in $read_regions regions"

# scan flops
source flow/scan_swap.tcl
foreach net $read_nets { $net setDoNotTouch 1 }

# floorplan record
set record [open $build/floorplan_vars.tcl w]
foreach name {utilization core_x0 core_y0 core_x1 core_y1 center_y halo macro_gap pair_gap
              channel_p_top channel_p_bottom channel_t_top channel_t_bottom
              channel_s_top channel_s_bottom corridor_x0 corridor_x1} {
    puts $record [list set $name [set $name]]
}
close $record

write_db $build/floorplan.odb
write_def $build/floorplan.def
