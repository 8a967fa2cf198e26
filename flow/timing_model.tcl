# Timing model of muon_refit at one corner

set flow [file dirname [info script]]
set clock_tree_built 1
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/settings_views.tcl
set view_corner $env(VIEW_CORNER)
source $flow/view_corner.tcl
read_db $env(STAGE_INPUT)
set_thread_count $env(THREADS)
set views $env(VIEWS_DIR)

# Read the routed wires at this corner
read_spef -corner $view_corner $views/${top}_$view_corner.spef

# Constrain the functional mode on the built tree. The constraints come without their driving
# cells, since the model counts an input's driving cell into every arc from that input, and
# the cells named belong to the slow library.
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: setup WNS %.3f ns, hold WNS %.3f ns at %s" [sta::worst_slack -max] [sta::worst_slack -min] $view_corner]

# Write the model
write_timing_model -corner $view_corner -library_name ${top}_$view_corner -cell_name $top $views/${top}_$view_corner.lib
puts "views: timing model at $view_corner written to $views/${top}_$view_corner.lib"
