# Layout constraints of muon_refit's 160 MHz grade

# Set the grade's functional periods
set mode func
set core_period 6.237
set ahb_period 20.0
set tck_period 100.0
set constraints_folder [file normalize [file join [file dirname [info script]] .. .. constraints]]
source [file join $constraints_folder clocks.sdc]

# Hold the test mode low, as in functional use; the shift enable stays free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_folder ports.sdc]
source [file join $constraints_folder crossings.sdc]

# Leave setup from the shift enable out of repair. It changes only in shift mode, whose 40 ns period
# the sign-off times in its own mode, and at this mode's 6.237 ns its paths into the hclk scan flops
# would draw repair away from the functional paths.
set_false_path -setup -from [get_ports scan_en]

# Keep slews short, so that repair buffers long wires; sign-off holds the library's limits
set_max_transition 0.75 [current_design]
