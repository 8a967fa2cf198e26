# Spare islands of muon_refit

# Write the rows and the blocked boxes for the site search: macros with their halos, and the keep-out
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
proc core_um {box} {
    global micron core_x0 core_y0
    lassign $box x1 y1 x2 y2
    list [expr {($x1 - $core_x0) / double($micron)}] [expr {($y1 - $core_y0) / double($micron)}] \
        [expr {($x2 - $core_x0) / double($micron)}] [expr {($y2 - $core_y0) / double($micron)}]
}
set geometry_file $env(STAGE_OUTPUT)_spare_geometry.txt
set geometry [open $geometry_file w]
puts $geometry "width [expr {[$core dx] / double($micron)}]"
puts $geometry "height [expr {[$core dy] / double($micron)}]"
puts $geometry "step $spare_raster_step"
puts $geometry "reach $spare_search_reach"
puts $geometry "island_width $spare_island_width"
puts $geometry "island_height [expr {2 * $row_height}]"
puts $geometry "candidate_pitch $spare_candidate_pitch"
foreach inst [macro_instances] {
    lassign [core_um [box_of $inst]] x1 y1 x2 y2
    puts $geometry [format "blocked %.3f %.3f %.3f %.3f" [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
        [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}
foreach row [$block getRows] {
    puts $geometry [format "row %.3f %.3f %.3f %.3f" {*}[core_um [box_of $row]]]
}
set core_width_um [expr {[$core dx] / double($micron)}]
puts $geometry [format "blocked %.3f 0 %.3f %.3f" [expr {$core_width_um - $keepout_width}] $core_width_um $keepout_height]

# Keep the islands out of the channel mouths, whose density limit a fixed cell may not break
foreach mouth $channel_mouths {
    lassign $mouth west east south north
    puts $geometry [format "clear %.3f %.3f %.3f %.3f" $west $south $east $north]
}

# Lines of islands: one along the middle of each lane's channel and of the north strip, two along
# lane 2's channel, which is too tall for one line to reach both its edges
set core_height_um [expr {[$core dy] / double($micron)}]
foreach {lane plan} $lanes {
    lassign [dict get $plan channel] bottom top
    set lines [expr {$top - $bottom > $spare_line_band ? 2 : 1}]
    for {set line 0} {$line < $lines} {incr line} {
        set height [expr {($top - $bottom) / double($lines)}]
        puts $geometry [format "line %.3f %.3f" [expr {$bottom + ($line + 0.5) * $height}] [expr {$height / 2.0}]]
    }
}
set strip_bottom [lindex [dict get $lanes 0 band] 1]
puts $geometry [format "line %.3f %.3f" [expr {($strip_bottom + $core_height_um) / 2.0}] [expr {($core_height_um - $strip_bottom) / 2.0}]]
close $geometry

# Find the island centres that reach every free site
set python python3
if {[info exists env(PYTHON_EXE)]} {
    set python $env(PYTHON_EXE)
}
set centres [exec $python $flow/spare_sites.py $geometry_file 2>@ stdout]
set centres [lmap {x y} $centres { list $x $y }]
puts "spares: [llength $centres] islands"

# Give the clock port that a register's clock pin reaches through clock gates and buffers
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Note the registers of the north strip by place and clock, for the island clocks there
set north_strip_floor [lindex [dict get $lanes 0 band] 1]
set north_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set y [expr {($y - $core_y0) / double($micron)}]
    if {$y < $north_strip_floor - $spare_clock_radius} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port in {clk hclk}} {
        lappend north_registers [list [expr {($x - $core_x0) / double($micron)}] $y $port]
    }
}

# Choose an island's clock: clk, or in the north strip the clock of most registers nearby
proc island_clock {x y} {
    global north_strip_floor north_registers spare_clock_radius
    if {$y < $north_strip_floor} {
        return clk
    }
    set counts {clk 0 hclk 0}
    foreach register $north_registers {
        lassign $register register_x register_y port
        if {abs($register_x - $x) + abs($register_y - $y) <= $spare_clock_radius} {
            dict incr counts $port
        }
    }
    expr {[dict get $counts hclk] > [dict get $counts clk] ? "hclk" : "clk"}
}

# Find the row that starts at a height, in database units
proc row_at {y} {
    global block
    foreach row [$block getRows] {
        lassign [box_of $row] x1 y1 x2 y2
        if {$y1 == $y} {
            lappend found $row
        }
    }
    return [expr {[info exists found] ? $found : {}}]
}

# Place a cell of an island, fixed, in the row's orientation
proc place_spare {name master_name x y} {
    global block micron
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set orientation ""
    foreach row [row_at $y] {
        lassign [box_of $row] x1 y1 x2 y2
        if {$x >= $x1 && $x + [$master getWidth] <= $x2} {
            set orientation [$row getOrient]
        }
    }
    if {$orientation eq ""} {
        error "spares: no row holds $name at ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) um"
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Island layout: two rows of cells, west to east, each cell with its tie net for every input
set island_rows {
    {{sdfrbpq sg13g2_sdfrbpq_1 {D lo0 SCD lo0 SCE lo0 RESET_B hi0}}
     {tiehi sg13g2_tiehi {}} {tielo sg13g2_tielo {}}
     {mux2 sg13g2_mux2_1 {A0 lo0 A1 lo0 S lo0}} {xor2 sg13g2_xor2_1 {A lo0 B lo0}}}
    {{nand2 sg13g2_nand2_1 {A lo1 B lo1}} {nand2 sg13g2_nand2_1 {A lo1 B lo1}}
     {tielo sg13g2_tielo {}}
     {nor2 sg13g2_nor2_1 {A lo1 B lo1}} {nor2 sg13g2_nor2_1 {A lo1 B lo1}}
     {inv sg13g2_inv_1 {A lo2}} {inv sg13g2_inv_1 {A lo2}}
     {tielo sg13g2_tielo {}}
     {aoi21 sg13g2_a21oi_1 {A1 lo2 A2 lo2 B1 lo2}} {oai21 sg13g2_o21ai_1 {A1 lo2 A2 lo2 B1 lo2}}
     {buf4 sg13g2_buf_4 {A lo3}} {tielo sg13g2_tielo {}} {dlygate sg13g2_dlygate4sd3_1 {A lo3}}
     {antenna sg13g2_antennanp {}}}
}

# Build each island at its centre, in the two rows about it, snapped to the site grid
set site_dbu [expr {round($site_width * $micron)}]
set row_dbu [expr {round($row_height * $micron)}]
set spare_cells 0
set island_names {}
set clock_counts {clk 0 hclk 0}
foreach centre $centres {
    lassign $centre x y
    set island [format "r%02dc%02d" [expr {int($y / $spare_grid)}] [expr {int($x / $spare_grid)}]]
    if {$island in $island_names} {
        error "spares: two islands in grid cell $island"
    }
    lappend island_names $island
    set bottom [expr {$core_y0 + (round($y / $row_height) - 1) * $row_dbu}]
    set west [expr {$core_x0 + round(($x - $spare_island_width / 2.0) / $site_width) * $site_dbu}]
    set counts {}
    set ties {}
    set loads {}
    set island_cells {}
    foreach row_cells $island_rows row_y [list $bottom [expr {$bottom + $row_dbu}]] {
        set cell_x $west
        foreach cell $row_cells {
            lassign $cell kind master_name pins
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [place_spare spare_${island}_${kind}_$index $master_name $cell_x $row_y]
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            lappend island_cells $inst
            incr spare_cells
            if {$kind in {tielo tiehi}} {
                set net [odb::dbNet_create $block spare_${island}_[string range $kind 3 end]$index]
                [$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
                dict set ties [string range $kind 3 end]$index $net
            }
            if {$kind eq "sdfrbpq"} {
                set clock [island_clock $x $y]
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                dict incr clock_counts $clock
            }
            foreach {pin tie} $pins {
                lappend loads [list $inst $pin $tie]
            }
        }
    }
    foreach load $loads {
        lassign $load inst pin tie
        [$inst findITerm $pin] connect [dict get $ties $tie]
    }

    # Keep the island's gates and tie nets from repair; the flop stays free for the clock tree
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
    foreach inst $island_cells {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }
}
global_connect
puts "spares: $spare_cells cells in [llength $island_names] islands, flops on clk [dict get $clock_counts clk], on hclk [dict get $clock_counts hclk]"
puts "spares: islands [join $island_names { }]"
