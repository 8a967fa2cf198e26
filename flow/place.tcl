# Placement of muon_refit

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/views.tcl
source $flow/design.tcl
source $flow/geometry.tcl
set_routing_layers -signal $signal_layers
set_thread_count $placement_threads
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports

# Stitch the scan chains along the placement
source $flow/scan_stitch.tcl

# Release the lane regions, which admit no other cell, so that buffers on nets that the lanes share
# can stand beside their loads; global placement has put each lane's cells in its band
foreach region [$block getRegions] {
    puts "place: region [$region getName] released"
    odb::dbRegion_destroy $region
}

# Buffer long and wide nets, scan_en among them, and the ports
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# Legalize, repair setup on the legal placement and legalize again; the repair keeps the logic and
# its pin order as synthesis built them, since rebuilt cones held the equivalence check up for hours
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legal"

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max
report_tns

# Save the placement, and the netlist for the equivalence check
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
write_verilog $env(STAGE_OUTPUT).v
puts "place: written to $env(STAGE_OUTPUT).odb, .def and .v"
