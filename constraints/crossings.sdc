# Clock-domain crossings of muon_refit

# Bound crossings from clk to hclk by the faster period; each is a synchronizer or data held stable under one
set crossing_limit [expr {min($core_period, $ahb_period)}]
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks clk] -to [get_clocks hclk]

# Bound crossings from hclk to clk likewise: request, address and data of the register handshake
set_max_delay -ignore_clock_latency $crossing_limit -from [get_clocks hclk] -to [get_clocks clk]

# Drop hold from clk to hclk, which are asynchronous, so no pair of edges is related
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Drop hold from hclk to clk for the same reason
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound crossings from clk to jtag_tck by the core period; BIST status passes through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks jtag_tck]

# Bound crossings from jtag_tck to clk by the core period; the BIST run bit passes through a synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks jtag_tck] -to [get_clocks clk]

# Drop hold from clk to jtag_tck, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# Drop hold from jtag_tck to clk, which are asynchronous
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# Bound the core reset by the core period: it is asserted asynchronously and released through a synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# Drop hold from the core reset, whose assertion has no edge relation to any clock
set_false_path -hold -from [get_ports rst_n]
