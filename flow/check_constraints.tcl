# Checks of the abstract and timing models with one mode's constraints

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/settings_views.tcl
set views $env(VIEWS_DIR)
set work $env(VIEW_WORK_DIR)
set mode $env(VIEW_MODE)
set corners {slow typ fast}
set failures {}
set sdc $views/${top}_$mode.sdc
file mkdir $work

# Plant one fault of each kind in a copy of the constraints when asked, to show that each check fails on it
set damaged [expr {[info exists env(VIEWS_DAMAGE)] && $env(VIEWS_DAMAGE) eq "1"}]
set planted {}
if {$damaged} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^set_output_delay .*\{res2_valid\}} $line]} {
            continue
        }
        regsub {^(create_clock -name hclk .*\S) +\[get_ports \{hclk\}\]$} $line {\1} line
        lappend kept $line
    }
    lappend kept "set_false_path -from \[get_clocks {jtag_tck}\]" "set_false_path -to \[get_clocks {jtag_tck}\]"
    lappend kept "set_input_delay 1.0 -clock \[get_clocks {clk}\] -reference_pin \[get_pins {u_lane1/u_window.residual_10\[11\]\$_DFF_P_/CLK}\] \[get_ports {link0_valid}\]"
    set sdc $work/damaged/${top}_$mode.sdc
    file mkdir [file dirname $sdc]
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel
    set planted {
        {messages while reading} {-reference_pin}
        {clock pin hclk has no clock} {}
        {unconstrained endpoints} {res2_valid}
        {empty timing report for clock jtag_tck} {}
    }
    puts "checks: planted faults in a copy of the $mode constraints, $sdc"
}

# Read the technology, the abstract, and each corner's cells and timing model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/$top.lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [lindex [dict get $view_libraries $corner] 0]
    read_liberty -corner $corner $views/${top}_$corner.lib
}

# Write a netlist that places the block once, with every signal port of the abstract at its top
set master [[ord::get_db] findMaster $top]
set buses {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$terminal getName]
    set direction [string tolower [$terminal getIoType]]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict lappend buses $name [list $direction $bit]
}
set declarations {}
set connections {}
dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    set indices [lsort -integer [lmap bit $bits { lindex $bit 1 }]]
    if {[lindex $indices 0] < 0} {
        lappend declarations "  $direction $name;"
    } else {
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    }
    lappend connections ".$name\($name\)"
}
set wrapper $work/${mode}_[expr {$damaged ? "damaged" : "checked"}]_top.v
set channel [open $wrapper w]
puts $channel "module ${top}_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_top
puts "checks: [dict size $buses] ports of the abstract wired to the block in $wrapper"

# Read the constraints, and keep every message that reading gives. The file's current_design names
# the block, which here is the instance under the netlist's top, so that one warning is expected.
set messages $work/${mode}_[expr {$damaged ? "damaged" : "checked"}]_read.log
log_begin $messages
set read_error [catch {read_sdc $sdc} message]
log_end
if {$read_error} {
    lappend failures "messages while reading $sdc: $message"
}
set channel [open $messages]
foreach line [split [read $channel] \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line] && ![string match {*STA-0347*current_design*} $line]} {
        lappend failures "messages while reading $sdc: $line"
    }
}
close $channel

# Check that every clock pin of the block has a clock
foreach pin [get_pins block/*] {
    if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] == 0} {
        lappend failures "clock pin [get_property $pin name] has no clock"
    }
}

# Check for unclocked pins, unconstrained endpoints, clocks on one pin together and loops
with_output_to_variable findings {
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set heading ""
foreach line [split $findings \n] {
    set line [string trim $line]
    if {[regexp {^Warning: (.*)\.$} $line -> heading]} {
        dict set setup_findings $heading {}
    } elseif {$line ne "" && $heading ne ""} {
        dict lappend setup_findings $heading $line
    } elseif {$line ne ""} {
        lappend failures "timing setup: $line"
    }
}
if {[info exists setup_findings]} {
    dict for {heading names} $setup_findings {
        regsub {^There (is|are) [0-9]+ } $heading {} kind
        lappend failures "$kind: [join [lsort -dictionary $names] {, }]"
    }
}

# Time setup and hold at every corner, and check that each clock times some path. The slack counts
# from the block's clock ports, without the clock latency that a top's tree allows for.
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} {
    lappend failures "no clocks"
}
foreach corner $corners {
    foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
        }
        set groups {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack]} {
                dict set groups $group $slack
            }
        }
        foreach clock $clocks {
            if {![dict exists $groups $clock]} {
                lappend failures "empty timing report for clock $clock at $corner ($check)"
            }
        }
        puts "checks: $mode at $corner, $check slack from the clock ports by group: [join [lmap {group slack} $groups { format "%s %s ns" $group $slack }] {, }]"
    }
}

# Report and fail
foreach failure [lrange $failures 0 49] {
    if {[string length $failure] > 300} {
        set failure "[string range $failure 0 299] ..."
    }
    puts "checks: FAIL $failure"
}

# Pass a damaged run only if a failure names each planted fault
if {$damaged} {
    set unseen {}
    foreach {fault detail} $planted {
        set seen 0
        foreach failure $failures {
            if {[string first $fault $failure] == 0 && ($detail eq "" || [string first $detail $failure] >= 0)} {
                set seen 1
            }
        }
        if {!$seen} {
            lappend unseen [string trim "$fault $detail"]
        }
    }
    if {[llength $unseen] > 0} {
        error "checks: faults of the damaged constraints went unseen: [join $unseen {; }]"
    }
    puts "checks: the damaged constraints failed as they should, on each of their [expr {[llength $planted] / 2}] faults"
} elseif {[llength $failures] > 0} {
    error "checks: [llength $failures] failures"
} else {
    puts "checks: the $mode constraints read with the abstract and the models at [llength $corners] corners, all passed"
}
