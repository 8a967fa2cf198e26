# Port buffer ECO of muon_refit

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

# Find the signal inputs, clock ports aside, whose net still reaches a cell other than a buffer or
# a hold delay cell. The port buffering at placement leaves out inputs under case analysis and
# asynchronous resets such as jtag_trst_n, and repair may take away a buffer put there by hand.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unbuffered_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![string match sg13g2_buf_* [$load_master getName]] && ![string match sg13g2_dlygate* [$load_master getName]]} {
            lappend unbuffered_ports $port
            break
        }
    }
}
puts "eco: [llength $unbuffered_ports] input ports without a buffer: [lmap port $unbuffered_ports { $port getName }]"

# Keep every placed cell where it is, so that only the new buffers move when legalized
set placed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed_cells $inst
    }
}

# Put a buffer beside each such port, ahead of all its loads, and keep later repairs from removing it
set port_buffer_cell sg13g2_buf_2
global_route -start_incremental
set touched_nets {}
foreach port $unbuffered_ports {
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($micron) + 2.0), [$core xMax] / double($micron) - 4.0)}]
    set y [expr {min(max($y, [$core yMin] / double($micron) + 2.0), [$core yMax] / double($micron) - 4.0)}]
    set port_net [$port getNet]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$port_net getName]] -location [list $x $y] \
        -buffer_name [$port getName]_port_buffer -net_name [$port getName]_buffered]
    set_dont_touch $buffer
    foreach pin [[$block findInst [get_name $buffer]] getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [$pin getNet]
        }
    }
    puts [format "eco: %s buffered by %s at (%.1f, %.1f) um" [$port getName] [get_name $buffer] $x $y]
}
global_connect
detailed_placement
foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again from scratch, and the rest incrementally
foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
puts "eco: [detailed_route_num_drvs] violations after detailed routing"

# Repair any antenna that the new wires break, and route again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "eco: $antennas antenna violations in round $round"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

# Save the patched design
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "eco: written to $env(STAGE_OUTPUT).odb and .def after [expr {[clock seconds] - $started}] s"

# Report the wiring and the timing on extracted wires
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $routing_violations routing violations, [check_antennas -report_file $reports/antenna.rpt] antenna violations, [count_wiring_faults] wiring faults"
read_extracted_wires
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach port $unbuffered_ports {
    report_checks -from [get_ports [$port getName]] -path_delay min_max -digits 3 >> $reports/port_buffers.rpt
}
puts [format "eco: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
