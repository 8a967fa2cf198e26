# Clock tree and routing settings of muon_refit

# Timing: fast corner, for hold
set fast_libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libraries $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Timing: extraction rules of the routed wires
set extraction_rules $platform/rcx_patterns.rules

# Timing: capacitance of the extracted wires at each corner, as sign-off scales them
set corner_capacitance {slow 1.12 fast 0.88}

# Clock tree: leaves of eight sinks at most, since the cells' fanout limit of 8 holds on clock nets too
set clock_cluster_size 8

# Clock tree: skew bound for the builder within each branch below the clk trunk, and for the hclk and
# jtag_tck trees. The branches are built one by one, so the clk trunk's padding evens them out after.
set clock_max_skew 0.15

# Clock tree: cells that drive the leaf clusters of the clk branches, in release 2.2 alone. Its first
# run drove the lane leaves with buffers where release 2.1's tree had inverters, at about 13,000 um2
# more cell area; the builder picks them itself elsewhere.
set clock_leaf_cells {}
if {[info exists env(FLOW_RESET_CROSSING)] && $env(FLOW_RESET_CROSSING) == 1} {
    set clock_leaf_cells {sg13g2_inv_4 sg13g2_inv_8}
}

# Clock tree: slew aimed at the register clock pins at the slow corner, in ns; the libraries' own aim
# of 92.5 ps built trees 13 to 15 cells deep with 3.0 ns of insertion delay, and 0.12 ns took them
# to 10 to 12 cells and about 2.4 ns, inside sign-off's 150 ps at the typical corner
set clock_max_slew 0.12

# Clock tree: cell of the clk trunk, and its wires at twice the width and spacing of the layers
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_rule {width *2 spacing *2}

# Clock tree: x of the clk trunk's lane drivers, in core um, in the west passage past the row A macros
set clock_lane_driver_x 40.0

# Clock tree: cell that delays an early branch of clk, and its delay in ns at the slow corner as
# measured in front of a clock gate or a trunk buffer
set clock_padding_cell sg13g2_buf_4
set clock_padding_step 0.13

# Clock tree, 160 MHz grade: each macro's clock pins on a net of their own, driven by this cell and
# ahead of the registers at its read-data pins by a lead in ns at the slow corner, as estimated
# before routing. The grade's plan asks for 0.2 to 0.3 ns on the routed layout.
if {$grade == 160} {
    set macro_clock_cell sg13g2_buf_4
    set macro_clock_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
    set macro_clock_lead {0.22 0.28}
    set macro_clock_routed_lead {0.21 0.29}
    set macro_clock_padding_cells {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
}

# Clock tree: distance in um between padding cells, which stand in a row west of the branch they delay,
# so that they do not crowd the lane hub
set clock_padding_spacing 40.0

# Timing repair: setup slack in ns kept at the slow corner when the spare islands setting gives the
# rest back as smaller cells after the clock tree
set recovery_setup_margin 0.12

# Timing repair: hold margin in ns, kept in hand because hold into the SRAM inputs needs it
set hold_margin 0.1

# Timing repair: options of hold repair. Hold repair also pads ends that already meet the margin
# unless told not to: on extracted wires it put 1,421 hold buffers on a trial layout of release 2.1
# where 24 ends missed the margin. The spare islands setting pads only the ends that miss it.
set hold_repair_options {}
if {$spare_islands} {
    set hold_repair_options {-hold_missed_only}
}

# Timing repair: slew margin in percent, since the SRAM inputs' limit of 0.595 ns is tighter than the cells'
set slew_margin 10

# Timing repair: hold cells may take at most this share of the cell area
set hold_area_limit 0.10

# Global routing: share of each layer's tracks kept free for reaching pins. The cells' pins are
# reached on Metal2, and the macros' pins from Metal4 down at their edges; the horizontal Metal3
# and Metal5 reach no pin. Keeping a share of those two free left lane 2's strip above the
# keep-out overflowing on 1,600 gcell edges in global routing, which detailed routing then cleared.
set layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.05 Metal5 0.0}

# Global routing: overflowing gcell edges allowed before detailed routing. The edges left at the
# adjustments above are gcells of no capacity at the macros' pin edges, on the way to a pin.
set global_route_overflow_limit 30

# Global routing: slack below which detailed routing does not start, in ns
set global_route_setup_floor -0.2
set global_route_hold_floor -0.05

# Antennas: diode cell and the margin kept below the allowed ratios, in percent
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Detailed routing: rounds of antenna repair and routing after the first route
set antenna_rounds 3

# Detailed routing: rounds of timing repair on extracted wires, each routed again
set routed_repair_rounds 3

# Fill: plain fill cells only, since the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS: the kit's layer map and cell layouts
set gds_layer_map $env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set gds_cells [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    lappend gds_cells $kit/sg13g2_sram/gds/$master.gds
}
