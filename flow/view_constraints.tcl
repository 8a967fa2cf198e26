# Constraints of muon_refit in one mode

set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/settings_route.tcl
source $flow/corners.tcl
read_db $env(STAGE_INPUT)
set_thread_count $env(THREADS)
set views $env(VIEWS_DIR)
set mode $env(VIEW_MODE)

# Count the port budgets from the clock ports. The top times the block by its timing model, which
# has no inner pins for a -reference_pin and carries the tree's latency in its clock tree arcs, so
# the top's own tree brings the block's registers level with its own before these budgets apply.
set clock_tree_built 0
read_sdc $constraint_folder/$mode.sdc

# Write the mode's constraints on the built tree
set_propagated_clock [all_clocks]
set view_sdc $views/${top}_$mode.sdc
write_sdc $view_sdc

# Check that the written constraints name ports and clocks alone
set channel [open $view_sdc]
set written [read $channel]
close $channel
if {[regexp -line {^.*get_(pins|cells|nets).*$} $written line]} {
    file delete $view_sdc
    error "views: the $mode constraints name an object inside the block, which the top cannot read: $line"
}
puts "views: $mode constraints written to $view_sdc, [regexp -all -line {^create_clock } $written] clocks, [regexp -all -line {^set_(input|output)_delay } $written] port delays"
