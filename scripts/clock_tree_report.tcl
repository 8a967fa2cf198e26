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

# Read the functional constraints with the trees taken as built, the release's own by default
set sdc_file constraints/func.sdc
if {[info exists env(CLOCK_TREE_SDC)]} {
    set sdc_file $env(CLOCK_TREE_SDC)
}
set clock_tree_built 1
read_sdc $sdc_file
puts "clock_tree_report: constraints read from $sdc_file"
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

# Stop unless every driver with wires has its parasitics: only an input port without wires, and a
# cell output on no net, such as a spare cell's, may be left out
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
    set iterm [$block findITerm $driver]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
    }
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

# Move a macro's A_BIST_CLK to another leaf of the clock at its A_CLK, for the macro damaged run
if {[info exists env(CLOCK_TREE_SPLIT_MACRO)]} {
    set split_name $env(CLOCK_TREE_SPLIT_MACRO)
    set split_inst [$block findInst $split_name]
    if {$split_inst eq "NULL" || ![[$split_inst getMaster] isBlock]} {
        error "clock_tree_report: FAIL, no macro $split_name to damage"
    }
    set split_clock_net [[$split_inst findITerm A_CLK] getNet]
    set split_bist_net [[$split_inst findITerm A_BIST_CLK] getNet]
    set split_clocks [get_property [get_pins -of_objects [get_cells $split_name] -filter "lib_pin_name == A_CLK"] clocks]
    if {[llength $split_clocks] != 1} {
        error "clock_tree_report: FAIL, the A_CLK of $split_name has [llength $split_clocks] clocks, not one"
    }
    set leaf_names {}
    foreach pin [all_registers -clock [lindex $split_clocks 0] -edge_triggered -clock_pins] {
        dict set leaf_names [get_full_name [get_nets -of_objects $pin]] 1
    }
    set leaf_names [lsort [dict keys $leaf_names]]
    set split_leaf {}
    foreach leaf_name $leaf_names {
        if {$leaf_name ne [$split_clock_net getName] && $leaf_name ne [$split_bist_net getName]} {
            set split_leaf $leaf_name
            break
        }
    }
    if {$split_leaf eq {}} {
        error "clock_tree_report: FAIL, no other leaf of [get_name [lindex $split_clocks 0]] to move the A_BIST_CLK of $split_name to"
    }
    set bist_pin [get_pins -of_objects [get_cells $split_name] -filter "lib_pin_name == A_BIST_CLK"]
    disconnect_pin [get_nets [$split_bist_net getName]] $bist_pin
    connect_pin [get_nets $split_leaf] $bist_pin
    puts "clock_tree_report: damaged, the A_BIST_CLK of $split_name moved from [$split_bist_net getName] to $split_leaf"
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
set macro_pin_names {}
foreach pin $macro_clock_pins {
    dict set macro_pin_names [get_full_name $pin] 1
}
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

    # Collect the latencies of the register and macro clock pins. The macros' A_CLK pins are
    # edge-triggered in their Liberty, so they are taken out of the registers and kept with the macros.
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $macro_pin_names [get_full_name $pin]]} {
            continue
        }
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
    set register_latencies [dict values $registers]
    set register_skew [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]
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

    lappend lines [format "%-9s %6d %6d %9.3f %9.3f %7.3f %8.3f %7.3f %6d %9.3f  %s" $clock_name [dict size $registers] [dict size $macro_pins] \
        $earliest $insertion $skew $register_skew $mean $port_registers $port_worst $port_worst_pin]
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

# List each macro: the nets and arrivals of its two clock pins, and the registers that its read
# data reaches through combinational cells. The lead is their mean arrival less that of A_CLK.
set lead_limits {}
if {[info exists env(CLOCK_TREE_MACRO_LEAD)]} {
    set lead_limits $env(CLOCK_TREE_MACRO_LEAD)
}
set register_cells {}
foreach cell [all_registers -edge_triggered] {
    dict set register_cells [get_full_name $cell] 1
}
set macro_lines {}
set macro_notes {}
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
if {$lead_limits ne {} && [llength $macro_names] == 0} {
    lappend failures "no macro found to judge"
}
foreach macro_name [lsort $macro_names] {
    set inst [$block findInst $macro_name]
    set cell [get_cells $macro_name]
    set problems {}

    # Compare the nets of the two clock pins
    set pin_nets {}
    foreach terminal {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $terminal]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            dict set pin_nets $terminal none
        } else {
            dict set pin_nets $terminal [[$iterm getNet] getName]
        }
    }
    set clock_net [dict get $pin_nets A_CLK]
    set bist_net [dict get $pin_nets A_BIST_CLK]
    set shared [expr {$clock_net ne "none" && $clock_net eq $bist_net ? "yes" : "no"}]
    if {$shared eq "no" && $lead_limits ne {}} {
        lappend problems "A_CLK on $clock_net and A_BIST_CLK on $bist_net, not one net"
    }

    # Measure both clock pins against the clock at A_CLK
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
    set bist_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_BIST_CLK"]
    set macro_clocks [get_property $clock_pin clocks]
    set clock_latency {}
    set bist_latency {}
    if {[llength $macro_clocks] == 1} {
        set macro_clock [get_name [lindex $macro_clocks 0]]
        set clock_latency [rising_edge_latency $clock_pin $macro_clock]
        set bist_latency [rising_edge_latency $bist_pin $macro_clock]
    } else {
        set macro_clock -
        lappend problems "[llength $macro_clocks] clocks at A_CLK, not one"
    }
    if {$clock_latency eq {} && [llength $macro_clocks] == 1} {
        lappend problems "no arrival of $macro_clock at A_CLK"
    }

    # Find the registers whose D pins the read data reaches, and their clock arrival
    set read_pins [get_pins -of_objects $cell -filter "lib_pin_name =~ A_DOUT*"]
    set read_registers {}
    set other_ends 0
    foreach end_pin [get_fanout -from $read_pins -endpoints_only -flat] {
        set end_cell [get_cells -quiet -of_objects $end_pin]
        if {$end_cell ne {} && [dict exists $register_cells [get_full_name $end_cell]] && [get_property $end_pin lib_pin_name] eq "D"} {
            dict set read_registers [get_full_name $end_cell] $end_cell
        } else {
            incr other_ends
        }
    }
    set register_latencies {}
    set unclocked 0
    dict for {register_name register_cell} $read_registers {
        set latency {}
        if {$macro_clock ne "-"} {
            set register_clock_pin [get_pins -of_objects $register_cell -filter "is_register_clock == 1"]
            set latency [rising_edge_latency $register_clock_pin $macro_clock]
        }
        if {$latency eq {}} {
            incr unclocked
        } else {
            lappend register_latencies $latency
        }
    }
    if {[llength $register_latencies] == 0} {
        lappend problems "no register clocked by $macro_clock found at the read data"
    }
    if {$other_ends > 0} {
        lappend macro_notes "$macro_name: $other_ends read data endpoints are not registers"
    }
    if {$unclocked > 0} {
        lappend macro_notes "$macro_name: $unclocked read data registers have no arrival of $macro_clock"
    }
    if {[dict size $read_registers] != [llength $read_pins]} {
        lappend macro_notes "$macro_name: [dict size $read_registers] read data registers for [llength $read_pins] A_DOUT pins"
    }

    # Compute the lead and judge it when limits are given
    set mean {}
    set lead {}
    if {[llength $register_latencies] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
        if {$clock_latency ne {}} {
            set lead [expr {$mean - $clock_latency}]
        }
    }
    if {$lead ne {}} {
        lassign $lead_limits lead_least lead_greatest
        if {$lead_limits ne {} && ($lead < $lead_least || $lead > $lead_greatest)} {
            lappend problems [format "lead %.3f ns outside %s to %s ns" $lead $lead_least $lead_greatest]
        }
    }
    set numbers {}
    foreach value [list $clock_latency $bist_latency $mean $lead] {
        if {$value eq {}} {
            lappend numbers -
        } else {
            lappend numbers [format %.3f $value]
        }
    }
    lappend macro_lines [format "%-28s %-8s %6s %9s %10s %5d %9s %7s  %s %s" $macro_name $macro_clock $shared \
        [lindex $numbers 0] [lindex $numbers 1] [llength $register_latencies] [lindex $numbers 2] [lindex $numbers 3] $clock_net $bist_net]
    if {$lead_limits ne {}} {
        foreach problem $problems {
            lappend failures "macro $macro_name: $problem"
        }
    } else {
        foreach problem $problems {
            lappend macro_notes "$macro_name: $problem"
        }
    }
}

# Write the table and fail on any miss
set header [format "%-9s %6s %6s %9s %9s %7s %8s %7s %6s %9s  %s" clock regs macros earliest insertion skew reg_skew mean ports port_off "farthest port register"]
set report [open $report_file w]
puts $report "Clock trees of $def_file at the $corner corner: late latencies of the rising source edge in ns, the SDC's late derate included;"
puts $report "skew is taken over registers and macro clock pins and judged, reg_skew over the registers alone and listed"
puts $report $header
foreach line $lines {
    puts $report $line
}
set macro_header [format "%-28s %-8s %6s %9s %10s %5s %9s %7s  %s" macro clock shared A_CLK A_BIST_CLK regs regs_mean lead "A_CLK net, A_BIST_CLK net"]
if {$lead_limits ne {}} {
    set macro_title "Macros at the $corner corner, judged on one clock net and a lead of [lindex $lead_limits 0] to [lindex $lead_limits 1] ns"
} else {
    set macro_title "Macros at the $corner corner, listed without judgement"
}
append macro_title ": late arrivals in ns at each clock pin and the mean of the registers at the read data, lead = regs_mean - A_CLK"
puts $report ""
puts $report $macro_title
puts $report $macro_header
foreach line $macro_lines {
    puts $report $line
}
foreach note $macro_notes {
    puts $report "NOTE $note"
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts $header
foreach line $lines {
    puts $line
}
puts $macro_title
puts $macro_header
foreach line $macro_lines {
    puts $line
}
foreach note $macro_notes {
    puts "clock_tree_report: note, $note"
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
if {$lead_limits ne {}} {
    puts "clock_tree_report: every macro on one clock net with a lead of [lindex $lead_limits 0] to [lindex $lead_limits 1] ns"
}
