# Macro clock ECO of the 160 MHz grade

set flow [file dirname [info script]]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
source $flow/design.tcl
source $flow/parasitics.tcl
source $flow/geometry.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)
source $env(LAYOUT_HOOKS)
leave_noise_to_timing
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports
set started [clock seconds]

# Read the routed wires at both corners, and stop unless every driver has its parasitics; a cell
# output on no net, such as a spare cell's, has no wires to extract
proc read_routed_wires {} {
    global block
    read_extracted_wires
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unread {}
    foreach line [split $annotation "\n"] {
        set driver [string trim $line]
        if {$driver eq "" || [regexp {^Found \d+ } $driver]} {
            continue
        }
        set iterm [$block findITerm $driver]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            lappend unread $driver
        }
    }
    if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        puts $annotation
        error "macro clock eco: the annotation report gives no count of unannotated drivers"
    }
    if {[llength $unread] > 0} {
        puts $annotation
        error "macro clock eco: [llength $unread] drivers have no parasitics from the extraction, such as [lindex $unread 0]"
    }
}

# Give the late arrival of a pin at the slow corner, in ns
proc slow_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Follow a net through buffers to the register pins that it drives
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend loads {*}[register_loads [[$inst findITerm X] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend loads $inst
        }
    }
    return $loads
}

# Give a macro's lead on the mean arrival of the registers at its read-data pins
proc macro_lead {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            foreach inst [register_loads [$iterm getNet]] {
                dict set registers [$inst getName] 1
            }
        }
    }
    set total 0.0
    foreach register [dict keys $registers] {
        set total [expr {$total + [slow_arrival $register/CLK]}]
    }
    expr {$total / [dict size $registers] - [slow_arrival [$macro getName]/A_CLK]}
}

# Give the cells between a macro's clock pins and the tree: its buffer and any padding ahead of it
proc clock_chain {macro} {
    set cells {}
    set net [[$macro findITerm A_CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match clock_macro_* [$driver getName]]} {
            break
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Read each macro's routed lead from the project's clock tree report of the stage before, which
# extracts and times as sign-off does. This stage's own extraction gives other absolute leads, so it
# only predicts how a change of cells moves a lead.
set report_leads {}
set channel [open $env(MACRO_CLOCK_REPORT)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+\.u_sram)\s+clk\s+\S+\s+\S+\s+\S+\s+\d+\s+\S+\s+(-?\d+\.\d+)\s} $line -> name lead]} {
        dict set report_leads $name $lead
    }
}
close $channel
if {[dict size $report_leads] != [llength [macro_instances]]} {
    error "macro clock eco: $env(MACRO_CLOCK_REPORT) gives the lead of [dict size $report_leads] macros, not [llength [macro_instances]]"
}

# Find the macros whose routed lead leaves the range
read_routed_wires
set macro_clock_lo [lindex $macro_clock_routed_lead 0]
set macro_clock_hi [lindex $macro_clock_routed_lead 1]
set macro_clock_middle [expr {($macro_clock_lo + $macro_clock_hi) / 2.0}]
set outside {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
    set lead [dict get $report_leads [$macro getName]]
    puts [format "macro clock eco: %s routed lead %.3f ns, %.3f ns in this stage's timing" [$macro getName] $lead [macro_lead $macro]]
    if {$lead < $macro_clock_lo || $lead > $macro_clock_hi} {
        lappend outside $macro
    }
}
puts "macro clock eco: [llength $outside] macros outside $macro_clock_lo to $macro_clock_hi ns"

# Keep every placed cell where it is, so that only the changed clock cells move when legalized
set placed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed_cells $inst
    }
}

# Size a macro's buffer and its first padding cell for the predicted lead nearest the middle
proc size_chain {macro offset} {
    global macro_clock_cells macro_clock_padding_cells macro_clock_middle
    set chain [clock_chain $macro]
    set buffer [lindex $chain 0]
    set padding [lindex $chain 1]
    set combinations {}
    foreach driver $macro_clock_cells {
        if {$padding eq ""} {
            lappend combinations [list $driver]
        } else {
            foreach padding_master $macro_clock_padding_cells {
                lappend combinations [list $driver $padding_master]
            }
        }
    }
    set best {}
    foreach combination $combinations {
        foreach cell [list $buffer $padding] master $combination {
            if {$master ne ""} {
                replace_cell [get_cells [$cell getName]] $master
            }
        }
        set trial [expr {[macro_lead $macro] + $offset}]
        set miss [expr {abs($trial - $macro_clock_middle)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $combination $miss $trial]
        }
    }
    foreach cell [list $buffer $padding] master [lindex $best 0] {
        if {$master ne ""} {
            replace_cell [get_cells [$cell getName]] $master
        }
    }
    lindex $best 2
}

# Take a padding cell out of a macro's chain, its loads moved to its input net
proc remove_padding {cell} {
    global placed_cells
    set placed_cells [lsearch -all -inline -exact -not $placed_cells $cell]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

# Change each such macro's chain: size it, and add or take out a padding cell where sizing alone
# leaves the lead outside the range. The changed cells may move when legalized.
global_route -start_incremental
set touched_nets {}
foreach macro $outside {
    set name [$macro getName]
    set offset [expr {[dict get $report_leads $name] - [macro_lead $macro]}]
    set chain [clock_chain $macro]
    foreach cell $chain {
        $cell setDoNotTouch 0
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched_nets [$iterm getNet]
            }
        }
    }
    set lead [size_chain $macro $offset]
    if {$lead > $macro_clock_hi} {
        insert_buffer -buffer_cell [lindex $macro_clock_padding_cells 0] -load_pins [get_pins [[lindex $chain end] getName]/A] \
            -buffer_name clock_macro_eco_padding -net_name clock_macro_eco_padding
        set lead [size_chain $macro $offset]
    } elseif {$lead < $macro_clock_lo && [llength $chain] > 1} {
        remove_padding [lindex $chain 1]
        set lead [size_chain $macro $offset]
    }
    set chain [clock_chain $macro]
    foreach cell $chain {
        $cell setDoNotTouch 1
        $cell setPlacementStatus PLACED
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched_nets [$iterm getNet]
            }
        }
    }
    puts [format "macro clock eco: %s now %s, predicted lead %.3f ns" $name \
        [join [lmap cell $chain { string cat [$cell getName] " " [[$cell getMaster] getName] }] ", "] $lead]
}
detailed_placement
foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets of the changed cells again from scratch
set live_nets [lmap net [$block getNets] { set net }]
foreach net [lsort -unique $touched_nets] {
    if {$net ni $live_nets} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
puts "macro clock eco: [detailed_route_num_drvs] violations after detailed routing"
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "macro clock eco: $antennas antenna violations in round $round"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

# Save the design
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "macro clock eco: written to $env(STAGE_OUTPUT).odb and .def after [expr {[clock seconds] - $started}] s"

# Report the wiring, the leads and the timing on the new wires
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "macro clock eco: $routing_violations routing violations, [check_antennas -report_file $reports/antenna.rpt] antenna violations, [count_wiring_faults] wiring faults"
read_routed_wires
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
    puts [format "macro clock eco: %s lead %.3f ns in this stage's timing after the ECO" [$macro getName] [macro_lead $macro]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts [format "macro clock eco: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
