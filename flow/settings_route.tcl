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

# Clock tree: skew bound for the builder, half the specification's 0.6 ns, which keeps the port
# registers of each clock well within 300 ps of their mean arrival
set clock_max_skew 0.3

# Clock tree: slew aimed at the register clock pins at the slow corner, in ns; the libraries' own aim
# of 92.5 ps built trees 13 to 15 cells deep with 3.0 ns of insertion delay, and 0.12 ns took them
# to 10 to 12 cells and about 2.4 ns, inside sign-off's 150 ps at the typical corner
set clock_max_slew 0.12

# Timing repair: hold margin in ns, kept in hand because hold into the SRAM inputs needs it
set hold_margin 0.1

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
