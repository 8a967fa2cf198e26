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

# Build the hclk and jtag_tck trees first, with clk out of sight, so that the builder balances
# their gated branches; the constraints are read again once clk has its own trunk
estimate_parasitics -placement
delete_clock [get_clocks clk]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
read_sdc $constraint_folder/flow.sdc

# Make a trunk buffer of clk at a place in core um, driven from a net, and give its new net
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
proc trunk_buffer {name x y driver_net} {
    global block micron core_margin_x core_margin_y trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round(($core_margin_x + $x) * $micron)}] [expr {round(($core_margin_y + $y) * $micron)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $net
    return $net
}

# Give an instance's place in core um
proc core_location {inst} {
    global micron core_margin_x core_margin_y
    lassign [$inst getLocation] x y
    list [expr {$x / double($micron) - $core_margin_x}] [expr {$y / double($micron) - $core_margin_y}]
}

# Sort the sinks of clk by lane band, clock gates apart; the north strip goes with lane 0 next to it
set port_net [[$block findBTerm clk] getNet]
set lane_sinks {}
set lane_gates {}
set gate_places {}
foreach sink [$port_net getITerms] {
    set inst [$sink getInst]
    lassign [core_location $inst] x y
    set lane 0
    set in_band 0
    foreach {candidate plan} $lanes {
        lassign [dict get $plan band] bottom top
        if {$y >= $bottom && $y < $top} {
            set lane $candidate
            set in_band 1
        }
    }
    if {[info exists macro_clock_lead] && [[$inst getMaster] isBlock]} {
        dict lappend macro_clock_sinks $inst $sink
    } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        dict lappend lane_sinks $lane $sink
    } else {
        dict lappend lane_gates $lane $sink
        if {$in_band} {
            dict lappend gate_places $lane [list $x $y]
        }
    }
    $sink disconnect
}

# Put the root beside the clk pin on the west edge
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron - $core_margin_y}]
set root_net [trunk_buffer clock_root 2.0 [expr {$pin_y - 2.0}] $port_net]
set trunk_nets [list $root_net]

# Run a trunk to each lane: a driver in the west passage at the channel's middle height, a repeater
# halfway east, and the lane's hub at the mean place of its clock gates. The hub net feeds the gates
# and one buffer for the lane's ungated registers, so that no gated branch stacks on a full tree.
set branches {}
foreach {lane plan} $lanes {
    lassign [dict get $plan channel] bottom top
    set y [expr {($bottom + $top) / 2.0}]
    set places [dict get $gate_places $lane]
    set hub_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set hub_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set driver_net [trunk_buffer clock_lane${lane}_driver $clock_lane_driver_x $y $root_net]
    set hub_net [trunk_buffer clock_lane${lane}_repeater [expr {($clock_lane_driver_x + $hub_x) / 2.0}] $y $driver_net]
    set register_net [trunk_buffer clock_lane${lane}_registers $hub_x $hub_y $hub_net]
    lappend trunk_nets $driver_net $hub_net
    foreach sink [dict get $lane_sinks $lane] {
        $sink connect $register_net
    }
    lappend branches [list clock_lane${lane}_registers/A $register_net]
    foreach gate [dict get $lane_gates $lane] {
        $gate connect $hub_net
        set gate_inst [$gate getInst]
        lappend branches [list [$gate_inst getName]/CLK [[$gate_inst findITerm GCLK] getNet]]
    }
    puts [format "cts: lane %d hub at (%.0f, %.0f) um with %d clock gates and %d ungated sinks" $lane $hub_x $hub_y \
        [llength [dict get $lane_gates $lane]] [llength [dict get $lane_sinks $lane]]]
}

# Route the trunk nets wide, since they cross the die
create_ndr -name clock_trunk -width [dict get $clock_trunk_rule width] -spacing [dict get $clock_trunk_rule spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the branches below the trunk one by one, each bounded in skew
estimate_parasitics -placement
set leaf_options {}
if {[llength $clock_leaf_cells] > 0} {
    set leaf_options [list -sink_clustering_buffer $clock_leaf_cells]
}
clock_tree_synthesis -clk_nets [lmap branch $branches { [lindex $branch 1] getName }] \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$leaf_options

# Collect the sink pins below a net, through the buffers of the tree
proc branch_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[branch_sinks [$output getNet]]
                }
            }
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Give the mean late arrival of a list of pins at the slow corner, in ns
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Pad the early branches of clk with buffers ahead of their top pin, one for each whole padding step
# of their lag behind the latest branch, so that none overtakes it; the builder balances each branch
# alone, not one against another
set_propagated_clock [all_clocks]
set branch_pins {}
foreach branch $branches {
    lassign $branch top net
    dict set branch_pins $top [branch_sinks $net]
}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {top pins} $branch_pins {
        dict set means $top [mean_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {top mean} $means {
        set steps [expr {int(($latest - $mean) / $clock_padding_step)}]
        puts [format "cts: round %d, branch at %s has %d sinks at a mean of %.3f ns, %d padding cells added" \
            $round $top [llength [dict get $branch_pins $top]] $mean $steps]
        lassign [core_location [[$block findITerm $top] getInst]] x y
        for {set step 0} {$step < $steps} {incr step} {
            set x [expr {$x - $clock_padding_spacing}]
            insert_buffer -buffer_cell $clock_padding_cell -load_pins [get_pins $top] \
                -location [list [expr {$core_margin_x + $x}] [expr {$core_margin_y + $y}]] -buffer_name clock_padding -net_name clock_padding
            incr padded
        }
    }
    if {$padded == 0} {
        break
    }
}
if {[info exists macro_clock_lead]} {
    source $flow/macro_clocks.tcl
}
report_cts -out_file $reports/cts.rpt

# Keep the trunk and its padding as made through the repairs
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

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
read_sdc $constraint_folder/flow.sdc
set_propagated_clock [all_clocks]

# Repair setup behind the trees, keeping the logic as synthesis built it
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Give the setup slack beyond a margin back as smaller cells, in the spare islands setting, whose
# islands need the room
if {$spare_islands} {
    estimate_parasitics -placement
    set area_before_recovery [cell_area]
    repair_timing -recover_power 100 -setup_margin $recovery_setup_margin
    detailed_placement
    puts [format "cts: area recovery took back %.0f um2" [expr {$area_before_recovery - [cell_area]}]]
}

# Repair hold at both corners, and hold the hold cells to their share of the area
estimate_parasitics -placement
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
