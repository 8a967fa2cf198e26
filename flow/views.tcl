# Views of the kit

# Read the technology, cells and macros
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Read the slow corner
foreach library $slow_libraries {
    read_liberty $library
}
