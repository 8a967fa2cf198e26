# Worst setup paths of a sign-off run, by class

set run $env(WORST_PATHS_RUN)
set mode $env(WORST_PATHS_MODE)
set sdc $env(WORST_PATHS_SDC)
set count $env(WORST_PATHS_COUNT)
set corner slow_1p08V_125C
set script $run/timing/$mode/$corner/sta.tcl

# Read the libraries, layout and parasitics that the sign-off run timed
if {![file exists $script]} {
    error "worst_paths: FAIL, no timing script $script in the sign-off run"
}
set channel [open $script]
set text [read $channel]
close $channel
foreach variable {libs odb spef} {
    if {![regexp "set ::so::$variable (\[^\n\]+)" $text -> value]} {
        error "worst_paths: FAIL, $script does not set ::so::$variable"
    }
    eval "set $variable $value"
}
foreach library $libs {
    read_liberty $library
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Class a path by where it starts and ends
proc path_class {start end launch capture} {
    if {$launch ne $capture && $launch ne "" && $capture ne ""} {
        return crossing
    }
    if {[string match */A_DOUT* $start] || [string match *u_sram/A_* $end]} {
        return [expr {[string match *A_BIST* $end] || [string match *u_bist* $start] ? "bist" : "sram"}]
    }
    if {![string match */* $start] || ![string match */* $end]} {
        return port
    }
    if {[string match *u_bist* $start] || [string match *u_bist* $end]} {
        return bist
    }
    if {[string match u_ahb_registers* $start] || [string match u_ahb_registers* $end]} {
        return register_unit
    }
    if {[regexp {u_lane\d/u_(fit|momentum|align|window)} $end]} {
        return lane_stage
    }
    return other
}

# List the worst paths over all groups, one per endpoint, with their class
proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
}
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    lappend rows [list [get_property $path_end slack] [path_class $start $end $launch $capture] $start $end]
}
if {[llength $rows] == 0} {
    error "worst_paths: FAIL, no timed path in $mode"
}
set classes {}
puts [format "worst_paths: %s at %s, the %d worst endpoints" $mode $corner $count]
puts [format "%9s %-13s  %-60s %s" slack class start end]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack class start end
    dict incr classes $class
    puts [format "%9.3f %-13s  %-60s %s" $slack $class $start $end]
}
puts "worst_paths: classes [dict get $classes]"
