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

# Free the tie nets that global placement kept whole
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
}

# Stitch the scan chains along the placement
source $flow/scan_stitch.tcl

# Release the lane regions, which admit no other cell, so that buffers on nets that the lanes share
# can stand beside their loads; global placement has put each lane's cells in its band
foreach region [$block getRegions] {
    puts "place: region [$region getName] released"
    odb::dbRegion_destroy $region
}

# Give every tie load a tie cell of its own beside it. Synthesis leaves one tie on the reset of all
# the registers without reset, and no repair sees the slew of that tree, since constant nets are not timed.
foreach {tie_cell tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout $tie_library/$tie_cell/$tie_pin
}

# Put a buffer behind every input port and before every output port, as the limits ask
buffer_ports

# Buffer long and wide nets, scan_en among them
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# Add the spare islands at fixed sites, before legalization moves the cells round them
if {$spare_islands} {
    source $flow/spares.tcl
}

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
report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_worst_slack -min -digits 3 > $reports/worst_hold.rpt
report_tns -digits 3 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Report the functional mode, with the shift enable held low as in the functional constraints
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3 > $reports/func_worst_slack.rpt
report_worst_slack -min -digits 3 > $reports/func_worst_hold.rpt
report_tns -digits 3 > $reports/func_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/func_setup.rpt
puts "place: functional mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Free the shift enable again, so that nothing saved holds it and later stages repair shift paths too
unset_case_analysis [get_ports scan_en]

# Count the cells and their area, macros apart
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_count
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
}
set summary [open $reports/cells.rpt w]
puts $summary [format "cells %d\ncell area %.0f um2" $cell_count $cell_area]
close $summary
puts [format "place: %d cells, %.0f um2 of cell area" $cell_count $cell_area]

# Save the placement, and the netlist for the equivalence check
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
write_verilog $env(STAGE_OUTPUT).v
puts "place: written to $env(STAGE_OUTPUT).odb, .def and .v"
