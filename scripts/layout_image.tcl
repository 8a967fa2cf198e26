# Layout picture

# Read the views as the flow does, and the layout
set flow flow
source $flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_def $env(LAYOUT_DEF)
source $flow/geometry.tcl

# Draw the lane regions again where placement has released them, from the same settings
lassign $lane_region_x region_west region_east
dict for {lane spec} $lanes {
    if {[$block findRegion lane$lane] eq "NULL"} {
        lassign [dict get $spec band] south north
        set region [odb::dbRegion_create $block lane$lane]
        odb::dbBox_create $region {*}[dbu_box [core_box $region_west $south $region_east $north]]
    }
}

# Hide the supply wiring, which covers the cells, and colour each lane's cells; a routed picture
# shows the signal wires instead
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[info exists env(LAYOUT_ROUTED)]} {
    gui::set_display_controls "Instances/StdCells/*" visible false
} else {
    gui::set_display_controls "Misc/Regions" visible true
    dict for {lane spec} $lanes {
        select -type Inst -name "u_lane$lane/*" -highlight $lane
    }
}

# Mark the spare cells in cyan on request, which stands out from the routed wires
if {[info exists env(LAYOUT_MARK_SPARES)] && $env(LAYOUT_MARK_SPARES)} {
    set spares [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_*]]
    if {$spares == 0} {
        error "layout picture: no spare_* instance to mark in $env(LAYOUT_DEF)"
    }
    select -type Inst -name "spare_*" -highlight 2
    puts "layout picture: $spares spare cells marked"
}

# Save the whole die
lassign [shape_box [$block getDieArea]] west south east north
set resolution [expr {[info exists env(LAYOUT_RESOLUTION)] ? $env(LAYOUT_RESOLUTION) : 3.5}]
save_image -area [lmap value [list $west $south $east $north] { expr {$value / double($micron)} }] \
    -resolution $resolution $env(LAYOUT_IMAGE)
puts "layout picture written to $env(LAYOUT_IMAGE)"
