# Clock trees of muon_refit

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
source $flow/design.tcl
source $flow/geometry.tcl
set_routing_layers -signal $signal_layers
set_thread_count $env(THREADS)
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports

# Leave crosstalk to the extracted timing: repairs add no cells against switching neighbours
source $env(LAYOUT_HOOKS)
leave_noise_to_timing

# Sum the area of the standard cells, fill and macros aside
proc cell_area {} {
    global block micron
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    }
    return $area
}

# Build the trees of all three clocks, with leaves held to the fanout limit and the skew bounded
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports/cts.rpt

# Buffer a clock port that has no tree below it; the builder may leave a clock of ten registers
# or fewer without one, and sign-off then finds no tree on it
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_name $port]] getNet]
        set tree_cells 0
        foreach iterm [$net getITerms] {
            if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                incr tree_cells
            }
        }
        if {$tree_cells == 0} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name clock_root_[get_name $clock]
            puts "cts: [get_name $clock] had no tree below its port, root buffer added"
        }
    }
}
detailed_placement

# Read the constraints again, so that the port budgets count from the mean arrival of each tree
set clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Repair setup behind the trees, keeping the logic as synthesis built it
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Repair hold at both corners, and hold the hold cells to their share of the area
estimate_parasitics -placement
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set area_after_hold [cell_area]
set hold_share [expr {($area_after_hold - $area_before_hold) / $area_after_hold}]
puts [format "cts: hold repair added %.0f um2, %.2f%% of the cell area" [expr {$area_after_hold - $area_before_hold}] [expr {100 * $hold_share}]]
if {$hold_share > $hold_area_limit} {
    puts "cts: WARNING hold cells exceed [expr {100 * $hold_area_limit}]% of the cell area"
}
check_placement -verbose

# Report timing, the trees and the limits
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_clock_skew -scenes slow -digits 3 > $reports/skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_clock_latency -scenes slow -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# Save the trees
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "cts: written to $env(STAGE_OUTPUT).odb and .def"
