# Views of the kit at the slow and fast corners

# Read the technology, cells and macros where views.tcl reads them, so that written via rules
# keep the names that sign-off's technology LEF knows
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/lef/$master.lef]} {
        read_lef $platform/lef/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# Read both corners, slow for setup and fast for hold
define_corners slow fast
foreach library $slow_libraries {
    read_liberty -corner slow $library
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}
