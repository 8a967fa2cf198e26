# Checks of a layout database

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/views.tcl
read_db $env(STAGE_INPUT)
source $flow/geometry.tcl
set failures {}

# Plant one fault of each kind when asked, to show that each check fails on it
set damaged [expr {[info exists env(CHECKS_DAMAGE)] && $env(CHECKS_DAMAGE) eq "1"}]
set planted {}
if {$damaged} {
    puts "checks: planting faults in the database read, which is not written back"
}

# Make every object query of the constraints fail loudly when it matches nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $constraint_folder/flow.sdc
if {$damaged} {
    catch {set_input_delay 1.0 -clock clk [get_ports link9_valid]}
    lappend planted "constraint matches nothing"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename checked_$query $query
}
foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}
puts "checks: [llength $unmatched] constraint queries match nothing"

# Find endpoints that no constraint reaches
if {$damaged} {
    set register [get_name [lindex [get_cells -filter "ref_name == $scan_flop" u_lane1/*] 0]]
    [[$block findInst $register] findITerm CLK] disconnect
    lappend planted "unconstrained endpoint: $register/D"
}
source $platform/setRC.tcl
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lrange [split [string trim $unconstrained] "\n"] 1 end]
foreach endpoint $endpoints {
    lappend failures "unconstrained endpoint: [string trim $endpoint]"
}
puts "checks: [llength $endpoints] unconstrained endpoints"

# Hold every macro to the core, the manufacturing grid, its orientations and its own place
set grid [$tech getManufacturingGrid]
set core [shape_box [$block getCoreArea]]
set keepout_dbu [dbu_box [list [expr {$core_margin_x + $core_sites * $site_width - $keepout_width}] 0 1e6 [expr {$core_margin_y + $keepout_height}]]]
set macros [macro_instances]
if {$damaged} {
    set turned [lindex $macros 0]
    $turned setPlacementStatus PLACED
    $turned setOrient MY
    lappend planted "macro [$turned getName] is not fixed" "macro [$turned getName] stands in orientation MY"
}
foreach inst $macros {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box west south east north
    lassign $core core_west core_south core_east core_north
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {$west < $core_west || $south < $core_south || $east > $core_east || $north > $core_north} {
        lappend failures "macro $name leaves the core"
    }
    if {$west % $grid || $south % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name stands in orientation [$inst getOrient]"
    }
    if {[boxes_overlap $box $keepout_dbu]} {
        lappend failures "macro $name reaches into the keep-out"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name && [boxes_overlap $box [box_of $other]]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
puts "checks: [llength $macros] macros checked"

# Find supply pins left open or joined to a signal net
if {$damaged} {
    set cell [$block findInst [get_name [lindex [get_cells -filter "ref_name == $scan_flop" u_lane2/*] 0]]]
    [$cell findITerm VDD] disconnect
    lappend planted "supply pin [$cell getName]/VDD"
}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
puts "checks: $supply_pins supply pins checked"

# Check that each supply net's grid is one connected piece with its taps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        lappend failures "supply net $net is not one connected grid: $connected"
    }
}
puts "checks: grids of VDD and VSS checked"

# Report and fail
foreach failure [lrange $failures 0 49] {
    puts "checks: FAIL $failure"
}

# Pass a damaged run only if a failure names each planted fault
if {$damaged} {
    set unseen {}
    foreach fault $planted {
        if {[llength [lmap failure $failures { if {[string first $fault $failure] == 0} { set failure } else { continue } }]] == 0} {
            lappend unseen $fault
        }
    }
    if {[llength $unseen] > 0} {
        error "checks: faults of the damaged database went unseen: $unseen"
    }
    puts "checks: the damaged database failed as it should, on each of its [llength $planted] faults"
} elseif {[llength $failures] > 0} {
    error "checks: [llength $failures] failures"
} else {
    puts "checks: all passed"
}
