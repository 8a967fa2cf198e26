# Abstract and parasitics of muon_refit

set flow [file dirname [info script]]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/settings_views.tcl
source $flow/corners.tcl
read_db $env(STAGE_INPUT)
set_thread_count $env(THREADS)
set views $env(VIEWS_DIR)
file mkdir $views

# Write the abstract before extraction, which drops the router's patches from the database. Every
# layer in use is blocked over the whole block, so that the top routes over it only on the layers
# that the block leaves free.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# Open the keep-out below TopMetal2 in the abstract, since the top places the process and temperature
# monitor there and the block leaves it empty on those layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set keepout_west [expr {$core_margin_x + $core_sites * $site_width - $keepout_width}]
set keepout_north [expr {$core_margin_y + $keepout_height}]
set channel [open $views/$top.lef]
set abstract [read $channel]
close $channel
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set blocked [format {(\n    LAYER %s ;\n)\s+RECT\s+0 0 (\S+) (\S+) ;\n} $layer]
    if {![regexp $blocked $abstract -> heading width height] || abs($width - $die_width) > 0.01 || abs($height - $die_height) > 0.01} {
        error "views: the abstract does not block $layer over the whole die, so the keep-out cannot be opened on it"
    }
    set open_rects [format "     RECT  0 0 %.3f %.3f ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" \
        $keepout_west $die_height $keepout_west $keepout_north $die_width $die_height]
    regsub $blocked $abstract "\\1$open_rects" abstract
}
set channel [open $views/$top.lef w]
puts -nonewline $channel $abstract
close $channel
puts [format "views: abstract written to %s, open below TopMetal2 in the keep-out from x %.2f and below y %.2f um" \
    $views/$top.lef $keepout_west $keepout_north]

# Give the vias the technology LEF's resistance, as the final stage does before it extracts
source $platform/setRC.tcl
foreach {layer resistance} $via_resistances {
    set_layer_rc -via $layer -resistance $resistance
}

# Extract the routed wires once
extract_parasitics -ext_model_file $extraction_rules
set extracted $views/$top.extracted.spef
write_spef $extracted
set channel [open $extracted]
set parasitics [read $channel]
close $channel
file delete $extracted

# Write the parasitics of each view corner with sign-off's scale of capacitance
foreach {corner scale} $view_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF" scaled]} {
        error "views: the extracted SPEF has no capacitance unit of 1 PF"
    }
    set channel [open $views/${top}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "views: parasitics at $corner, capacitance times $scale, written to $views/${top}_$corner.spef"
}
unset parasitics scaled

# Read the parasitics of the slow and fast corners, which the session has loaded
foreach corner {slow fast} {
    read_spef -corner $corner $views/${top}_$corner.spef
}

# Time the functional mode on the built tree
read_sdc $constraint_folder/func.sdc
set_propagated_clock [all_clocks]
puts [format "views: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" [sta::worst_slack -max] [sta::worst_slack -min]]
