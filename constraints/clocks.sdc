# Clocks of muon_refit

# Create the three clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

# Set uncertainty on every clock
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
