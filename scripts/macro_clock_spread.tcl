# Macro clock pins and read slack of a sign-off run

set run $env(MACRO_SPREAD_RUN)
set sdc $env(MACRO_SPREAD_SDC)
set mode mbist
set corner slow_1p08V_125C
set script $run/timing/$mode/$corner/sta.tcl

# Read the libraries, layout and parasitics that the sign-off run timed in mbist
if {![file exists $script]} {
    error "macro_clock_spread: FAIL, no timing script $script in the sign-off run"
}
set channel [open $script]
set text [read $channel]
close $channel
foreach variable {libs odb spef} {
    if {![regexp "set ::so::$variable (\[^\n\]+)" $text -> value]} {
        error "macro_clock_spread: FAIL, $script does not set ::so::$variable"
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

# List each macro's two clock pins, their spread, and the worst read timed from A_CLK. A BIST read
# is started by A_BIST_CLK, so a later A_BIST_CLK takes its spread off that slack.
set block [ord::get_db_block]
puts "macro_clock_spread: $mode at $corner, late arrivals in ns"
puts [format "%-30s %-5s %8s %10s %8s %10s %10s" macro nets A_CLK A_BIST_CLK spread read_slack less_spread]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set same [expr {[[$inst findITerm A_CLK] getNet] eq [[$inst findITerm A_BIST_CLK] getNet] ? "one" : "two"}]
    set functional [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set bist [get_property [get_pins $name/A_BIST_CLK] arrival_max_rise]
    set paths [find_timing_paths -from [get_pins $name/A_CLK] -through [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "macro_clock_spread: FAIL, no read path from $name/A_CLK"
    }
    set slack [get_property [lindex $paths 0] slack]
    set spread [expr {$bist - $functional}]
    puts [format "%-30s %-5s %8.3f %10.3f %8.3f %10.3f %10.3f" $name $same $functional $bist $spread $slack [expr {$slack - max(0.0, $spread)}]]
    incr macros
}
if {$macros == 0} {
    error "macro_clock_spread: FAIL, no macro in $odb"
}
puts "macro_clock_spread: $macros macros"
