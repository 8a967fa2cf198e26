# Final layout of muon_refit

set flow [file dirname [info script]]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
source $flow/design.tcl
source $flow/parasitics.tcl
source $flow/geometry.tcl
set_propagated_clock [all_clocks]
set_thread_count $env(THREADS)
set reports $env(STAGE_OUTPUT)_reports
file mkdir $reports

# Fill the rows with plain fill cells and join their supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring, the rules and the antennas once more after fill
source $env(LAYOUT_HOOKS)
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $reports/drc.rpt
set channel [open $reports/drc.rpt]
set routing_violations [regexp -all {violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "final: $routing_violations routing violations, $antennas antenna violations, $wiring_faults wiring faults"

# Report the share of the cell area that hold cells take, fill and macros aside
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "final: %d hold cells, %.0f um2, %.2f%% of the cell area of %.0f um2" $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Save the final database, DEF and netlist before extraction, which drops the router's patches
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
write_verilog -remove_cells $fill_cells $env(STAGE_OUTPUT).v
puts "final: written to $env(STAGE_OUTPUT).odb, .def and .v"

# Stream the GDS with the kit's cell layouts
set merge_arguments [list --def $env(STAGE_OUTPUT).def --map $gds_layer_map]
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] {
    lappend merge_arguments --lef $lef
}
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        lappend merge_arguments --lef $platform/lef/$master.lef
    } else {
        lappend merge_arguments --lef $kit/sg13g2_sram/lef/$master.lef
    }
}
foreach gds $gds_cells {
    lappend merge_arguments --gds $gds
}

# The SRAM layouts hold empty placeholder cells of their bit kit, which carry no shapes by design
lappend merge_arguments --allow-empty {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}
exec $env(PYTHON_EXE) scripts/merge_gds.py {*}$merge_arguments $env(STAGE_OUTPUT).gds >@ stdout 2>@ stderr

# Report timing on extracted wires: setup at the slow corner, hold at the fast one
read_extracted_wires
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -scenes slow -digits 3 > $reports/latency.rpt
report_design_area > $reports/area.rpt
puts [format "final: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area
