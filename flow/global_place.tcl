# Global placement of muon_refit

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/views.tcl
source $flow/design.tcl
source $flow/geometry.tcl
set_routing_layers -signal $signal_layers
set_thread_count $placement_threads

# Keep the tie nets whole through the timing-driven placement. Its repairs would buffer a tie net
# into a tree across the die, whose slew no later repair sees, since constant nets are not timed;
# placement gives each tie load a tie cell of its own instead.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
                lappend tie_nets [[$iterm getNet] getName]
            }
        }
    }
}
puts "global placement: [llength $tie_nets] tie nets kept whole"

# Place globally, driven by timing and by routing congestion, which the strips of macros concentrate
global_placement -density $place_density -timing_driven -routability_driven

# Pull each register behind a macro output to the edge of the halo in front of its pin, so that the
# macro drives a short wire; legalization later moves it to the nearest free site
set pulled 0
foreach inst [macro_instances] {
    lassign [box_of $inst] macro_west macro_south macro_east macro_north
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach sink [[$iterm getNet] getITerms] {
            set cell [$sink getInst]
            if {$cell eq $inst || ![$sink isInputSignal] || ![[$cell getMaster] isSequential]} {
                continue
            }
            set width [[$cell getMaster] getWidth]
            set halo [expr {round($macro_halo * $micron)}]
            if {$pin_y < ($macro_south + $macro_north) / 2} {
                set y [expr {$macro_south - $halo - [[$cell getMaster] getHeight]}]
            } else {
                set y [expr {$macro_north + $halo}]
            }
            $cell setLocation [expr {$pin_x - $width / 2}] $y
            incr pulled
        }
    }
}
puts "global placement: $pulled registers pulled to their macro pins"

# Save the global placement
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "global placement: written to $env(STAGE_OUTPUT).odb and .def"
