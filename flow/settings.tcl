# Layout settings of muon_refit

# Design and views
set top muon_refit

# Grade: 143 for releases 1.1 and 1.2, 160 for the 160 MHz grade, each with its own mode files
set grade 143
if {[info exists env(FLOW_GRADE)]} {
    set grade $env(FLOW_GRADE)
}
set constraint_folders {143 constraints 160 grade_160/constraints}
if {![dict exists $constraint_folders $grade]} {
    error "settings: no grade $grade, only [dict keys $constraint_folders]"
}
set constraint_folder [dict get $constraint_folders $grade]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite
set site_width 0.48
set row_height 3.78

# Cells that layout must not add or size into: the scan flop keeps its one size, since resizing it
# to sg13g2_sdfrbpq_2 left its scan input open; clock gates and latches are placed by the RTL alone
set layout_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}

# Floorplan: 4,790 sites by 507 rows give the 2,299.2 by 1,916.5 um core of 53% utilization
set core_sites 4790
set core_rows 507
set core_margin_x [expr {21 * $site_width}]
set core_margin_y [expr {3 * $row_height}]

# Floorplan: keep-out for the process and temperature monitor, from the core's south-east corner,
# a fifth of the core's width by a quarter of its height as planned
set keepout_width 459.8
set keepout_height 479.1
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}

# Floorplan: lanes, north to south, as channel edges and the row whose pins face the channel from above
set lanes {
    0 {channel {1368 1675} above B below A band {1244 1799}}
    1 {channel {813 1120} above A below B band {689 1244}}
    2 {channel {119 565} above B below A band {0 689}}
}

# Floorplan: west and east ends of every lane region, in um from the core's west edge
set lane_region_x {131 2146}

# Floorplan: macros by table, as row and west edge in um from the core's west edge, on the site grid.
# Row A starts about 110 um in from the west edge, which leaves north-south wires a passage past the macros'
# Metal2 and Metal4 blockage; at 60 um the west end of the lanes 0 and 1 rows overflowed in global routing.
# Gaps of 45 to 80 um between the macros of a row overflowed too, since north-south wires crowded into them.
# Neighbouring macros stand about 5 um apart: abutted, their wells, buried layers and Metal1 broke the
# kit's spacing rules NW.b1, NBL.c, NBL.d and M1.b across the seam.
set tables {
    u_align_table {row A west 109.44}
    u_curv_table {row A west 899.04}
    u_mom_table {row B west 397.92}
    u_phi_table {row B west 819.36}
    u_win_table {row B west 1608.96}
}

# Floorplan: halo kept free of cells around every macro, in um
set macro_halo 4.0

# Floorplan: gaps between macros up to this width, in um, are closed to the vertical routing layers
set seam_width 10.0
set seam_layers {Metal2 Metal4}

# Floorplan: north-south gaps where the channels open, as x and y ranges in core um, held to a low cell density
set channel_mouths {
    {0 398 1675 1799}
    {2026 2299 1675 1799}
    {1684 2299 1244 1368}
    {0 109 1120 1368}
    {0 398 689 813}
    {2026 2299 689 813}
    {1684 1839 0 119}
    {0 109 0 119}
}
set channel_mouth_density 30

# Floorplan: the 160 MHz grade keeps release 1.1's abstract, so it takes every signal pin from
# release 1.1's floorplan rather than placing its own
if {$grade == 160} {
    set pin_source build/flow/2_floorplan.def
}

# Floorplan: pin layers and the north edge's pin order, west to east
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set north_pins {
    {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp} {328 1423}
    {jtag_*} {1478 1588}
    {scan_en scan_mode scan_in* scan_out*} {1642 2190}
}
set west_clock_pins {{clk rst_n} {964 1008}}
set result_window_lane2 {485 565}

# Power grid: rails and straps. The drop of the first grid (4 um TopMetal1 and 5 um TopMetal2) was
# spent 95% in the two top metals and the TopVia2 arrays between them, so both straps are 10 um.
# TopMetal1 is offset 3 um from the first grid's place, so that no strap straddles the west edge of
# the momentum tables, where its TopVia1 arrays met those of the macro straps.
set rail_width 0.44
set topmetal1_strap {width 10.0 pitch 75.0 offset 17.0}
set topmetal2_strap {width 10.0 pitch 75.0 offset 10.0}
set macro_strap {width 2.0 pitch 20.0 offset 5.0}

# Power grid: cut columns of each via stack from the rails to TopMetal1. Under 10 um straps five
# columns keep a stack 2 um wide, so it takes fewer Metal2 to Metal5 tracks than the first grid's
# 4 um stacks. The stacks carry under 5% of the drop.
set rail_stack_columns 5

# Power grid: taps from the chip ring, as planned sites in core coordinates, and their pins, kept
# under the width over which the kit asks for slits in the top metals
set taps_north {383 1150 1916}
set taps_south {460 1380}
set tap_width 28.0
set top_metal_slit_width 30.0
set tap_pin_depth 10.0
set tap_strap_spacing 5.0

# Scan: chains by clock, each at most this long; clk has some 8,100 registers and hclk under 400
set scan_chains {clk {0 22} hclk {23 23}}
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_from sg13g2_dfrbpq_1
set scan_chain_limit 400
set scan_strip_height [expr {8 * $row_height}]

# Spares: islands of spare cells for metal-only fixes, in the spare islands setting of the 160 MHz
# grade alone. Islands stand on lines along the channels and the north strip, two lines where a
# channel is taller than the line band, and in the gaps that the lines leave out of reach. Sites are
# searched on a raster of 10 um for a reach of 240 um round the macros, a raster step inside the
# 250 um that the layout is held to. Islands are named by their cell of a 50 um grid, and a north
# strip island takes the clock of most registers within 150 um.
set spare_islands 0
if {[info exists env(FLOW_SPARES)] && $env(FLOW_SPARES) == 1} {
    if {$grade != 160} {
        error "settings: spare islands are built on the 160 MHz grade alone"
    }
    set spare_islands 1
}
set spare_raster_step 10.0
set spare_search_reach 240.0
set spare_candidate_pitch 20.0
set spare_island_width 31.0
set spare_line_band 400.0
set spare_grid 50.0
set spare_clock_radius 150.0

# Routing: signal layers, Metal1 left to pin access inside the cells
set signal_layers Metal2-Metal5

# Placement: target density and the layers' capacity kept for wiring
set place_density 0.62
set placement_threads $env(THREADS)

# Timing: slow corner
set slow_libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Timing: via resistance in kohm, the technology LEF's values that sign-off extracts with; the
# platform's wire values set a tenth of them, which halved the resistance of long nets
set via_resistances {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
