# Global placement of muon_refit

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/views.tcl
source $flow/design.tcl
set_routing_layers -signal $signal_layers
set_thread_count $placement_threads

# Place globally, driven by timing
global_placement -density $place_density -timing_driven

# Save the global placement
write_db $env(STAGE_OUTPUT).odb
write_def $env(STAGE_OUTPUT).def
puts "global placement: written to $env(STAGE_OUTPUT).odb and .def"
