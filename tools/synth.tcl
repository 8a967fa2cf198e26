# Synthesis of muon_refit

set top muon_refit
set output $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $output

# Use the thread share of this run
set_thread_count $env(THREADS)

# Read the slow corner, cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology LEF, so wires are estimated from layers and not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that the flow cannot use
set_dont_use $env(DONT_USE)

# Keep every register of the RTL by name and polarity, for the sign-off structure check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the top-level units apart, so that layout finds each unit's cells by name
set units {u_core_reset u_link_receiver u_slot_distributor u_lane0 u_lane1 u_lane2 u_output_formatter
    u_ahb_registers u_jtag_tap u_sib0 u_sib1 u_sib2 u_bist_tdr0 u_bist_tdr1 u_bist_tdr2}
set_keep_hierarchy -as_named [lmap unit $units { string cat $unit /cell }]

# Read the RTL
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Keep the clock gates that the RTL places, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Constrain in functional mode; a grade's mode file sources the locked constraints
read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# Build, with the stages that the equivalence check follows
synthesize -stages $output/stages

# Write the netlist and the register record
write_netlist $output/$top.v
write_register_record $output/registers.tsv

# Report timing and area
report_results
report_checks -path_count 5 > $output/timing.rpt
report_cell_usage > $output/cells.rpt

# Count cells by top-level instance, and inside each lane by its own instances
array set count {}
array set area {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set path [split [get_full_name $cell] /]
    set units [list "(top)"]
    if {[llength $path] > 1} {
        set units [list [lindex $path 0]]
    }
    if {[string match u_lane* [lindex $path 0]]} {
        set inner [split [lindex $path 1] .]
        lappend units [lindex $path 0]/[expr {[llength $inner] > 1 ? [lindex $inner 0] : "(datapath)"}]
    }
    set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "macros" : "cells"}]
    foreach unit $units {
        foreach key [list $unit,cells $unit,macros] {
            if {![info exists count($key)]} {
                set count($key) 0
                set area($key) 0.0
            }
        }
        incr count($unit,$kind)
        set area($unit,$kind) [expr {$area($unit,$kind) + [get_property $cell area]}]
    }
}
set table [open $output/units.tsv w]
puts $table "unit\tcells\tcell_area_um2\tmacros"
foreach key [lsort [array names count *,cells]] {
    set unit [string range $key 0 end-6]
    puts $table [format "%s\t%d\t%.0f\t%d" $unit $count($unit,cells) $area($unit,cells) $count($unit,macros)]
}
close $table
puts "cell count by unit written to $output/units.tsv"
