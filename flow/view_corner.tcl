# Views of the kit at one corner

# Read the technology, cells and macros where corners.tcl reads them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# Read the libraries of the view corner alone. With the slow corner loaded as well, the fast model
# took the slow minimum period of clk, 6.98 ns in place of 2.91.
if {![dict exists $view_libraries $view_corner]} {
    error "views: no corner $view_corner, only [dict keys $view_libraries]"
}
define_corners $view_corner
foreach library [dict get $view_libraries $view_corner] {
    read_liberty -corner $view_corner $library
}
