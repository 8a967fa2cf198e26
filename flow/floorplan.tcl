# Floorplan of muon_refit

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/views.tcl
source $flow/design.tcl
source $flow/geometry.tcl

# Make the die, the core and the rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts "floorplan: core $core_width x $core_height um, die $die_width x $die_height um"

# Put the signal tracks on the cells' grid, which the kit's default pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Block the keep-out for cells and for every layer below TopMetal2, out to the die's edges
set keepout [list [expr {$core_margin_x + $core_width - $keepout_width}] 0 $die_width [expr {$core_margin_y + $keepout_height}]]
odb::dbBlockage_create $block {*}[dbu_box $keepout]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[dbu_box $keepout]
}
puts "floorplan: keep-out [format_box $keepout] um, blocked for cells and on [llength $keepout_layers] layers"

# Place each lane's macros in its two rows, pins facing the channel, on the site grid; a macro
# shorter than its row stands at the row's back, so the rows in front of it open onto the channel
set row_depth [tcl::mathfunc::max {*}[lmap inst [macro_instances] { expr {[[$inst getMaster] getHeight] / double($micron)} }]]
set macro_count 0
foreach inst [macro_instances] {
    if {![regexp {^u_lane(\d)/(u_[a-z]+_table)\.} [$inst getName] -> lane table]} {
        error "macro [$inst getName] belongs to no lane table"
    }
    set row [dict get $tables $table row]
    set channel [dict get $lanes $lane channel]
    set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
    if {[dict get $lanes $lane above] eq $row} {
        set orientation R0
        set y [expr {[lindex $channel 1] + $row_depth - $height}]
    } else {
        set orientation MX
        set y [expr {[lindex $channel 0] - $row_depth}]
    }
    set x [expr {ceil(($core_margin_x + [dict get $tables $table west]) / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_margin_y + $y}]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    incr macro_count
}
puts "floorplan: $macro_count macros placed"

# Close the narrow seams between neighbouring macros to the vertical routing layers, which the
# global router otherwise counts as a passage of a few tracks and overfills
set seams 0
foreach west_macro [macro_instances] {
    lassign [box_of $west_macro] west_x1 west_y1 west_x2 west_y2
    foreach east_macro [macro_instances] {
        lassign [box_of $east_macro] east_x1 east_y1 east_x2 east_y2
        set gap [expr {$east_x1 - $west_x2}]
        if {$gap <= 0 || $gap > round($seam_width * $micron) || $east_y2 <= $west_y1 || $west_y2 <= $east_y1} {
            continue
        }
        set seam [list $west_x2 [expr {max($west_y1, $east_y1)}] $east_x1 [expr {min($west_y2, $east_y2)}]]
        foreach layer $seam_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$seam
        }
        incr seams
    }
}
puts "floorplan: $seams seams between macros closed on [join $seam_layers {, }]"

# Remove the rows under the macros and their halos, and cut them back from the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_dbu [dbu_box $keepout]
foreach row [$block getRows] {
    lassign [box_of $row] row_west row_south
    if {[boxes_overlap [box_of $row] $keepout_dbu]} {
        set site_dbu [[$row getSite] getWidth]
        set sites [expr {([lindex $keepout_dbu 0] - $row_west) / $site_dbu}]
        set name [$row getName]
        set orientation [$row getOrient]
        set row_site [$row getSite]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $row_site $row_west $row_south $orientation HORIZONTAL $sites $site_dbu
        }
    }
}
puts "floorplan: [llength [$block getRows]] row pieces left"

# Swap the flops for scan flops now: on IHP the scan swap fails once the power grid exists
source $flow/scan_swap.tcl

# Hold the channel mouths to a low density, so that north-south wiring keeps its room there
foreach mouth $channel_mouths {
    lassign $mouth west east south north
    set blockage [odb::dbBlockage_create $block {*}[dbu_box [core_box $west $south $east $north]]]
    $blockage setMaxDensity $channel_mouth_density
}

# Hold each lane's cells to its band; the channel ends stay open for the link registers at the
# west and the output formatter at the east, since a region admits no other cell
lassign $lane_region_x region_west region_east
dict for {lane spec} $lanes {
    lassign [dict get $spec band] south north
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region {*}[dbu_box [core_box $region_west $south $region_east $north]]
    $region setRegionType INCLUSIVE
    foreach inst [$block getInsts] {
        if {[string match u_lane$lane/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
        }
    }
    puts "floorplan: region lane$lane holds [llength [$region getRegionInsts]] cells"
}

# Place the pins by side: links and core clock west, results east, bus, test and scan north
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
dict for {lane spec} $lanes {
    lassign [dict get $spec channel] south north
    set_io_pin_constraint -pin_names [port_names [list link${lane}_*]] -region left:[expr {$core_margin_y + $south}]-[expr {$core_margin_y + $north}]
    if {$lane == 2} {
        lassign $result_window_lane2 south north
    }
    set_io_pin_constraint -pin_names [port_names [list res${lane}_*]] -region right:[expr {$core_margin_y + $south}]-[expr {$core_margin_y + $north}]
}
lassign $west_clock_pins patterns span
set_io_pin_constraint -pin_names [port_names $patterns] -region left:[expr {$core_margin_y + [lindex $span 0]}]-[expr {$core_margin_y + [lindex $span 1]}]
foreach {patterns span} $north_pins {
    set_io_pin_constraint -pin_names [port_names $patterns] -region top:[expr {$core_margin_x + [lindex $span 0]}]-[expr {$core_margin_x + [lindex $span 1]}]
}
if {![info exists pin_source]} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    puts "floorplan: [llength [$block getBTerms]] pins placed"
} else {
    # Copy every signal pin's shape and place from the floorplan whose abstract the grade keeps
    set channel [open $pin_source]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_section]} {
        error "floorplan: $pin_source has no PINS section"
    }
    set copied 0
    foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins_section] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
            $entry -> name layer_name x1 y1 x2 y2 x y]} {
            error "floorplan: cannot read the pin entry in $pin_source: $entry"
        }
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of $pin_source is not a port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    set signal_ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    if {$copied != $signal_ports} {
        error "floorplan: $copied pins copied from $pin_source for $signal_ports signal ports"
    }
    puts "floorplan: $copied pins copied from $pin_source"
}

# Build the first power grid
source $flow/power_grid.tcl

# Save the floorplan
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "floorplan: written to $env(STAGE_OUTPUT).odb and .def"
