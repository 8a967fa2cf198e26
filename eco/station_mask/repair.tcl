# Station mask ECO: timing repair of what changed

source [file join [file dirname [info script]] eco_steps.tcl]

# Take the cells that the edit added from its record
set edit_record [file rootname $env(STAGE_INPUT)]_reports/record.tsv
set channel [open $edit_record]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] step kind name
    if {$kind eq "added"} {
        lappend added_cells [find_cell $name]
    }
}
close $channel
if {[llength $added_cells] == 0} {
    error "eco: $edit_record names no added cell"
}
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    set placed_at([$inst getName]) [list $x $y [[$inst getMaster] getWidth]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [$iterm getNet]
        }
    }
}
set free_nets [lsort -unique $touched_nets]
set touched_nets {}
puts "eco: [llength $added_cells] cells of the edit, on [llength $free_nets] nets"

# Time the routed edit on extracted wires
read_extracted_wires
report_slack edit

# Repair setup on the new nets alone
global_route -start_incremental
index_rows
set touched_nets $free_nets
hold_existing
set touched_nets {}
foreach inst $added_cells {
    $inst setPlacementStatus LOCKED
}
repair_timing -setup -skip_pin_swap
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}
set repaired {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && $inst ni $added_cells} {
        lappend repaired $inst
    }
}
release_existing

# Place what repair changed and added, in fill
proc take_touched {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend ::touched_nets [$iterm getNet]
        }
    }
}
foreach inst $added_cells {
    if {[info exists placed_at([$inst getName])] && [changed_by_repair $inst]} {
        record repair changed "[plain_name [$inst getName]]\t[[$inst getMaster] getName]\t[$inst getLocation]"
        place_again repair $inst
        take_touched $inst
    }
}
foreach inst $repaired {
    record repair added [plain_name [$inst getName]]
    place_in_fill repair $inst [centre $inst]
    take_touched $inst
    lappend added_cells $inst
}
puts "eco: setup repair added [llength $repaired] cells"
global_connect
check_placement -verbose
route_touched setup_repair

# Repair hold by hand, since every free site holds fill and the resizer finds no room: a delay cell,
# named as the flow names hold cells, ahead of each endpoint on a new net whose hold slack is under the margin, placed in fill, routed
# and timed again on extracted wires, for a few rounds
set free_names [lmap net $free_nets { $net getName }]
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
    read_extracted_wires
    set short {}
    set left {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getName] in $free_names} {
            lappend short [list $pin $slack]
        } else {
            lappend left [format "%s %.3f" [get_full_name $pin] $slack]
        }
    }
    if {[llength $left] > 0} {
        puts "eco: hold round $round leaves [llength $left] endpoints of unchanged nets under the margin: [lrange $left 0 9]"
    }
    puts "eco: hold round $round finds [llength $short] endpoints of new nets under the margin of $hold_margin ns"
    if {[llength $short] == 0} {
        break
    }
    global_route -start_incremental
    index_rows
    foreach entry $short {
        lassign $entry pin slack
        set deficit [expr {$hold_margin - $slack}]
        if {$deficit <= 0.04} {
            set delay_cell sg13g2_buf_1
        } elseif {$deficit <= 0.12} {
            set delay_cell sg13g2_dlygate4sd1_1
        } else {
            set delay_cell sg13g2_dlygate4sd3_1
        }
        set load [sta::sta_to_db_pin $pin]
        set place [centre [$load getInst]]
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold -net_name hold_net \
            -location $place]
        set inst [$block findInst [get_name $buffer]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend free_names [[$iterm getNet] getName]
            }
        }
        record hold added [$inst getName]
        place_in_fill hold $inst $place
        take_touched $inst
        lappend added_cells $inst
        puts [format "eco: %s, a %s, ahead of %s with %.3f ns of hold slack" [$inst getName] $delay_cell [get_full_name $pin] $slack]
    }
    global_connect
    check_placement -verbose
    route_touched hold_repair_$round
}
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
close $record_channel

# Sum up what the ECO changed over both stages, as the figures that its sign-off bounds
set added {}
set removed_fill {}
set rerouted {}
set sinks {}
foreach file [list $edit_record $reports/record.tsv] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        lassign [split $line \t] step kind name
        switch -- $kind {
            added { lappend added $name }
            removed_fill { if {![string match ${eco_prefix}fill_* $name]} { lappend removed_fill $name } }
            rerouted - rerouted_neighbour { lappend rerouted $name }
            sink { lappend sinks $name }
        }
    }
    close $channel
}
set added [lmap name [lsort -unique $added] { if {[$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} { set name } else { continue } }]
set rerouted [lsort -unique $rerouted]
set fill_added [llength [lmap inst [$block getInsts] { if {[string match ${eco_prefix}fill_* [$inst getName]]} { set inst } else { continue } }]]
set channel [open $reports/summary.tsv w]
foreach {figure value} [list cells_added [llength $added] fill_removed [llength [lsort -unique $removed_fill]] fill_added $fill_added \
    nets_rerouted [llength $rerouted] clock_sinks_added [llength $sinks]] {
    puts $channel "$figure\t$value"
    puts "eco: $figure $value"
}
close $channel
set channel [open $reports/removed_fill.txt w]
puts $channel [join [lsort -unique $removed_fill] \n]
close $channel
puts "eco: written to $env(STAGE_OUTPUT).odb after [expr {[clock seconds] - $started}] s"

# Report the wiring and the timing on extracted wires
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $routing_violations routing violations, [check_antennas -report_file $reports/antenna.rpt] antenna violations, [count_wiring_faults] wiring faults"
read_extracted_wires
report_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
