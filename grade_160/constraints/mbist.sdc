# Memory BIST mode of muon_refit's 160 MHz grade

# Set the grade's functional periods, at which the BIST engines run
set mode mbist
set core_period 6.237
set ahb_period 20.0
set tck_period 100.0
set constraints_folder [file normalize [file join [file dirname [info script]] .. .. constraints]]
source [file join $constraints_folder clocks.sdc]

# Hold the shift enable low, since a BIST run never shifts
set_case_analysis 0 [get_ports scan_en]

# Hold the test mode low, so the reset synchronizers stay in the reset paths
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_folder ports.sdc]
source [file join $constraints_folder crossings.sdc]
