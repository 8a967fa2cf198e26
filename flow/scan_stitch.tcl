# Scan chain stitching by location

source $flow/scan.tcl

# Tell whether a register is the first stage of a synchronizer: its data comes from another clock, a port or a constant
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [$driver getMaster]
        if {[$master isBlock]} {
            return 0
        }
        if {[string match sg13g2_tie* [$master getName]]} {
            return 1
        }
        if {[$master isSequential]} {
            return [expr {[clock_port $driver] ne $clock}]
        }
        set net [clock_input_net $driver]
    }
    return 0
}

# Order registers along a path that sweeps strips of rows, west to east and back
proc sweep_order {insts} {
    global scan_strip_height micron
    set strip_dbu [expr {round($scan_strip_height * $micron)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_dbu}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Give a register's output net, making one where the output is unused
proc output_net {inst} {
    global block
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
    }
    return [$output getNet]
}

# Free a scan output port from the constant that the RTL drives it with
proc free_output_port {port} {
    set net [$port getNet]
    $port disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            break
        }
        set net [clock_input_net $driver]
        odb::dbInst_destroy $driver
    }
}

# Cut each clock's registers into its chains and wire them from scan_in to scan_out
set registers [registers_by_clock $scan_flop]
dict for {clock range} $scan_chains {
    lassign $range first last
    set chain_count [expr {$last - $first + 1}]
    if {![dict exists $registers $clock]} {
        error "scan stitch: no scan registers on '$clock'"
    }
    set ordered [sweep_order [dict get $registers $clock]]
    set total [llength $ordered]
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    if {$length > $scan_chain_limit} {
        error "scan stitch: $total registers on '$clock' need chains of $length, over the limit of $scan_chain_limit"
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $length}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        if {[llength $members] == 0} {
            error "scan stitch: chain $chain on '$clock' is empty"
        }

        # Move a synchronizer's first stage away from the chain's end
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [first_stage [lindex $members $end] $clock]} {
            incr end -1
        }
        if {$end == 0 && [first_stage [lindex $members 0] $clock]} {
            error "scan stitch: chain $chain holds only first stages of synchronizers"
        }
        set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

        # Wire the chain
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [output_net $inst]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        free_output_port $port
        $port connect $previous
        puts "scan stitch: chain $chain on '$clock' holds [llength $members] registers"
    }
}
