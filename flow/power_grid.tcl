# First power grid

# Join the supply pins of cells and macros to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on Metal1 and straps on both top metals; Metal5 runs parallel to the rails and
# cannot join them, so Metal5 straps stand only over the macros
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $topmetal1_strap width] -pitch [dict get $topmetal1_strap pitch] -offset [dict get $topmetal1_strap offset]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [dict get $topmetal2_strap width] -pitch [dict get $topmetal2_strap pitch] -offset [dict get $topmetal2_strap offset]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross every macro's Metal4 supply pins with Metal5 straps; the core grid runs up to the macro
# edges, since a halo there left rails beside the shorter 64x64 macros unconnected
define_pdn_grid -name macro_grid -macro -default -halo 0
add_pdn_stripe -grid macro_grid -layer Metal5 -width [dict get $macro_strap width] -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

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

# Make the taps from the chip ring: pins on the outermost TopMetal2 straps of each rail, three north and two south
set topmetal2 [$tech findLayer TopMetal2]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $topmetal2} {
                lappend straps $shape
            }
        }
    }
    set straps [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]}}}} $straps]
    set tap_port [odb::dbBTerm_create $net [$net getName]]
    $tap_port setSigType [$net getSigType]
    $tap_port setIoType INOUT
    $tap_port setSpecial
    foreach {strap positions} [list [lindex $straps end] $taps_north [lindex $straps 0] $taps_south] {
        foreach x $positions {
            set center [expr {round(($core_margin_x + $x) * $micron)}]
            set half [expr {round($tap_length * $micron / 2)}]
            if {$center - $half < [$strap xMin] || $center + $half > [$strap xMax]} {
                error "power grid: tap at x $x um lies off the [$net getName] strap at y [expr {[$strap yMin] / double($micron)}] um"
            }
            set tap [odb::dbBPin_create $tap_port]
            odb::dbBox_create $tap $topmetal2 [expr {$center - $half}] [$strap yMin] [expr {$center + $half}] [$strap yMax]
            $tap setPlacementStatus FIRM
        }
    }
    puts "power grid: [$net getName] taps at y [expr {[[lindex $straps end] yMin] / double($micron)}] and [expr {[[lindex $straps 0] yMin] / double($micron)}] um"
}
