# Clock tree report

set def_file $env(CLOCK_TREE_DEF)
set report_file $env(CLOCK_TREE_REPORT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set failures {}

# Pick the libraries of the corner asked for, slow by default. The fast SRAM views are
# characterized at -55 C and the cells at -40 C.
set corner slow
if {[info exists env(CLOCK_TREE_CORNER)]} {
    set corner $env(CLOCK_TREE_CORNER)
}
set corner_libraries {
    slow {cells slow_1p08V_125C macros slow_1p08V_125C}
    typ {cells typ_1p20V_25C macros typ_1p20V_25C}
    fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    error "clock_tree_report: FAIL, no corner $corner, only [dict keys $corner_libraries]"
}
set cell_corner [dict get $corner_libraries $corner cells]
set macro_corner [dict get $corner_libraries $corner macros]

# Read the views at that corner, the technology and cells from the flow platform as the layout
# was made with them, and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_def $def_file
set block [ord::get_db_block]
puts "clock_tree_report: $def_file read at the $corner corner"

# Read the functional constraints with the trees taken as built
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Stop on a layout whose clock nets have no wires, since its latencies would be guesses
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "clock_tree_report: FAIL, $unrouted clock nets have no wires: the layout is not routed"
}

# Extract the routed wires once. The rules are nominal, so every corner takes the wires as extracted.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file [file rootname $report_file].spef
write_spef $spef_file

# The layout read from the DEF is flat, and many instance names hold a '/' from the design's
# hierarchy, which the SPEF writer leaves unescaped. Read with '/' as the divider, the pins of
# those instances are not found, and their nets lose the wire delay to them. Read the file with a
# divider that no name holds, so that each name is taken whole.
set channel [open $spef_file]
set parasitics [read $channel]
close $channel
if {[string first | $parasitics] >= 0} {
    error "clock_tree_report: FAIL, the extracted SPEF holds a '|', so it cannot be the divider"
}
if {![regsub -line {^\*DIVIDER /$} $parasitics {*DIVIDER |} parasitics]} {
    error "clock_tree_report: FAIL, the extracted SPEF has no divider line '*DIVIDER /'"
}
set channel [open $spef_file w]
puts -nonewline $channel $parasitics
close $channel
unset parasitics
set_hierarchy_separator |
read_spef $spef_file
set_hierarchy_separator /
file delete $spef_file

# Stop unless every driver with wires has its parasitics: only an input port without wires may
# be left out
with_output_to_variable annotation_report {report_parasitic_annotation -report_unannotated}
set unread {}
set section ""
foreach line [split $annotation_report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
        continue
    }
    set driver [string trim $line]
    if {$driver eq ""} {
        continue
    }
    if {$section eq "partial"} {
        lappend unread "$driver (partly)"
        continue
    }
    set bterm [$block findBTerm $driver]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [[$bterm getNet] getWire] ne "NULL"} {
        lappend unread $driver
    }
}
if {[llength $unread] > 0} {
    error "clock_tree_report: FAIL, [llength $unread] drivers have no parasitics from the extraction: [lrange $unread 0 4]"
}

# Plant a slow leaf in the clock tree, for the check's damaged run
if {[info exists env(CLOCK_TREE_SLOW_LEAF)]} {
    replace_cell [get_cells $env(CLOCK_TREE_SLOW_LEAF)] sg13g2_dlygate4sd3_1
    puts "clock_tree_report: damaged, $env(CLOCK_TREE_SLOW_LEAF) made a sg13g2_dlygate4sd3_1"
}
report_worst_slack -max -digits 3

# Give the late latency of a pin for the clock's rising source edge, in ns, or nothing
proc rising_edge_latency {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
                set arrival [expr {[$path arrival] * 1e9}]
                if {$latest eq {} || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
        $paths finish
    }
    return $latest
}

# Find the instances of registers that the ports reach or are reached from
set port_instances {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_instances [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_instances [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}
puts "clock_tree_report: [dict size $port_instances] instances on port paths"

# Find the sink pins of all trees: register clock pins, and the macros' pins in a clock network
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend macro_clock_pins $pin
            }
        }
    }
}
set sink_pins {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
}
puts "clock_tree_report: [llength $macro_clock_pins] macro clock pins, [dict size $sink_pins] sink pins in all"

# Measure each clock: insertion delay and skew over registers and macro clock pins, and the
# port registers against the mean arrival of all its registers. The specification sets the limits
# at the slow corner, so the other corners are reported without them.
set judged [expr {$corner eq "slow"}]
set insertion_limit 3.0
set skew_limit 0.6
set port_limit 0.3
set lines {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # Stop on a clock whose port drives register or macro clock pins with no tree between
    foreach port [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
            if {[dict exists $sink_pins [get_full_name $pin]]} {
                lappend failures "$clock_name: its port drives [get_full_name $pin] with no tree between"
            }
        }
    }

    # Collect the latencies of the register and macro clock pins
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set latency [rising_edge_latency $pin $clock_name]
        if {$latency ne {}} {
            dict set registers [get_full_name $pin] $latency
        }
    }
    set macro_pins {}
    foreach pin $macro_clock_pins {
        set latency [rising_edge_latency $pin $clock_name]
        if {$latency ne {}} {
            dict set macro_pins [get_full_name $pin] $latency
        }
    }
    if {[dict size $registers] == 0} {
        lappend failures "$clock_name: no register is reached"
        continue
    }

    # Compute insertion delay, skew and mean arrival
    set latencies [concat [dict values $registers] [dict values $macro_pins]]
    set insertion [tcl::mathfunc::max {*}$latencies]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set skew [expr {$insertion - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

    # Find the port register farthest from the mean
    set port_registers 0
    set port_worst 0.0
    set port_worst_pin none
    dict for {pin latency} $registers {
        if {[dict exists $port_instances [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
            incr port_registers
            if {abs($latency - $mean) > $port_worst} {
                set port_worst [expr {abs($latency - $mean)}]
                set port_worst_pin $pin
            }
        }
    }

    lappend lines [format "%-9s %6d %6d %9.3f %9.3f %7.3f %7.3f %6d %9.3f  %s" $clock_name [dict size $registers] [dict size $macro_pins] \
        $earliest $insertion $skew $mean $port_registers $port_worst $port_worst_pin]
    if {$judged && $insertion > $insertion_limit} {
        lappend failures [format "%s: insertion delay %.3f ns over %.1f ns" $clock_name $insertion $insertion_limit]
    }
    if {$judged && $skew > $skew_limit} {
        lappend failures [format "%s: skew %.3f ns over %.1f ns" $clock_name $skew $skew_limit]
    }
    if {$judged && $port_worst > $port_limit} {
        lappend failures [format "%s: port register %s is %.3f ns from the mean arrival, over %.1f ns" $clock_name $port_worst_pin $port_worst $port_limit]
    }
}

# Write the table and fail on any miss
set header [format "%-9s %6s %6s %9s %9s %7s %7s %6s %9s  %s" clock regs macros earliest insertion skew mean ports port_off "farthest port register"]
set report [open $report_file w]
puts $report "Clock trees of $def_file at the $corner corner: late latencies of the rising source edge in ns, the SDC's late derate included"
puts $report $header
foreach line $lines {
    puts $report $line
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts $header
foreach line $lines {
    puts $line
}
foreach failure $failures {
    puts "clock_tree_report: FAIL $failure"
}
if {[llength $failures] > 0} {
    error "clock_tree_report: [llength $failures] failures, see $report_file"
}
if {$judged} {
    puts "clock_tree_report: all clocks within limits, table in $report_file"
} else {
    puts "clock_tree_report: measured at the $corner corner without the slow corner's limits, table in $report_file"
}
