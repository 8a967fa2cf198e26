# Routing of muon_refit

set flow [file dirname [info script]]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
source $flow/design.tcl
source $flow/parasitics.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)
source $env(LAYOUT_HOOKS)
leave_noise_to_timing
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports

set started [clock seconds]

# Report setup at the slow corner and hold at the fast one, with a label for the log
proc report_slack {label} {
    global reports
    set setup [format %.3f [sta::worst_slack -max]]
    set hold [format %.3f [sta::worst_slack -min]]
    puts [format "route: %s setup WNS %s ns, TNS %.3f ns, hold WNS %s ns, TNS %.3f ns" $label $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${label}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.rpt
    list $setup $hold
}

# Route globally, keeping part of Metal2 and Metal3 free for pin access; overflow stops the stage
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Count the overflowing gcell edges, which the congestion report lists one by one; the router
# writes no report when nothing overflows
set overflow_edges 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    set overflow_edges [regexp -all {violation type:} [read $channel]]
    close $channel
}
puts "route: global routes overflow on $overflow_edges gcell edges"
if {$overflow_edges > $global_route_overflow_limit} {
    error "route: global routes overflow on $overflow_edges gcell edges, over the limit of $global_route_overflow_limit, detailed routing not started"
}

# Repair limits and timing on the global routes
estimate_parasitics -global_routing
report_slack global_route_before_repair
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes with diodes and bridges
repair_antennas $antenna_diode -ratio_margin $antenna_margin
puts "route: [check_antennas] antenna violations left on the global routes"

# Save the global routes, then judge them: detailed routing starts only with timing nearly met
estimate_parasitics -global_routing
lassign [report_slack global_route] setup hold
set global_route_database [file join [file dirname $env(STAGE_OUTPUT)] 5_1_groute.odb]
write_db $global_route_database
puts "route: global routes written to $global_route_database after [expr {[clock seconds] - $started}] s"
if {$setup < $global_route_setup_floor || $hold < $global_route_hold_floor} {
    error "route: slack on the global routes (setup $setup ns, hold $hold ns) is under the floor ($global_route_setup_floor, $global_route_hold_floor ns), detailed routing not started"
}

# Route in detail; the router cures the antennas that it can
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# Repair the antennas that are left with diodes, and route again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "route: $antennas antenna violations in round $round"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

# Repair slew and timing on extracted wires, at sign-off's capacitance for each corner, and route
# again until hold meets its margin there; slew counts too, since a long net behind a small cell
# can meet timing and still miss it
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
    read_extracted_wires
    lassign [report_slack extracted_$round] setup hold
    set slew_violations [sta::max_slew_violation_count]
    puts "route: extracted_$round has $slew_violations pins over their slew limit"
    if {$setup >= 0 && $hold >= $hold_margin && $slew_violations == 0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

# Save the routed design
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "route: written to $env(STAGE_OUTPUT).odb and .def after [expr {[clock seconds] - $started}] s"

# Report the route's violations, antennas and timing on extracted wires
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "route: $routing_violations routing violations, [check_antennas -report_file $reports/antenna.rpt] antenna violations, [count_wiring_faults] wiring faults"
read_extracted_wires
report_slack routed
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_design_area
