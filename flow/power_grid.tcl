# Power grid

# Join the supply pins of cells and macros to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on Metal1 and straps on both top metals. Metal5 runs parallel to the rails and can
# join them only at the TopMetal1 stacks, so Metal5 straps stand only over the macros: in a trial
# run, core Metal5 straps changed the worst drop by under 0.2 mV and more than doubled the
# overflow of global routing.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $topmetal1_strap width] -pitch [dict get $topmetal1_strap pitch] -offset [dict get $topmetal1_strap offset]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [dict get $topmetal2_strap width] -pitch [dict get $topmetal2_strap pitch] -offset [dict get $topmetal2_strap offset]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross every macro's Metal4 supply pins with Metal5 straps; the core grid runs up to the macro
# edges, since a halo there left rails beside the shorter 64x64 macros unconnected
define_pdn_grid -name macro_grid -macro -default -halo 0
add_pdn_stripe -grid macro_grid -layer Metal5 -width [dict get $macro_strap width] -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Reach the first rail above the keep-out. The generator ends the TopMetal1 straps there one rail
# of their net short, since a stack on the first rail would come within spacing of the keep-out.
# That VDD rail was then fed along Metal1 from west of the keep-out, 2 mV worse than any other row.
# Under each such strap a Metal2 link joins the first rail to the stack on the next rail of the net.
set keepout_dbu [dbu_box $keepout]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set topmetal1 [$tech findLayer TopMetal1]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set rails {}
    set straps {}
    set first_vias {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via ne "NULL" && [$via getBottomLayer] eq $metal1} {
                    lappend first_vias [list $swire $shape]
                }
            } elseif {[$shape getTechLayer] eq $metal1} {
                lappend rails $shape
            } elseif {[$shape getTechLayer] eq $topmetal1} {
                lappend straps $shape
            }
        }
    }
    foreach strap $straps {
        if {[$strap xMin] < [lindex $keepout_dbu 0] || [$strap yMin] < [lindex $keepout_dbu 3] ||
            [$strap yMin] > [lindex $keepout_dbu 3] + round(10 * $micron)} {
            continue
        }
        set center [expr {([$strap xMin] + [$strap xMax]) / 2}]

        # Find the strap's lowest Via1 array, and the rails of the net between it and the keep-out
        set lowest ""
        foreach entry $first_vias {
            lassign $entry swire via
            lassign [$via getViaXY] x y
            if {$x == $center && ($lowest eq "" || $y < [lindex [[lindex $lowest 1] getViaXY] 1])} {
                set lowest $entry
            }
        }
        if {$lowest eq ""} {
            error "power grid: the [$net getName] strap at x [expr {$center / double($micron)}] um has no stack"
        }
        lassign $lowest swire via
        set block_via [$via getBlockVia]
        lassign [$via getViaXY] x top_y
        set half_width 0
        foreach box [$block_via getBoxes] {
            if {[$box getTechLayer] eq $metal2} {
                set half_width [expr {max($half_width, [$box getDX] / 2)}]
            }
        }
        foreach rail $rails {
            set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            if {$rail_y <= [lindex $keepout_dbu 3] || $rail_y >= $top_y || [$rail xMax] < $center + $half_width} {
                continue
            }
            odb::dbSBox_create $swire $block_via $center $rail_y STRIPE
            odb::dbSBox_create $swire $metal2 [expr {$center - $half_width}] [expr {$rail_y - round(0.145 * $micron)}] \
                [expr {$center + $half_width}] [expr {$top_y + round(0.145 * $micron)}] STRIPE
            puts [format "power grid: %s rail at y %.2f um linked on Metal2 (%.2f um wide) to the stack at y %.2f um, x %.2f um" \
                [$net getName] [expr {$rail_y / double($micron)}] [expr {2 * $half_width / double($micron)}] \
                [expr {$top_y / double($micron)}] [expr {$center / double($micron)}]]
        }
    }
}

# Stop if any grid shape below TopMetal2 reaches into the keep-out
set keepout_dbu [dbu_box $keepout]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[boxes_overlap [shape_box $shape] $keepout_dbu] && ([$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2")} {
                error "power grid: [$net getName] has a shape below TopMetal2 in the keep-out at [shape_box $shape]"
            }
        }
    }
}

# Make the taps from the chip ring, three on the north edge and two on the south, each a TopMetal2
# pin at the die edge. VSS has the outermost straps, so its pins sit on stubs from them. A VDD stub
# would have to cross that VSS strap, so each VDD pin is joined instead through a wide piece of
# TopMetal1 laid over a VDD TopMetal1 strap, which passes under the VSS strap to the outermost VDD
# strap; the VDD pin then takes the nearest VDD TopMetal1 strap, and the VSS pin stands beside it.
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set die_top [[$block getDieArea] yMax]
if {$tap_width > $top_metal_slit_width} {
    error "power grid: taps of $tap_width um would need slits, which the kit asks for over $top_metal_slit_width um"
}
set half [expr {round($tap_width * $micron / 2)}]
set gap [expr {round($tap_strap_spacing * $micron)}]
set depth [expr {round($tap_pin_depth * $micron)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# Find each rail's straps on a layer, and the grid's largest TopVia2 array
proc rail_shapes {net layer} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
                lappend shapes $shape
            }
        }
    }
    return $shapes
}
set top_via ""
foreach via [$block getVias] {
    if {[[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1" &&
        ($top_via eq "" || [[$via getBBox] getDX] > [[$top_via getBBox] getDX])} {
        set top_via $via
    }
}
if {$top_via eq ""} {
    error "power grid: the grid has no TopVia2 array to join the VDD taps with"
}
set via_width [[$top_via getBBox] getDX]
set via_height [[$top_via getBBox] getDY]
set via_pitch_x [expr {$via_width + round(1.1 * $micron)}]
set via_pitch_y [expr {$via_height + round(1.1 * $micron)}]

# Fill a box with TopVia2 arrays, spaced so that cuts of neighbouring arrays keep their spacing
proc fill_top_vias {swire box} {
    global top_via via_width via_height via_pitch_x via_pitch_y
    lassign $box x1 y1 x2 y2
    set columns [expr {max(1, ($x2 - $x1 + $via_pitch_x - $via_width) / $via_pitch_x)}]
    set rows [expr {max(1, ($y2 - $y1 + $via_pitch_y - $via_height) / $via_pitch_y)}]
    set x0 [expr {($x1 + $x2 - ($columns - 1) * $via_pitch_x) / 2}]
    set y0 [expr {($y1 + $y2 - ($rows - 1) * $via_pitch_y) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            odb::dbSBox_create $swire $top_via [expr {$x0 + $column * $via_pitch_x}] [expr {$y0 + $row * $via_pitch_y}] STRIPE
        }
    }
    expr {$rows * $columns}
}

# Find the outermost TopMetal2 strap of each rail at each edge
foreach {name net} [list VDD $vdd VSS $vss] {
    set straps [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]}}}} [rail_shapes $net $topmetal2]]
    set outer($name,north) [lindex $straps end]
    set outer($name,south) [lindex $straps 0]
}
if {[$outer(VSS,north) yMin] < [$outer(VDD,north) yMin] || [$outer(VSS,south) yMin] > [$outer(VDD,south) yMin]} {
    error "power grid: VSS does not have the outermost TopMetal2 straps, which the taps assume"
}
set vdd_columns [lmap shape [rail_shapes $vdd $topmetal1] { expr {([$shape xMin] + [$shape xMax]) / 2} }]

# Make the pins
foreach {name net} [list VDD $vdd VSS $vss] {
    set port($name) [odb::dbBTerm_create $net $name]
    $port($name) setSigType [$net getSigType]
    $port($name) setIoType INOUT
    $port($name) setSpecial
    set tap_wires($name) [odb::dbSWire_create $net ROUTED]
}
proc make_pin {name box} {
    global port topmetal2
    set pin [odb::dbBPin_create $port($name)]
    odb::dbBox_create $pin $topmetal2 {*}$box
    $pin setPlacementStatus FIRM
}

foreach {side positions} [list north $taps_north south $taps_south] {
    foreach x $positions {
        set planned [expr {round(($core_margin_x + $x) * $micron)}]

        # Put the VDD pin on the nearest VDD TopMetal1 strap, and the VSS pin beside it
        set column [lindex [lsort -command [list apply {{planned a b} { expr {abs($a - $planned) - abs($b - $planned)}}} $planned] $vdd_columns] 0]
        set side_step [expr {$column > $planned ? -1 : 1}]
        set vss_center [expr {$column + $side_step * (2 * $half + $gap + round(5 * $micron))}]
        set vss_strap $outer(VSS,$side)
        set vdd_strap $outer(VDD,$side)
        if {$vss_center - $half < [$vss_strap xMin] || $vss_center + $half > [$vss_strap xMax]} {
            error "power grid: VSS tap near x $x um lies off the VSS strap"
        }
        if {$side eq "north"} {
            set vss_stub [list [expr {$vss_center - $half}] [$vss_strap yMin] [expr {$vss_center + $half}] $die_top]
            set vss_pin [list [expr {$vss_center - $half}] [expr {$die_top - $depth}] [expr {$vss_center + $half}] $die_top]
            set vdd_top [list [expr {$column - $half}] [expr {[$vss_strap yMax] + $gap}] [expr {$column + $half}] $die_top]
            set vdd_pin [list [expr {$column - $half}] [expr {$die_top - $depth}] [expr {$column + $half}] $die_top]
            set jumper [list [expr {$column - $half}] [$vdd_strap yMin] [expr {$column + $half}] $die_top]
        } else {
            set vss_stub [list [expr {$vss_center - $half}] 0 [expr {$vss_center + $half}] [$vss_strap yMax]]
            set vss_pin [list [expr {$vss_center - $half}] 0 [expr {$vss_center + $half}] $depth]
            set vdd_top [list [expr {$column - $half}] 0 [expr {$column + $half}] [expr {[$vss_strap yMin] - $gap}]]
            set vdd_pin [list [expr {$column - $half}] 0 [expr {$column + $half}] $depth]
            set jumper [list [expr {$column - $half}] 0 [expr {$column + $half}] [$vdd_strap yMax]]
        }

        # Draw the VSS stub and pin
        odb::dbSBox_create $tap_wires(VSS) $topmetal2 {*}$vss_stub STRIPE
        make_pin VSS $vss_pin

        # Draw the VDD pin's TopMetal2, the TopMetal1 under it, and the arrays between them
        odb::dbSBox_create $tap_wires(VDD) $topmetal2 {*}$vdd_top STRIPE
        odb::dbSBox_create $tap_wires(VDD) $topmetal1 {*}$jumper STRIPE
        set cuts [fill_top_vias $tap_wires(VDD) $vdd_top]
        make_pin VDD $vdd_pin
        puts [format "power grid: %s taps at x %.2f (VDD) and %.2f (VSS) um, %d TopVia2 arrays under the VDD pin" \
            $side [expr {$column / double($micron)}] [expr {$vss_center / double($micron)}] $cuts]
    }
}
