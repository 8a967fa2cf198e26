# Scan shift mode of muon_refit's 160 MHz grade: the same as the 143 MHz grade's

# Shift clk and hclk at 25 MHz, as the 143 MHz grade does
set mode shift
set core_period 40.0
set ahb_period 40.0
set tck_period 100.0
set constraints_folder [file normalize [file join [file dirname [info script]] .. .. constraints]]
source [file join $constraints_folder clocks.sdc]

# Hold the shift enable high, which opens every clock gate and selects the scan inputs
set_case_analysis 1 [get_ports scan_en]

# Hold the test mode high, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_folder ports.sdc]
source [file join $constraints_folder crossings.sdc]
