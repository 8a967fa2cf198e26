# Port budgets of muon_refit

# Drive every input from a port buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]
set tck_outside [at_mean_arrival jtag_tck]

# Use the interface budgets in use, or 40% of the period from a zero minimum in shift mode
if {$mode eq "shift"} {
    set link_input [expr {0.4 * $core_period}]
    set result_output [expr {0.4 * $core_period}]
    set ahb_input [expr {0.4 * $ahb_period}]
    set ahb_output [expr {0.4 * $ahb_period}]
    set input_minimum 0.0
} else {
    set link_input 2.8
    set result_output 3.5
    set ahb_input 9.0
    set ahb_output 9.0
    set input_minimum 0.1
}

# Sector links, west
set link_ports [get_ports {link*_valid link*_data[*]}]
set_input_delay {*}$core_outside -max $link_input $link_ports
set_input_delay {*}$core_outside -min $input_minimum $link_ports

# Core reset, west
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# Results, east
set result_ports [get_ports {res*_valid res*_data[*]}]
set_output_delay {*}$core_outside -max $result_output $result_ports
set_output_delay {*}$core_outside -min 0.0 $result_ports

# AHB-Lite slave, north
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_outside -max $ahb_input $ahb_inputs
set_input_delay {*}$ahb_outside -min $input_minimum $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_output $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# JTAG, north
set tck_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set tck_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$tck_outside -max 45.0 $tck_inputs
set_input_delay {*}$tck_outside -min 0.1 $tck_inputs
set_output_delay {*}$tck_outside -max 45.0 $tck_outputs
set_output_delay {*}$tck_outside -min 0.0 $tck_outputs

# Scan chains, north: chains 0 to 22 shift on clk, 23 on hclk
set core_chains {}
set ahb_chains {}
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain < 23} {
        lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend ahb_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set core_scan_inputs [get_ports $core_chains -filter {direction == input}]
set core_scan_outputs [get_ports $core_chains -filter {direction == output}]
set ahb_scan_inputs [get_ports $ahb_chains -filter {direction == input}]
set ahb_scan_outputs [get_ports $ahb_chains -filter {direction == output}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] $ahb_scan_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_scan_inputs
set_output_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] $ahb_scan_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_scan_outputs

# Scan controls, north, timed on clk, so that their paths into hclk registers count as crossings
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
