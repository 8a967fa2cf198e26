# Macro clocks of the 160 MHz grade

# The read of an SRAM into the registers at its read-data pins has no logic to repair, so each macro
# is clocked ahead of those registers. Both clock pins of a macro hang on one net of their own,
# driven by a buffer beside the macro, so that the pin which starts a BIST read is the one that
# sign-off times. The buffer taps the tree of the read-data registers as low as gives the lead.

# Follow a net through buffers to the register pins that it drives
proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            lappend loads {*}[register_loads [[$inst findITerm X] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend loads $inst
        }
    }
    return $loads
}

# List the registers at a macro's read-data pins
proc read_data_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            foreach inst [register_loads [$iterm getNet]] {
                dict set registers [$inst getName] $inst
            }
        }
    }
    dict values $registers
}

# Give the late arrival of a pin at the slow corner, in ns
proc slow_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Give the chain of clock nets above a register, from its leaf net up to the lane's register net
proc nets_above {register} {
    set chain {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lappend chain $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match clock_lane*_registers [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Give the arrival at the output of a net's driver, in ns
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    error "macro clocks: net [$net getName] has no driver"
}

set macro_clock_master [[ord::get_db] findMaster $macro_clock_cell]
set macro_clock_lo [lindex $macro_clock_lead 0]
set macro_clock_hi [lindex $macro_clock_lead 1]
set macro_index 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $macro_clock_sinks]] {
    set name [$macro getName]

    # Find the registers at the read-data pins and their mean arrival
    set registers [read_data_registers $macro]
    if {[llength $registers] == 0} {
        error "macro clocks: $name has no register at its read-data pins"
    }
    estimate_parasitics -placement
    set register_mean [expr {[tcl::mathop::+ {*}[lmap register $registers { slow_arrival [$register getName]/CLK }]] / [llength $registers]}]

    # Take the tree above the register that most of them share, lowest first
    set leaf_counts {}
    foreach register $registers {
        dict incr leaf_counts [[[$register findITerm CLK] getNet] getName]
    }
    set common_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
    set chain {}
    foreach register $registers {
        if {[[[$register findITerm CLK] getNet] getName] eq $common_leaf} {
            set chain [nets_above $register]
            break
        }
    }

    # Place the macro's clock buffer beside its clock pins, outside the halo
    set pins [dict get $macro_clock_sinks $macro]
    set pin_x 0.0
    set pin_y 0.0
    foreach pin $pins {
        set box [$pin getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set macro_box [$macro getBBox]
    set gap [expr {round(($macro_halo + 1.0) * $micron)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set buffer_y [expr {[$macro_box yMin] - $gap - round($row_height * $micron)}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $macro_clock_master clock_macro_$macro_index]
    $buffer setLocation [expr {round($pin_x)}] $buffer_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clock_macro_${macro_index}_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm X] connect $macro_net
    foreach pin $pins {
        $pin connect $macro_net
    }
    incr macro_index

    # Tap the lowest net of the chain that gives the aimed lead and stays within the fanout limit,
    # then pad a lead that is too long
    set level 0
    [$buffer findITerm A] connect [lindex $chain $level]
    while {1} {
        estimate_parasitics -placement
        set lead [expr {$register_mean - [slow_arrival $name/A_CLK]}]
        set loads [llength [lmap iterm [[lindex $chain $level] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        if {($lead >= $macro_clock_lo && $loads <= $clock_cluster_size) || $level == [llength $chain] - 1} {
            break
        }
        incr level
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $chain $level]
    }
    set padding 0
    while {$lead > $macro_clock_hi && $padding < 4} {
        insert_buffer -buffer_cell [lindex $macro_clock_padding_cells 0] -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name [$buffer getName]_padding -net_name [$buffer getName]_padding
        incr padding

        # Size the padding cell for the lead nearest the middle of the range
        set padding_cell NULL
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set padding_cell [$iterm getInst]
            }
        }
        set best {}
        foreach master $macro_clock_padding_cells {
            replace_cell [get_cells [$padding_cell getName]] $master
            estimate_parasitics -placement
            set trial [expr {$register_mean - [slow_arrival $name/A_CLK]}]
            set miss [expr {abs($trial - ($macro_clock_lo + $macro_clock_hi) / 2.0)}]
            if {$best eq {} || $miss < [lindex $best 1]} {
                set best [list $master $miss $trial]
            }
        }
        replace_cell [get_cells [$padding_cell getName]] [lindex $best 0]
        set lead [lindex $best 2]
    }

    # Size the macro's buffer for the lead nearest the middle of the range
    set best {}
    foreach master $macro_clock_cells {
        replace_cell [get_cells [$buffer getName]] $master
        estimate_parasitics -placement
        set trial [expr {$register_mean - [slow_arrival $name/A_CLK]}]
        set miss [expr {abs($trial - ($macro_clock_lo + $macro_clock_hi) / 2.0)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $master $miss $trial]
        }
    }
    replace_cell [get_cells [$buffer getName]] [lindex $best 0]
    set lead [lindex $best 2]
    puts [format "macro clocks: %s on %s, a %s %d levels above the leaf %s, %d padding cells, %d read-data registers at %.3f ns, lead %.3f ns" \
        $name [$macro_net getName] [lindex $best 0] $level $common_leaf $padding [llength $registers] $register_mean $lead]
}
