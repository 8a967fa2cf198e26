# Scan helpers of the layout scripts

# Give the net that drives a cell's clock, for a clock gate, buffer or inverter, or NULL for other cells
proc clock_input_net {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return [$clock getNet]
    }
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $inputs] == 1} {
        return [[lindex $inputs 0] getNet]
    }
    return NULL
}

# Name the clock port behind a register's clock pin, or give an empty name where none is found
proc clock_port {inst} {
    global clock_port_of_net
    set port ""
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return $port
    }
    set net [$clock getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_port_of_net($name)]} {
            set port $clock_port_of_net($name)
            break
        }
        lappend visited $name
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set net [clock_input_net $driver]
    }
    foreach name $visited {
        set clock_port_of_net($name) $port
    }
    return $port
}

# List the registers of one master by the clock port behind them
proc registers_by_clock {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict lappend found [clock_port $inst] $inst
        }
    }
    return $found
}
