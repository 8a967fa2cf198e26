# Abstract, parasitics and constraints of muon_refit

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
puts "views: abstract written to $views/$top.lef"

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

# Constrain the functional mode on the built tree and write the constraints for the top
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/$top.sdc
puts "views: functional constraints written to $views/$top.sdc"
puts [format "views: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" [sta::worst_slack -max] [sta::worst_slack -min]]
