# Limits of the 160 MHz grade of the muon segment refit block, from its specification.
# Every limit is the 143 MHz grade's except the core period in func and mbist.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 33,000 cells; the ceiling is twice that.
cells = 66000

[limits]
# Static drop of 2% of 1.20 V is required at 1.25 times the virus power.
# The drop is linear in load current, so 2% / 1.25 = 1.6% at the virus power itself.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

# Clocks: core four times the 40.079 MHz bunch clock (160.32 MHz, 6.237 ns), AHB 50 MHz,
# JTAG 10 MHz; scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.237
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "jtag_tck"
period_ns = 100.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Sector links, west
[[timing.port]]
name = "link*"
modes = ["func", "mbist"]
input_ns = [0.1, 2.8]

# Results to the sorter, east
[[timing.port]]
name = "res*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]

# AHB-Lite, north
[[timing.port]]
name = "h*"
modes = ["func", "mbist"]
input_ns = [0.1, 9.0]
output_ns = [0.0, 9.0]

# JTAG, north
[[timing.port]]
name = "jtag*"
input_ns = [0.1, 45.0]
output_ns = [0.0, 45.0]

# Every other port and mode, scan among them: 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained rate: nine candidates per crossing of four cycles is 2,250 per 1,000 cycles;
# the grade is held to the 2,520 of the 143 MHz grade
[[goal]]
figure = "bench_candidates_per_kcycle"
min = 2520

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# The 143 MHz grade's outline, so that the chip takes either grade in the same place:
# core 2,299.2 by 1,916.5 um (1.2 to 1), die 2,319.4 by 1,939.1 um = 4,497,548 um2, held within 0.5%
[[goal]]
figure = "die_area_um2"
min = 4475000
max = 4520000
