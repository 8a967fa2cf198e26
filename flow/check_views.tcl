# Checks of the timing models

set flow [file dirname [info script]]
source $flow/settings.tcl
set views $env(VIEWS_DIR)
set work $env(VIEW_WORK_DIR)
set corners {slow typ fast}
set failures {}

# Plant one fault of each kind in copies of the models when asked, to show that each check fails on it
set damaged [expr {[info exists env(VIEWS_DAMAGE)] && $env(VIEWS_DAMAGE) eq "1"}]
set planted {}
foreach corner $corners {
    set model($corner) $views/${top}_$corner.lib
}
if {$damaged} {
    puts "checks: planting faults in copies of the models in $work/damaged"
    file mkdir $work/damaged
    proc plant {corner from replacements} {
        global model work top
        set channel [open $model($from)]
        set text [read $channel]
        close $channel
        set channel [open $work/damaged/${top}_$corner.lib w]
        puts -nonewline $channel [string map $replacements $text]
        close $channel
        set model($corner) $work/damaged/${top}_$corner.lib
    }
    plant slow slow {"timing_type : hold_rising" "timing_type : setup_rising"}
    lappend planted "no hold check at slow from clk to link0_valid"
    plant typ typ {pin("res2_valid") pin("res2_ready")}
    lappend planted "port res2_valid missing at typ"
    plant fast slow {"library (muon_refit_slow)" "library (muon_refit_fast)"}
    lappend planted "clock-to-output at fast is not clearly shorter than at slow: clk to res0_valid" \
        "minimum period at fast is not clearly shorter than at slow: clk"
}

# Read the block's abstract, which gives its ports, and every model into a fresh session
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/$top.lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $model($corner)
}

# Check that each model has the block's cell
foreach corner $corners {
    if {[llength [get_lib_cells -quiet ${top}_$corner/$top]] != 1} {
        lappend failures "cell $top missing from the model at $corner"
    }
}

# Check that each model has every signal port of the abstract, in the same direction, and no other
set master [[ord::get_db] findMaster $top]
set ports {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
        continue
    }
    dict set ports [$terminal getName] [string tolower [$terminal getIoType]]
}
foreach corner $corners {
    set found {}
    foreach pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
        dict set found [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
        if {![dict exists $found $name]} {
            lappend failures "port $name missing at $corner"
        } elseif {[dict get $found $name] ne $direction} {
            lappend failures "port $name is [dict get $found $name] at $corner, $direction in the abstract"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $ports $name]} {
            lappend failures "port $name at $corner is not in the abstract"
        }
    }
}
puts "checks: [dict size $ports] signal ports of the abstract checked in [llength $corners] models"

# Place the block in a netlist of its own, so that its arcs can be queried
set wrapper $work/[expr {$damaged ? "damaged" : "checked"}]_wrapper.v
set channel [open $wrapper w]
puts $channel "module views_check;\n  $top block ();\nendmodule"
close $channel
read_verilog $wrapper
link_design views_check

# Return the values of one kind that the arcs of one role between two block pins give at a corner
proc arc_values {corner side from to role label} {
    with_output_to_variable text {
        report_dcalc -corner $corner -$side -from [get_pins block/$from] -to [get_pins block/$to] -digits 3
    }
    set values {}
    set current ""
    foreach line [split $text \n] {
        regexp {^Arc type: (.*)$} $line -> current
        if {$current eq $role && [regexp "^$label = (\[-0-9.e\]+)\$" $line -> value]} {
            lappend values $value
        }
    }
    return $values
}

# Check setup and hold from clk on every link input, and record a few
set link_inputs [lsort -dictionary [dict keys [dict filter $ports key link*]]]
if {[llength $link_inputs] == 0} {
    lappend failures "no link inputs in the abstract"
}
set shown {link0_valid link1_data[0] link2_data[111]}
foreach corner $corners {
    foreach input $link_inputs {
        set setup [arc_values $corner max clk $input setup Check]
        set hold [arc_values $corner min clk $input hold Check]
        if {[llength $setup] == 0} {
            lappend failures "no setup check at $corner from clk to $input"
        }
        if {[llength $hold] == 0} {
            lappend failures "no hold check at $corner from clk to $input"
        }
        if {$input in $shown && [llength $setup] && [llength $hold]} {
            puts [format "checks: %s at %s, setup %.3f ns, hold %.3f ns after clk" $input $corner [tcl::mathfunc::max {*}$setup] [tcl::mathfunc::max {*}$hold]]
        }
    }
}
puts "checks: setup and hold of [llength $link_inputs] link inputs checked at [llength $corners] corners"

# Check that every output has a clock-to-output arc, and keep the latest of each at every corner
set outputs [lsort -dictionary [dict keys [dict filter $ports value output]]]
foreach output $outputs {
    set clock ""
    foreach candidate {clk hclk jtag_tck} {
        if {![catch {get_timing_edges -from [get_pins block/$candidate] -to [get_pins block/$output]} edges] && [llength $edges]} {
            set clock $candidate
            break
        }
    }
    if {$clock eq ""} {
        lappend failures "no clock-to-output arc to $output"
        continue
    }
    foreach corner $corners {
        set delays [arc_values $corner max $clock $output "Reg Clk to Q" Delay]
        if {[llength $delays] == 0} {
            lappend failures "no clock-to-output arc at $corner from $clock to $output"
            continue
        }
        dict set output_delay $output $corner [tcl::mathfunc::max {*}$delays]
    }
    dict set output_clock $output $clock
}
puts "checks: clock-to-output arcs of [llength $outputs] outputs checked at [llength $corners] corners"

# Check that the fast corner's clock-to-output delays and minimum periods lie well under the slow
# ones. A fast model that carries slow figures, as one written with the slow corner loaded as well
# can, hides hold misses where the block is used; a genuine one gives under half the slow figures.
set fast_share 0.8
foreach output $outputs {
    if {![dict exists $output_delay $output slow] || ![dict exists $output_delay $output fast]} {
        continue
    }
    set slow [dict get $output_delay $output slow]
    set fast [dict get $output_delay $output fast]
    if {$fast > $fast_share * $slow} {
        lappend failures [format "clock-to-output at fast is not clearly shorter than at slow: %s to %s, %.3f ns against %.3f ns" [dict get $output_clock $output] $output $fast $slow]
    }
}
foreach output {res0_valid res1_data[0] res2_data[63] hrdata[0] jtag_tdo} {
    if {[dict exists $output_delay $output]} {
        set delays [dict get $output_delay $output]
        puts [format "checks: %s to %s, clock-to-output %s" [dict get $output_clock $output] $output [join [lmap corner $corners { format "%.3f ns at %s" [dict get $delays $corner] $corner }] ", "]]
    }
}
foreach clock {clk hclk jtag_tck} {
    foreach corner $corners {
        set period($corner) [arc_values $corner max $clock $clock period Check]
        if {[llength $period($corner)] == 0} {
            lappend failures "no minimum period of $clock at $corner"
            set period($corner) 0.0
        }
        set period($corner) [tcl::mathfunc::max {*}$period($corner)]
    }
    if {$period(fast) > $fast_share * $period(slow)} {
        lappend failures [format "minimum period at fast is not clearly shorter than at slow: %s, %.3f ns against %.3f ns" $clock $period(fast) $period(slow)]
    }
    puts [format "checks: %s, minimum period %s" $clock [join [lmap corner $corners { format "%.3f ns at %s" $period($corner) $corner }] ", "]]
}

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
        error "checks: faults of the damaged models went unseen: $unseen"
    }
    puts "checks: the damaged models failed as they should, on each of their [llength $planted] faults"
} elseif {[llength $failures] > 0} {
    error "checks: [llength $failures] failures"
} else {
    puts "checks: all passed"
}
