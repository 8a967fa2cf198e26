# Steps shared by the station mask ECO stages

# Open the database of the stage before with the flow's settings, corners and constraints
set flow [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
source $flow/design.tcl
source $flow/parasitics.tcl
source $flow/geometry.tcl
source $flow/scan.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)
source $env(LAYOUT_HOOKS)
leave_noise_to_timing
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports
set started [clock seconds]

# The cells' fanout limit, which holds on every net
set max_fanout 8
set eco_prefix eco_

# Record of what each step added, removed, moved and rerouted
set record_channel [open $reports/record.tsv w]
proc record {step kind name} {
    puts $::record_channel "$step\t$kind\t$name"
}

# Give an instance by its plain name, in which brackets carry no escapes
proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Give a net's driving pin, or NULL
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin of [$inst getName] is not connected"
    }
    $iterm getNet
}

# Give an instance's centre in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# List the nets of a signal's buffer tree: the net itself and those behind buffers and pairs of
# inverters, which carry the same value
proc buffer_tree {net} {
    set nets [list $net]
    set inverted [list 0]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [load_pins [lindex $nets $index]] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [$inst findITerm X]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
                set flip 1
            } else {
                continue
            }
            if {[$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                lappend nets [$output getNet]
                lappend inverted [expr {[lindex $inverted $index] ^ $flip}]
            }
        }
    }
    lmap tree_net $nets polarity $inverted { if {$polarity} { continue } else { set tree_net } }
}

# Give the net of a signal's buffer tree nearest a place that can take more loads, so that a new
# load adds no long wire and breaks no fanout limit. A port's own net is never taken, since its
# wiring and loads are part of the abstract that the chip keeps.
proc tap {net place loads} {
    set best NULL
    set best_distance 1e9
    foreach candidate [buffer_tree $net] {
        if {[llength [load_pins $candidate]] + $loads > $::max_fanout || [llength [$candidate getBTerms]] > 0} {
            continue
        }
        set gap [nearest_pin $candidate $place]
        if {$gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net in the tree of [$net getName] takes $loads more loads"
    }
    return $best
}

proc centre_of_port {net} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Give the distance from a place to the nearest pin or port of a net
proc nearest_pin {net place} {
    set gap 1e9
    foreach iterm [$net getITerms] {
        set gap [expr {min($gap, [distance [centre [$iterm getInst]] $place])}]
    }
    if {[llength [$net getBTerms]] > 0} {
        set gap [expr {min($gap, [distance [centre_of_port $net] $place])}]
    }
    return $gap
}

# Make a cell and a net, and wire pins, keeping the touched nets for routing
set touched_nets {}
set added_cells {}
proc add_cell {step master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: could not make $name of $master"
    }
    lappend ::added_cells $inst
    record $step added $name
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: could not make net $name"
    }
    return $net
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# Move every load of a net to another net, but those of the listed cells
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [load_pins $from] {
        if {[$iterm getInst] in $keep} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        record netlist moved_pin "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]\t[plain_name [$from getName]]\t[plain_name [$to getName]]"
        incr moved
    }
    lappend ::touched_nets $from $to
    return $moved
}

set fill_count 0

# Rows by their height, with the plain fill cells in each, sorted along the row
proc index_rows {} {
    global block micron fill_cells row_of_y fill_by_row
    array unset row_of_y
    array unset fill_by_row
    foreach row [$block getRows] {
        set row_of_y([lindex [$row getOrigin] 1]) $row
        set fill_by_row([lindex [$row getOrigin] 1]) {}
    }
    foreach inst [$block getInsts] {
        if {[regexp "^${::eco_prefix}fill_(\\d+)\$" [$inst getName] -> number] && $number > $::fill_count} {
            set ::fill_count $number
        }
        if {[[$inst getMaster] getName] in $fill_cells} {
            set y [lindex [$inst getLocation] 1]
            if {[info exists fill_by_row($y)]} {
                set box [$inst getBBox]
                lappend fill_by_row($y) [list [$box xMin] [$box xMax] $inst]
            }
        }
    }
    foreach y [array names fill_by_row] {
        set fill_by_row($y) [lsort -integer -index 0 $fill_by_row($y)]
    }
}

# Place a new cell on fill cells only, as near a place as a run of fill allows, remove the fill
# under it and fill what is left of the removed cells again, so that no other cell moves
proc place_in_fill {step inst place} {
    global block micron fill_cells row_of_y fill_by_row fill_count
    lassign $place x y
    set x_dbu [expr {round($x * $micron)}]
    set y_dbu [expr {round($y * $micron)}]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    foreach row_y [array names fill_by_row] {
        set row $row_of_y($row_y)
        set height [[$row getSite] getHeight]
        set row_gap [expr {abs($row_y + $height / 2 - $y_dbu)}]
        if {$row_gap >= $best_cost} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]

        # Join adjacent fill cells into runs
        set runs {}
        set run {}
        foreach entry $fill_by_row($row_y) {
            lassign $entry left right cell
            if {[llength $run] > 0 && $left == [lindex $run 1]} {
                lset run 1 $right
                lset run 2 [concat [lindex $run 2] [list $entry]]
            } else {
                if {[llength $run] > 0} {
                    lappend runs $run
                }
                set run [list $left $right [list $entry]]
            }
        }
        if {[llength $run] > 0} {
            lappend runs $run
        }
        foreach run $runs {
            lassign $run left right
            if {$right - $left < $width} {
                continue
            }
            set position [expr {$x_dbu - $width / 2}]
            set position [expr {$origin + round(($position - $origin) / double($site)) * $site}]
            set position [expr {max($left, min($position, $right - $width))}]
            set cost [expr {abs($position + $width / 2 - $x_dbu) + $row_gap}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row_y $position $run]
            }
        }
    }
    if {[llength $best] == 0} {
        error "eco: no run of fill takes [$inst getName]"
    }
    lassign $best row_y position run
    set row $row_of_y($row_y)

    # Remove the fill under the cell, and fill the rest of the removed cells again
    set left_edge {}
    set right_edge {}
    set kept {}
    foreach entry $fill_by_row($row_y) {
        lassign $entry left right cell
        if {$right <= $position || $left >= $position + $width} {
            lappend kept $entry
            continue
        }
        if {$left_edge eq "" || $left < $left_edge} {
            set left_edge $left
        }
        if {$right_edge eq "" || $right > $right_edge} {
            set right_edge $right
        }
        record $step removed_fill [plain_name [$cell getName]]
        odb::dbInst_destroy $cell
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $position $row_y
    $inst setPlacementStatus PLACED
    set ::placed_at([$inst getName]) [list $position $row_y $width]
    record $step placed [format "%s\t%.2f\t%.2f" [plain_name [$inst getName]] [expr {$position / double($micron)}] [expr {$row_y / double($micron)}]]
    foreach {from to} [list $left_edge $position [expr {$position + $width}] $right_edge] {
        lappend kept {*}[fill_gap $step $row $from $to]
    }
    set fill_by_row($row_y) [lsort -integer -index 0 $kept]
}

# Fill a gap of a row with plain fill cells, widest first, and give their entries
proc fill_gap {step row from to} {
    global block fill_cells fill_count
    set row_y [lindex [$row getOrigin] 1]
    set entries {}
    while {$to - $from > 0} {
        foreach master_name $fill_cells {
            set master [[ord::get_db] findMaster $master_name]
            if {[$master getWidth] <= $to - $from} {
                break
            }
        }
        incr fill_count
        set name ${::eco_prefix}fill_$fill_count
        set cell [odb::dbInst_create $block $master $name]
        $cell setOrient [$row getOrient]
        $cell setLocation $from $row_y
        $cell setPlacementStatus PLACED
        record $step added_fill $name
        lappend entries [list $from [expr {$from + [$master getWidth]}] $cell]
        set from [expr {$from + [$master getWidth]}]
    }
    return $entries
}

# Place a new cell again after repair changed its size: fill the place that it leaves, and
# place it in fill anew
proc place_again {step inst} {
    global row_of_y fill_by_row
    lassign $::placed_at([$inst getName]) x y old_width
    set row $row_of_y($y)
    $inst setPlacementStatus NONE
    set fill_by_row($y) [lsort -integer -index 0 [concat $fill_by_row($y) [fill_gap $step $row $x [expr {$x + $old_width}]]]]
    record $step unplaced [plain_name [$inst getName]]
    place_in_fill $step $inst [list [expr {($x + $old_width / 2.0) / $::micron}] [expr {$y / double($::micron)}]]
}

# Tell whether repair moved or resized a placed cell
proc changed_by_repair {inst} {
    lassign $::placed_at([$inst getName]) x y width
    expr {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getWidth] != $width}
}

# Give the encoding of every routed signal net's wire, to find the nets that the router changed
proc wire_encodings {} {
    set lengths [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set wire [$net getWire]
            set encoding {}
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend encoding [$wire getOpcode $index] [$wire getData $index]
            }
            dict set lengths [$net getName] $encoding
        }
    }
    return $lengths
}

# Route the touched nets again from scratch, then the rest incrementally, and repair antennas;
# record the touched nets and every other net whose wire the router changed
proc route_touched {step} {
    global reports antenna_rounds antenna_diode antenna_margin
    set before [wire_encodings]
    set nets {}
    foreach net [lsort -unique $::touched_nets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        record $step rerouted [plain_name [$net getName]]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    puts "eco: $step leaves [detailed_route_num_drvs] violations after detailed routing"
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
        puts "eco: $step finds $antennas antenna violations in round $round"
        if {$antennas == 0} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    }
    set neighbours 0
    dict for {name length} [wire_encodings] {
        if {$name in $nets} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] != $length} {
            record $step rerouted_neighbour [plain_name $name]
            incr neighbours
        }
    }
    puts "eco: $step rerouted [llength $nets] touched nets and $neighbours neighbours"
    set ::touched_nets {}
}

# Keep every cell and net of the database from repair, so that only the new ones change
proc hold_existing {} {
    set cells 0
    foreach inst [$::block getInsts] {
        if {$inst ni $::added_cells} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    set nets 0
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL" && $net ni $::touched_nets} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "eco: $cells cells and $nets nets held from repair"
}

proc release_existing {} {
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
}

# Report setup at the slow corner and hold at the fast one
proc report_slack {label} {
    global reports
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${label}_hold.rpt
    puts [format "eco: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
